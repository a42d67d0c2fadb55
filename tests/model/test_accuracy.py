# Equalizer accuracy limits

from model import accuracy


def test_accuracy_limits():
    failures = accuracy.report()
    assert not failures, failures


def test_limits_catch_a_wrap():
    figures = accuracy.measure("delay 40", accuracy.single_path(40, 3), blocks=4)
    assert accuracy.check("delay 32", figures), "a 40-chip delay passed the no-wrap limits"
