# Changed RTL copies and proof wrappers for tests/formal/run.sh
import re
import sys
from pathlib import Path

# Each variant is a copy of one module with text replaced, renamed with _variant.
# A name ending in _gold is an unchanged copy that keeps the module's name. Every
# copy has its clock gates modelled as register enables.
VARIANTS = {
    "soft_mapper_gold": ("rtl/wr_soft_mapper.sv", "wr_soft_mapper", []),
    "chip_in_gold": ("rtl/wr_chip_in.sv", "wr_chip_in", []),
    # window_open without its reset
    "chip_in_window_open": ("rtl/wr_chip_in.sv", "wr_chip_in", [
        ("      window_open     <= 1'b0;\n", ""),
    ]),
    # a window opened by the first boundary after a reset
    "chip_in_open_unframed": ("rtl/wr_chip_in.sv", "wr_chip_in", [
        ("window_open_next = framed && !framing_error;", "window_open_next = !framing_error;"),
    ]),
    # beat also cleared in DISCARD
    "soft_mapper_beat_discard": ("rtl/wr_soft_mapper.sv", "wr_soft_mapper", [
        ("        default: begin\n          head_seen    <= 1'b0;\n          s_llr_tready <= configured;\n",
         "        default: begin\n          beat         <= '0;\n          head_seen    <= 1'b0;\n"
         "          s_llr_tready <= configured;\n"),
    ]),
    # beat cleared in DISCARD but no longer in HEAD
    "soft_mapper_beat_head": ("rtl/wr_soft_mapper.sv", "wr_soft_mapper", [
        ("        HEAD: begin\n          beat       <= '0;\n", "        HEAD: begin\n"),
        ("        default: begin\n          head_seen    <= 1'b0;\n          s_llr_tready <= configured;\n",
         "        default: begin\n          beat         <= '0;\n          head_seen    <= 1'b0;\n"
         "          s_llr_tready <= configured;\n"),
    ]),
    # running_taps without its reset
    "sequencer_running_taps": ("rtl/wr_sequencer.sv", "wr_sequencer", [
        ("      running_taps      <= 1'b0;\n", ""),
    ]),
    # running_taps set by every job
    "sequencer_running_any": ("rtl/wr_sequencer.sv", "wr_sequencer", [
        ("        running_taps      <= job_kind == JOB_TAPS;\n", "        running_taps      <= 1'b1;\n"),
    ]),
    # a job taken while the engine is busy
    "issue_accept_busy": ("rtl/wr_fft_issue.sv", "wr_fft_issue", [
        ("  assign accept = job_request & ~busy;\n", "  assign accept = job_request;\n"),
    ]),
}

PORT = re.compile(r"^\s*(input|output)\s+logic\s*((?:\[[^\]]+\]\s*)*)(\w+)\s*((?:\[[^\]]+\]\s*)*),?\s*(//.*)?$")


def ports(source, module):
    """Ports of a module as (direction, packed, name, unpacked)"""
    text = Path(source).read_text()
    start = text.index(f"module {module}")
    header = text[start:text.index(");", start)]
    found = []
    for line in header.splitlines():
        match = PORT.match(line)
        if match:
            found.append((match[1], match[2].strip(), match[3], match[4].strip()))
    return found


GATE = re.compile(r"wr_clock_gate (\w+) \(\s*\.clk\s*\((\w+)\),\s*\.enable\s*\((.*?)\),"
                  r"\s*\.test_enable\s*\((.*?)\),\s*\.gated_clk\s*\((\w+)\)\s*\);", re.S)


def ungate(text):
    """Model each clock gate as an enable of the registers that it clocks.

    The cell's latch holds GATE | SCE from the low phase, so a register on the
    gated clock loads at a rising edge exactly when the enable was high in the
    cycle that the edge ends.
    """
    while match := GATE.search(text):
        instance, clock, enable, test_enable, gated = match.groups()
        opened = f"{instance}_open"
        indent = text[text.rfind("\n", 0, match.start()) + 1:match.start()]
        text = text.replace(match[0], f"logic {opened};\n{indent}assign {opened} = ({enable}) | ({test_enable});")
        text = text.replace(f"always_ff @(posedge {gated}) begin", f"always_ff @(posedge {clock}) if ({opened}) begin")
        if f"posedge {gated}" in text:
            sys.exit(f"a register on {gated} is not in the form that the enable model expects")
    if "wr_clock_gate" in text:
        sys.exit("a clock gate is not in the form that the enable model expects")
    return text


def write_variant(name, folder):
    source, module, edits = VARIANTS[name]
    text = Path(source).read_text()
    for old, new in edits:
        if text.count(old) != 1:
            sys.exit(f"variant {name}: text not found once in {source}: {old!r}")
        text = text.replace(old, new)
    text = ungate(text)
    if not name.endswith("_gold"):
        text = re.sub(rf"\bmodule {module}\b", f"module {module}_variant", text, count=1)
        # Rename the file's other modules too, so the copy can be read beside the original
        for other in re.findall(r"^module (\w+)", text, re.M):
            if not other.endswith("_variant"):
                text = re.sub(rf"\b{other}\b", f"{other}_variant", text)
    path = Path(folder) / f"{name}.sv"
    path.write_text(text)
    return path


def declaration(*parts):
    return "  " + " ".join(part for part in parts if part)


def write_wrapper(template, module, suffix, folder):
    """Fill a wrapper template with the module's ports, its inputs alone, or its outputs as signals"""
    found = ports(f"rtl/{module}.sv", module)
    all_ports = ",\n".join(declaration(d, "logic", p, n, u) for d, p, n, u in found)
    inputs = ",\n".join(declaration(d, "logic", p, n, u) for d, p, n, u in found if d == "input")
    outputs = "\n".join(declaration("logic", p, n, u) + ";" for d, p, n, u in found if d == "output")
    text = Path(template).read_text()
    text = text.replace("/*PORTS*/", all_ports).replace("/*INPUTS*/", inputs)
    text = text.replace("/*OUTPUTS*/", outputs)
    text = re.sub(r"\bmodule MODULE(\w*)", rf"module {module}\1{suffix}", text)
    text = text.replace("MODULE", module + suffix)
    path = Path(folder) / (Path(template).stem + suffix + ".sv")
    path.write_text(text)
    return path


if __name__ == "__main__":
    command, folder = sys.argv[1], sys.argv[-1]
    if command == "variant":
        print(write_variant(sys.argv[2], folder))
    else:
        print(write_wrapper(sys.argv[2], sys.argv[3], sys.argv[4] if len(sys.argv) > 5 else "", folder))
