#!/usr/bin/env python3
# Register activity on the bench's workload

import argparse
import collections
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref")
CELL_LIB = os.path.join(KIT, "sky130_fd_sc_hd", "lib", "sky130_fd_sc_hd__tt_025C_1v80.lib")
SRAM_LIBS = [os.path.join(KIT, "sky130_sram_macros", "lib", name + "_TT_1p8V_25C.lib")
             for name in ("sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8")]
PERIOD_NS = 12.121
VOLTS = 1.8
CLOCK_SLEW_NS = 0.14
SCOPE = "wr_activity_top.bench.dut."
FLOP_CELLS = ("dfrtp_1", "dfxtp_1", "sdfrtp_1", "sdfxtp_1", "edfxtp_1")


# Qualifiers: a register's captured value is used only when its stage holds
# valid data after the edge. The butterfly's forward and inverse passes take
# the adders and the twiddle unit in opposite order.
def butterfly_stage(forward, inverse):
    def used(bit):
        valid = lambda k: bit("u_fft_butterfly.valid_stage", k)
        inv = lambda k: bit("u_fft_butterfly.inverse_stage", k)
        return ((forward and valid(forward) and not inv(forward))
                or (inverse and valid(inverse) and inv(inverse)))
    return used


def stage_valid(signal, stage):
    return lambda bit: bit(signal, stage)


# The bin unit adds G only in a cancellation pass
def cancel_valid(stage):
    return lambda bit: bit("u_bin_unit.valid_stage", stage) and bit(f"u_bin_unit.cancel_stage[{stage}]", 0)


# A regenerator window enters its datapath in cycle 4 and is written by cycle 281
def regenerator_window(bit):
    return bit("u_regenerator.running", 0) and 4 <= bit("u_regenerator.elapsed", None) <= 281


QUALIFIERS = [
    (r"u_fft_butterfly\.(input_points|(tag|shift|step)_stage\[1\])$", lambda m: stage_valid("u_fft_butterfly.valid_stage", 1)),
    (r"u_fft_butterfly\.(tag|shift|step)_stage\[(\d+)\]$", lambda m: stage_valid("u_fft_butterfly.valid_stage", int(m.group(2)))),
    (r"u_fft_butterfly\.(sum|diff)\d+_\w+$|u_fft_butterfly\.sum_(shift|inverse)$", lambda m: butterfly_stage(2, 6)),
    (r"u_fft_butterfly\.middle_points$", lambda m: butterfly_stage(3, 5)),
    (r"u_fft_butterfly\.(g_slot\[\d+\]\.\w+_1|point0_stage\[1\])$", lambda m: butterfly_stage(4, 2)),
    (r"u_fft_butterfly\.(g_slot\[\d+\]\.p\d_2|point0_stage\[2\])$", lambda m: butterfly_stage(5, 3)),
    (r"u_fft_butterfly\.(g_slot\[\d+\]\.turned_\w+|point0_stage\[3\])$", lambda m: butterfly_stage(6, 4)),
    (r"u_fft_butterfly\.point\d_out$", lambda m: stage_valid("u_fft_butterfly.valid_stage", 7)),
    (r"u_bin_unit\.regenerated_stage\[(\d+)\]$", lambda m: cancel_valid(int(m.group(1)))),
    (r"u_bin_unit\.(regenerated_\w+_2|channel_(sum|real_code|imag_code)_2\[\d\])$", lambda m: cancel_valid(2)),
    (r"u_bin_unit\.hg_k\d_3\[\d\]$", lambda m: cancel_valid(3)),
    (r"u_bin_unit\.\w+_stage\[(\d+)\]", lambda m: stage_valid("u_bin_unit.valid_stage", int(m.group(1)))),
    (r"u_bin_unit\.\w+?_(\d+)(\[\d+\])*$", lambda m: stage_valid("u_bin_unit.valid_stage", int(m.group(1)))),
    (r"u_bin_unit\.result$", lambda m: stage_valid("u_bin_unit.valid_stage", 13)),
    (r"u_soft_mapper\.llr\[\d+\]$", lambda m: stage_valid("u_soft_mapper.valid_pipe", 0)),
    (r"u_soft_mapper\.(modulation|gain)\[(\d+)\]$", lambda m: stage_valid("u_soft_mapper.valid_pipe", int(m.group(2)))),
    (r"u_soft_mapper\.(magnitude|negative)\[\d+\]$", lambda m: stage_valid("u_soft_mapper.valid_pipe", 1)),
    (r"u_soft_mapper\.g_dimension\[\d+\]\.sign_\w+\[(\d+)\]$", lambda m: stage_valid("u_soft_mapper.valid_pipe", int(m.group(1)))),
    (r"u_soft_mapper\.g_dimension\[\d+\]\.(pair_product|product_negative|inner|second|second_negative)$", lambda m: stage_valid("u_soft_mapper.valid_pipe", 2)),
    (r"u_soft_mapper\.g_dimension\[\d+\]\.amplitude$", lambda m: stage_valid("u_soft_mapper.valid_pipe", 3)),
    (r"u_soft_mapper\.g_dimension\[\d+\]\.product$", lambda m: stage_valid("u_soft_mapper.valid_pipe", 4)),
    (r"u_soft_mapper\.g_dimension\[\d+\]\.level$", lambda m: stage_valid("u_soft_mapper.valid_pipe", 5)),
    (r"u_soft_mapper\.symbol\[\d+\]$", lambda m: stage_valid("u_soft_mapper.valid_pipe", 6)),
    (r"u_regenerator\.(sample_\w+|g_stage\[\d+\]\.\w+|rounded_\w+|chip_\w+)$", lambda m: regenerator_window),
    (r"u_tap_in\.tap_data$", lambda m: stage_valid("u_tap_in.tap_write", 0)),
]


