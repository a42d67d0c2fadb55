#!/usr/bin/env python3
# SRAM clock gates on the bench's runs

import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref")
PERIOD_NS = 12.121
# Liberty clock-pin power of one macro port clocked in every cycle, typical corner
PIN_MW = 2.28
RUN_SECONDS = 1800
MACROS = ["u_chip_buffer0", "u_chip_buffer1", "u_tap_store", "u_fft_bank0", "u_fft_bank1",
          "u_fft_bank2", "u_fft_bank3", "u_soft_store", "u_reorder_buffer"]


def bench_runs():
    with open(os.path.join(ROOT, "tests", "run_bench.sh")) as script:
        text = script.read()
    runs = re.findall(r"^(\+test=\S+.*)$", text, flags=re.M)
    if not runs:
        sys.exit("FAIL no bench run found in tests/run_bench.sh")
    return runs


def rtl_files(replace):
    with open(os.path.join(ROOT, "design.json")) as design:
        files = json.load(design)["files"]
    return [replace.get(os.path.basename(name), os.path.join(ROOT, name)) for name in files]


def build(work, replace, width):
    models = os.path.join(work, "models")
    os.makedirs(models, exist_ok=True)
    sources = []
    for name in ("sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"):
        with open(os.path.join(KIT, "sky130_sram_macros", "verilog", name + ".v")) as model:
            text = model.read().replace("parameter VERBOSE = 1", "parameter VERBOSE = 0")
        sources.append(os.path.join(models, name + ".v"))
        with open(sources[-1], "w") as out:
            out.write(text)
    cells = os.path.join(KIT, "sky130_fd_sc_hd", "verilog")
    sources += [os.path.join(cells, "primitives.v"), os.path.join(cells, "sky130_fd_sc_hd.v")]
    log = os.path.join(work, "build.log")
    print(f"building the bench with the gate probes in {work}", flush=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "--timescale", "1ns/1ps",
               "-j", os.environ.get("THREADS", "3"), "--top-module", "wr_sram_gates_top",
               "-Mdir", os.path.join(work, "obj"), "-o", "gates_tb", "-DFUNCTIONAL", "-DUNIT_DELAY=#0",
               f"-GFFT_POINTS_PER_CYCLE={width}"]
    command += rtl_files(replace) + [os.path.join(ROOT, "tb", "wakerobin_eq_tb.sv"),
                                     os.path.join(ROOT, "scripts", "sram_gates_top.sv")] + sources
    with open(log, "w") as out:
        if subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f"FAIL the build failed, see {log}")


# Run one bench entry; return its gate counts and misses
def run(work, plusargs, outputs):
    name = plusargs.lstrip("+").replace(" +", ",")
    log = os.path.join(work, name + ".log")
    command = [os.path.join(work, "obj", "gates_tb")] + plusargs.split() + [f"+period_ns={PERIOD_NS}"]
    if outputs:
        command.append(f"+outputs={os.path.join(outputs, name + '.txt')}")
    with open(log, "w") as out:
        try:
            subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=RUN_SECONDS)
        except subprocess.TimeoutExpired:
            print(f"FAIL {name} (time-out after {RUN_SECONDS} s)", flush=True)
            return False, {}
    with open(log) as out:
        lines = [line.rstrip() for line in out]
    own = [line for line in lines if not line.startswith("- ") and not line.startswith("GATE")]
    passed = bool(own) and own[-1] == "BENCH PASS" and not any("BENCH FAIL" in line for line in lines)
    counts = {}
    for line in lines:
        match = re.fullmatch(r"GATE (\w+) port(\d) cycles (\d+) enabled (\d+) open (\d+) misses (\d+)", line)
        if match:
            counts[(match.group(1), int(match.group(2)))] = [int(word) for word in match.groups()[2:]]
    missing = [f"{macro} port{port}" for macro in MACROS for port in (0, 1) if (macro, port) not in counts]
    misses = sum(count[3] for count in counts.values())
    verdict = "PASS" if passed and not missing and misses == 0 else "FAIL"
    reason = "" if passed else " (bench did not pass)"
    reason += f" (no count for {', '.join(missing)})" if missing else ""
    reason += f" ({misses} cycles enabled with the clock stopped)" if misses else ""
    print(f"{verdict} {name}{reason}", flush=True)
    for line in lines:
        if line.startswith("GATE MISS"):
            print("  " + line)
    return verdict == "PASS", counts


def report(counts):
    print(f"\n{'':18s} {'port':>4s} {'enabled':>8s} {'open':>8s} {'saving mW':>9s}")
    saving = 0.0
    for macro in MACROS:
        for port in (0, 1):
            cycles, enabled, opened, _ = counts[(macro, port)]
            share = opened / cycles
            saving += PIN_MW * (1 - share)
            print(f"{macro:18s} {port:4d} {100.0 * enabled / cycles:7.1f}% {100.0 * share:7.1f}% {PIN_MW * (1 - share):9.2f}")
    print(f"cycles {cycles}, estimated saving {saving:.1f} mW at {PIN_MW} mW per pin clocked in every cycle")


def main():
    parser = argparse.ArgumentParser(description="SRAM clock gates on the bench's runs")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "sram_gates"), help="folder for the build and logs")
    parser.add_argument("--all", action="store_true", help="every bench run, not only the workload")
    parser.add_argument("--outputs", help="folder for a trace of every output per run")
    parser.add_argument("--replace", action="append", default=[], help="an RTL file to use in place of the one of the same name")
    parser.add_argument("--width2", action="store_true", help="the width-2 core and its runs")
    parser.add_argument("--run", action="append", default=[], help="the plusargs of a run to make instead")
    args = parser.parse_args()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    if args.outputs:
        os.makedirs(args.outputs, exist_ok=True)
    replace = {os.path.basename(path): os.path.abspath(path) for path in args.replace}

    # The width-2 core is the top with its width parameter changed, as in tests/width2/run.sh
    width = 2 if args.width2 else 4
    if args.width2:
        top = replace.get("wakerobin_eq.sv", os.path.join(ROOT, "rtl", "wakerobin_eq.sv"))
        with open(top) as source:
            text = source.read()
        changed = text.replace("  parameter int FFT_POINTS_PER_CYCLE = 4\n", "  parameter int FFT_POINTS_PER_CYCLE = 2\n")
        if changed == text:
            sys.exit(f"FAIL no width parameter found in {top}")
        replace["wakerobin_eq.sv"] = os.path.join(work, "wakerobin_eq.sv")
        with open(replace["wakerobin_eq.sv"], "w") as out:
            out.write(changed)

    build(work, replace, width)
    if args.run:
        runs = args.run
    elif args.width2:
        runs = [f"+test=width2 +case={name}" for name in ("width2_workload", "width2_late", "width2_reset")]
    else:
        runs = bench_runs() if args.all else ["+test=workload"]
    failed = 0
    workload = None
    for plusargs in runs:
        passed, counts = run(work, plusargs, args.outputs)
        failed += not passed
        if passed and plusargs in ("+test=workload", "+test=width2 +case=width2_workload"):
            workload = counts
    if workload:
        print("\nmacro clock pins on the workload, share of core_clk cycles:")
        report(workload)
    print(f"\n{len(runs) - failed} passed, {failed} failed")
    if failed:
        print("sram_gates: FAIL")
        sys.exit(1)
    print("sram_gates: PASS")


if __name__ == "__main__":
    main()
