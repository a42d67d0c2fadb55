# West pin drawn on the east edge

regsub {(PIN s_chip_tdata\[0\]\n.*?RECT) +0 (\S+) 0\.8 } $views(.lef) {\1 4034.2 \2 4035 } views(.lef)