def run(command, log, cwd=ROOT):
    with open(log, "w") as out:
        if subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f"FAIL {command[0]} failed, see {log}")


def rtl_files():
    with open(os.path.join(ROOT, "design.json")) as design:
        return json.load(design)["files"]


# Flop bits of the elaborated RTL, with their unit, clock and reset
def find_flops(work):
    script = os.path.join(work, "flops.ys")
    netlist = os.path.join(work, "flops.json")
    with open(script, "w") as out:
        for lib in [CELL_LIB] + SRAM_LIBS:
            out.write(f"read_liberty -lib {lib}\n")
        out.write(f"read_slang {' '.join(rtl_files())} --top wakerobin_eq\n")
        out.write("hierarchy -top wakerobin_eq\nmemory_collect\nmemory_map\nproc\nflatten\nopt_clean\n")
        out.write(f"write_json {netlist}\n")
    print(f"elaborating the RTL into {netlist}")
    run(["yosys", "-q", "-s", script], os.path.join(work, "yosys.log"))
    with open(netlist) as design:
        module = json.load(design)["modules"]["wakerobin_eq"]

    aliases = collections.defaultdict(list)
    for name, net in module["netnames"].items():
        if not net.get("hide_name"):
            for index, bit in enumerate(net["bits"]):
                aliases[bit].append((name, index, len(net["bits"])))

    flops = []
    for cell_name, cell in module["cells"].items():
        if "dff" not in cell["type"]:
            continue
        register = re.sub(r"^\$(driver\$|memory\\)", "", cell_name)
        register = re.sub(r"\$\d+$", "", register)
        unit = register.split(".")[0] if "." in register else "top"
        # A gated clock goes by the output of its gate instance
        clock_names = [name for name, _, _ in aliases[cell["connections"]["CLK"][0]]]
        clock = max((name for name in clock_names if name.endswith(".gated_clk")), key=len, default=None)
        if clock is None:
            clock = "hclk" if "hclk" in clock_names else "core_clk"
        reset = cell["type"] in ("$adff", "$aldff", "$adffe", "$dffsr")
        for bit in cell["connections"]["Q"]:
            names = sorted(aliases[bit], key=lambda alias: not alias[0].startswith(unit + "."))
            flops.append((unit, clock, reset, names))
    return flops


def simulate(work):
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

    print(f"building the workload with a register dump in {work}")
    run(["verilator", "--binary", "--timing", "-Wno-fatal", "--timescale", "1ns/1ps",
         "-j", os.environ.get("THREADS", "3"), "--trace", "--trace-underscore",
         "--top-module", "wr_activity_top", "-Mdir", os.path.join(work, "obj"), "-o", "activity_tb",
         "-DFUNCTIONAL", "-DUNIT_DELAY=#0"] + rtl_files()
        + ["tb/wakerobin_eq_tb.sv", "scripts/activity_top.sv"] + sources,
        os.path.join(work, "build.log"))

    vcd = os.path.join(work, "workload.vcd")
    log = os.path.join(work, "workload.log")
    print(f"running the workload into {vcd}")
    run([os.path.join(work, "obj", "activity_tb"), "+test=workload", f"+period_ns={PERIOD_NS}", f"+vcd={vcd}"], log)
    with open(log) as out:
        lines = [line.rstrip() for line in out if not line.startswith("- ")]
    if not lines or lines[-1] != "BENCH PASS":
        sys.exit(f"FAIL the workload did not pass, see {log}")
    return vcd


def read_header(vcd):
    signals = {}
    scope = []
    with open(vcd) as dump:
        for line in dump:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                name = ".".join(scope + [words[4]])
                if name.startswith(SCOPE):
                    span = re.fullmatch(r"\[(-?\d+):(-?\d+)\]", words[5])
                    low = int(span.group(2)) if span else 0
                    signals[name[len(SCOPE):]] = (words[3], int(words[2]), low)
            elif words[0] == "$enddefinitions":
                break
    return signals


# Place each flop bit on a dumped signal, splitting arrays that the dump shows by element
def place_flops(flops, signals):
    registers = {}
    unplaced = 0
    for unit, clock, reset, names in flops:
        spot = None
        for name, index, width in names:
            if name in signals and signals[name][1] == width:
                spot = (name, index)
                break
            elements = sorted(int(key[len(name) + 1:-1]) for key in signals
                              if key.startswith(name + "[") and re.fullmatch(r"\d+", key[len(name) + 1:-1]))
            if elements:
                size = signals[f"{name}[{elements[0]}]"][1]
                if size * len(elements) == width:
                    spot = (f"{name}[{elements[-1] - index // size}]", index % size)
                    break
        if spot is None:
            unplaced += 1
            continue
        name, index = spot
        if name not in registers:
            registers[name] = {"unit": unit, "clock": clock, "reset": 0, "mask": 0, "bits": 0}
        registers[name]["mask"] |= 1 << index
        registers[name]["bits"] += 1
        registers[name]["reset"] += reset
    return registers, unplaced


def count_activity(vcd, signals, registers):
    codes = {}
    for name, register in registers.items():
        codes.setdefault(signals[name][0], []).append(name)
        register.update(changes=0, wasted_changes=0, invalid_cycles=0, qualifier=None)
        for pattern, make in QUALIFIERS:
            match = re.match(pattern, name)
            if match:
                register["qualifier"] = make(match)
                break

    watched = ("u_fft_butterfly.valid_stage", "u_fft_butterfly.inverse_stage", "u_bin_unit.valid_stage",
               "u_soft_mapper.valid_pipe", "u_regenerator.running", "u_regenerator.elapsed", "u_tap_in.tap_write")
    watched += tuple(f"u_bin_unit.cancel_stage[{stage}]" for stage in range(1, 10))
    clocks = sorted({register["clock"] for register in registers.values()} | {"core_clk", "hclk"})
    clock_codes = {signals[name][0]: name for name in clocks}
    tracked = set(codes) | set(clock_codes) | {signals[name][0] for name in watched}
    values = collections.defaultdict(int)

    def bit(name, index):
        code, _, low = signals[name]
        if index is None:
            return values[code]
        return (values[code] >> (index - low)) & 1

    qualified = collections.defaultdict(list)
    for name, register in registers.items():
        if register["qualifier"]:
            qualified[register["clock"]].append(register)

    edges = collections.Counter()
    changed = {}

    # The first step holds the initial values, which are not changes
    def close_step(counted):
        risen = [clock_codes[code] for code, old in changed.items()
                 if code in clock_codes and old == 0 and values[code] == 1]
        for clock in risen:
            edges[clock] += 1
            for register in qualified[clock]:
                register["valid_now"] = bool(register["qualifier"](bit))
                if not register["valid_now"]:
                    register["invalid_cycles"] += 1
        for code, old in changed.items():
            for name in codes.get(code, ()) if counted else ():
                register = registers[name]
                flips = bin((old ^ values[code]) & register["mask"]).count("1")
                register["changes"] += flips
                if register["qualifier"] and not register.get("valid_now", True):
                    register["wasted_changes"] += flips
        changed.clear()

    with open(vcd) as dump:
        for line in dump:
            if line.startswith("$enddefinitions"):
                break
        steps = 0
        for line in dump:
            first = line[0]
            if first == "#":
                close_step(steps > 1)
                steps += 1
                continue
            if first == "b":
                text, code = line[1:].split()
                value = int(text.replace("x", "0").replace("z", "0"), 2)
            elif first in "01xz":
                code = line[1:].strip()
                value = 1 if first == "1" else 0
            else:
                continue
            if code in tracked:
                changed.setdefault(code, values[code])
                values[code] = value
        close_step(True)
    return edges


# Clock-pin energy per edge in pJ, rise and fall at the clock slew
def clock_energy():
    with open(CELL_LIB) as lib:
        text = lib.read()
    energy = {}
    for cell in FLOP_CELLS:
        start = text.index(f'cell ("sky130_fd_sc_hd__{cell}")')
        pin = text[text.index('pin ("CLK")', start):]
        pin = pin[:pin.index("max_transition")]
        capacitance = float(re.search(r"capacitance : ([\d.]+)", pin).group(1))
        total = 0.0
        for table in re.finditer(r'(rise|fall)_power[^{]*\{\s*index_1\("([^"]*)"\);\s*values\("([^"]*)"\)', pin):
            slews = [float(word) for word in table.group(2).split(",")]
            powers = [float(word) for word in table.group(3).split(",")]
            upper = next(k for k, slew in enumerate(slews) if slew >= CLOCK_SLEW_NS)
            share = (CLOCK_SLEW_NS - slews[upper - 1]) / (slews[upper] - slews[upper - 1])
            total += powers[upper - 1] + share * (powers[upper] - powers[upper - 1])
        energy[cell] = (total, capacitance * VOLTS * VOLTS)
    return energy


def group_name(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def summarize(registers, edges):
    energy = clock_energy()
    cycles = edges["core_clk"]
    # scan flops after stitching: sdfrtp with a reset, sdfxtp without
    per_edge = {True: sum(energy["sdfrtp_1"]), False: sum(energy["sdfxtp_1"])}
    units = collections.defaultdict(collections.Counter)
    groups = collections.defaultdict(collections.Counter)
    for name, register in registers.items():
        clocked = edges[register["clock"]]
        resets = register["reset"]
        for target in (units[register["unit"]], groups[group_name(name)]):
            target["bits"] += register["bits"]
            target["clocked"] += register["bits"] * clocked
            target["changes"] += register["changes"]
            target["clock_pj"] += (resets * per_edge[True] + (register["bits"] - resets) * per_edge[False]) * clocked
            if register["qualifier"]:
                target["qualified_bits"] += register["bits"]
                target["invalid"] += register["bits"] * register["invalid_cycles"]
                target["wasted_changes"] += register["wasted_changes"]
                target["qualified_changes"] += register["changes"]
        groups[group_name(name)]["edges"] = clocked
        groups[group_name(name)]["domain"] = register["clock"]
    for table in (units, groups):
        for row in table.values():
            row["clock_mw"] = row["clock_pj"] * 1e-12 / (cycles * PERIOD_NS * 1e-9) * 1e3
            row["idle_mw"] = row["clock_mw"] * (1 - row["changes"] / max(row["clocked"], 1))
    return {"cycles": cycles, "edges": dict(edges), "energy": energy, "units": units, "groups": groups}


def percent(part, whole):
    return f"{100.0 * part / whole:5.1f}%" if whole else "    -"


def report(summary, top):
    cycles = summary["cycles"]
    print(f"\ncore_clk cycles of the workload: {cycles}")
    print("\nclock-pin energy per edge at a {:.2f} ns clock slew (pJ, internal and pin charge):".format(CLOCK_SLEW_NS))
    for cell, (internal, charge) in summary["energy"].items():
        print(f"  {cell:9s} {internal:.4f} + {charge:.4f}")

    print("\nclock gates, share of core_clk cycles open:")
    for clock in sorted(summary["edges"]):
        if clock.endswith(".gated_clk"):
            gate = clock[:-len(".gated_clk")]
            print(f"  {gate:36s} {summary['edges'][clock]:7d}  {percent(summary['edges'][clock], cycles)}")

    header = f"  {'':34s} {'bits':>5s} {'clocked':>10s} {'changes':>9s} {'idle':>6s} {'clock mW':>8s} {'idle mW':>7s}"
    print("\nby unit:")
    print(header)
    units = summary["units"]
    total = collections.Counter()
    for unit in sorted(units, key=lambda name: -units[name]["idle_mw"]):
        row = units[unit]
        total.update({key: row[key] for key in ("bits", "clocked", "changes", "clock_mw", "idle_mw")})
        print(f"  {unit:34s} {row['bits']:5d} {row['clocked']:10d} {row['changes']:9d} "
              f"{percent(row['clocked'] - row['changes'], row['clocked'])} {row['clock_mw']:8.2f} {row['idle_mw']:7.2f}")
    print(f"  {'all':34s} {total['bits']:5d} {total['clocked']:10d} {total['changes']:9d} "
          f"{percent(total['clocked'] - total['changes'], total['clocked'])} {total['clock_mw']:8.2f} {total['idle_mw']:7.2f}")

    groups = summary["groups"]
    print(f"\nregisters by clock power with no change, first {top}:")
    print(f"  {'':44s} {'clock':40s} {'bits':>5s} {'edges':>6s} {'changes':>8s} {'idle':>6s} {'idle mW':>7s}")
    for name in sorted(groups, key=lambda name: -groups[name]["idle_mw"])[:top]:
        row = groups[name]
        print(f"  {name:44s} {row['domain']:40s} {row['bits']:5d} {row['edges']:6d} {row['changes']:8d} "
              f"{percent(row['clocked'] - row['changes'], row['clocked'])} {row['idle_mw']:7.3f}")

    print("\noperand registers, clocked and changed while their result is not used:")
    print(f"  {'':34s} {'bits':>5s} {'clocked':>10s} {'unused':>7s} {'changes':>9s} {'unused':>7s} {'clock mW':>8s}")
    for unit in sorted(units):
        row = units[unit]
        if row["qualified_bits"]:
            invalid_mw = row["clock_mw"] * row["invalid"] / max(row["clocked"], 1)
            print(f"  {unit:34s} {row['qualified_bits']:5d} {row['clocked']:10d} {percent(row['invalid'], row['clocked'])} "
                  f"{row['qualified_changes']:9d} {percent(row['wasted_changes'], row['qualified_changes'])} {invalid_mw:8.2f}")

    print(f"\noperand registers by changes while their result is not used, first {top}:")
    print(f"  {'':44s} {'bits':>5s} {'edges':>6s} {'unused':>7s} {'changes':>8s} {'unused':>8s}")
    wasted = [name for name in groups if groups[name]["wasted_changes"]]
    for name in sorted(wasted, key=lambda name: -groups[name]["wasted_changes"])[:top]:
        row = groups[name]
        print(f"  {name:44s} {row['bits']:5d} {row['edges']:6d} {percent(row['invalid'], row['clocked'])} "
              f"{row['qualified_changes']:8d} {row['wasted_changes']:8d}")


def compare(summary, before_path):
    with open(before_path) as saved:
        before = json.load(saved)
    print(f"\nclocked flop-cycles by unit, {before_path} and this run:")
    print(f"  {'':34s} {'before':>10s} {'after':>10s} {'change':>7s} {'clock mW':>8s} {'after':>6s}")
    rows = sorted(set(before["units"]) | set(summary["units"]))
    for unit in rows + ["all"]:
        if unit == "all":
            old = collections.Counter()
            new = collections.Counter()
            for name in rows:
                old.update({key: before["units"].get(name, {}).get(key, 0) for key in ("clocked", "clock_mw")})
                new.update({key: summary["units"].get(name, {}).get(key, 0) for key in ("clocked", "clock_mw")})
        else:
            old = before["units"].get(unit, {"clocked": 0, "clock_mw": 0})
            new = summary["units"].get(unit, {"clocked": 0, "clock_mw": 0})
        print(f"  {unit:34s} {old['clocked']:10d} {new['clocked']:10d} "
              f"{percent(new['clocked'] - old['clocked'], old['clocked'])} {old['clock_mw']:8.2f} {new['clock_mw']:6.2f}")


def main():
    parser = argparse.ArgumentParser(description="Register activity on the bench's workload")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "activity"), help="folder for the dump and builds")
    parser.add_argument("--vcd", help="read this dump instead of running the workload")
    parser.add_argument("--top", type=int, default=40, help="registers listed")
    parser.add_argument("--save", help="write the summary as JSON")
    parser.add_argument("--compare", help="a summary saved from another run")
    args = parser.parse_args()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    flops = find_flops(work)
    vcd = args.vcd or simulate(work)
    signals = read_header(vcd)
    registers, unplaced = place_flops(flops, signals)
    print(f"{len(flops)} flop bits, {len(flops) - unplaced} found in the dump")
    if unplaced:
        sys.exit(f"FAIL {unplaced} flop bits have no signal in the dump")
    print("counting register changes at each clock edge")
    edges = count_activity(vcd, signals, registers)
    if edges["core_clk"] == 0:
        sys.exit("FAIL no core_clk edge in the dump")

    summary = summarize(registers, edges)
    report(summary, args.top)
    if args.compare:
        compare(summary, args.compare)
    if args.save:
        with open(args.save, "w") as out:
            json.dump(summary, out, indent=1)


if __name__ == "__main__":
    main()
