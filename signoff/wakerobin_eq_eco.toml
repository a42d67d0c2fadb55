include = "signoff/wakerobin_eq.limits.toml"
design = "eco/design_revb.json"

[vars]
revision_a = "build/final.odb"

[files]
synth = "build/orfs/results/sky130hd/wakerobin_eq/revb/1_2_yosys.v"
odb = "build/eco/final.odb"
gds = "build/eco/final.gds"

# The ECO adds and removes cells in the sequencer and moves none. Its one
# new flop joins a leaf of the core_clk tree. The exceptions are the cells
# that eco/count_changes.tcl lists for the run, written by
# eco/frozen_except.tcl.
[frozen]
start = "$revision_a"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["met5", "via4"]
except = [
  "u_fft_issue/_1300_",
  "u_fft_issue/_1738_",
  "u_sequencer/_6455_",
  "u_sequencer/_6457_",
  "u_sequencer/u_cancel_start/_077_",
  "u_sequencer/u_cancel_start/_078_",
  "u_sequencer/u_cancel_start/_079_",
  "u_sequencer/u_cancel_start/_080_",
  "u_sequencer/u_cancel_start/_081_",
  "u_sequencer/u_cancel_start/_082_",
  "u_sequencer/u_cancel_start/_085_",
  "u_sequencer/u_cancel_start/_087_",
  "u_sequencer/u_cancel_start/_088_",
  "u_sequencer/u_cancel_start/_089_",
  "u_sequencer/u_cancel_start/_092_",
  "u_sequencer/u_cancel_start/_093_",
  "u_sequencer/u_cancel_start/_094_",
  "u_sequencer/u_cancel_start/_095_",
  "u_sequencer/u_cancel_start/_095__97",
  "u_sequencer/u_cancel_start/_096_",
  "u_sequencer/u_cancel_start/_097_",
  "u_sequencer/u_cancel_start/_100_",
  "u_sequencer/u_cancel_start/_101_",
  "u_sequencer/u_cancel_start/_102_",
  "u_sequencer/u_cancel_start/_103_",
  "u_sequencer/u_cancel_start/_104_",
  "u_sequencer/u_cancel_start/_105_",
  "u_sequencer/u_cancel_start/_107_",
  "u_sequencer/u_cancel_start/_108_",
  "u_sequencer/u_cancel_start/_110_",
  "u_sequencer/u_cancel_start/_111_",
  "u_sequencer/u_cancel_start/_112_",
  "u_sequencer/u_cancel_start/_113_",
  "u_sequencer/u_cancel_start/_114_",
  "u_sequencer/u_cancel_start/_116_",
  "u_sequencer/u_cancel_start/_117_",
  "u_sequencer/u_cancel_start/_119_",
  "u_sequencer/u_cancel_start/_119__52",
  "u_sequencer/u_cancel_start/_120_",
  "u_sequencer/u_cancel_start/_121_",
  "u_sequencer/u_cancel_start/_122_",
  "u_sequencer/u_cancel_start/_123_",
  "u_sequencer/u_cancel_start/_124_",
  "u_sequencer/u_cancel_start/_125_",
  "u_sequencer/u_cancel_start/_126_",
  "u_sequencer/u_cancel_start/_129_",
  "u_sequencer/u_cancel_start/_130_",
  "u_sequencer/u_cancel_start/_131_",
  "u_sequencer/u_cancel_start/_132_",
  "u_sequencer/u_cancel_start/_133_",
  "u_sequencer/u_cancel_start/_134_",
  "u_sequencer/u_cancel_start/_135_",
  "u_sequencer/u_cancel_start/_136_",
  "u_sequencer/u_cancel_start/_137_",
  "u_sequencer/u_cancel_start/_139_",
  "u_sequencer/u_cancel_start/_141_",
  "u_sequencer/u_cancel_start/_141__53",
  "u_sequencer/u_cancel_start/_143_",
  "u_sequencer/u_cancel_start/_144_",
  "u_sequencer/u_cancel_start/_145_",
  "u_sequencer/u_cancel_start/_146_",
  "u_sequencer/u_cancel_start/_147_",
  "u_sequencer/u_cancel_start/_148_",
  "u_sequencer/u_cancel_start/_149_",
  "u_sequencer/u_cancel_start/_150_",
  "u_sequencer/u_cancel_start/_151_",
  "u_sequencer/u_cancel_start/_152_",
  "u_sequencer/u_cancel_start/_153_",
  "u_sequencer/u_cancel_start/_154_",
  "u_sequencer/u_cancel_start/_155_",
  "u_sequencer/u_cancel_start/_156_",
  "u_sequencer/u_cancel_start/_158__55",
  "u_sequencer/u_cancel_start/rebuffer5745",
  "u_sequencer/u_cancel_start/rebuffer5755",
  "u_sequencer/u_cancel_start/rebuffer6026",
  "u_sequencer/u_cancel_start/rebuffer6027",
  "u_sequencer/u_cancel_start/rebuffer6028",
  "u_sequencer/u_cancel_start/rebuffer6029",
  "u_sequencer/u_cancel_start/rebuffer6891",
  "u_sequencer/u_cancel_start/rebuffer6892",
  "u_sequencer/u_cancel_start/running$_DFFE_PN0P_",
  "u_sequencer/u_cancel_start/wire1576",
  "u_sequencer/u_cancel_start/wire1577",
]
reason = "revision B adds the register cancel_running, which joins an existing core_clk leaf and scan chain, and the sequencer gates and antenna diodes of its patch; the gates that the patch leaves dead, with their antenna diodes, are removed"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAMs, laid out with the gate areas that the flow adds to their LEFs
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["*/u_macro/addr0*", "*/u_macro/addr1*", "*/u_macro/wmask0*"]
reason = "the SRAM views limit address and mask pins to 0.04 ns, which no sky130_fd_sc_hd cell drives at the slow corner; the SDC's 1.5 ns limit holds them"

# AHB-Lite reset: released on a rising edge of hclk under the AHB budget
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 8.0]

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into eight chains after synthesis"

# crossings
[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_regs.taken"]
modes = ["func"]
reason = "the AHB address-phase flag is released by hresetn itself so that a transfer in the first cycle after the release is kept; hresetn is released synchronously to hclk, as AHB-Lite requires, and the SDC gives it the AHB input delay, so the flag's recovery and removal are timed against hclk; the master drives IDLE until then, so the flag's input equals its reset value when it is released"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hresetn"]
modes = ["func"]
reason = "each reset port is asserted asynchronously and released through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_config_crossing.request", "u_regs.u_config_crossing.acknowledge", "u_regs.u_counter_crossing.request", "u_regs.u_counter_crossing.acknowledge", "u_regs.config_valid", "u_regs.core_in_reset", "u_sequencer.configured"]
reason = "requests and acknowledges of the four-phase configuration and counter handshakes, and the core's configured, configuration-needed and in-reset levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_config_crossing.dest_data", "u_regs.u_counter_crossing.dest_data"]
reason = "the handshake holds its data from the request on, and the receiving side takes it once, on the synchronized request"

# register block bits that the register map leaves out
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hburst", "ahb_hprot", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "every register is a 32-bit word, so the two low address bits are not decoded; NONSEQ and SEQ both start a transfer, so only htrans[1] is read; burst and protection are ignored by the register block; no register has a writable bit above bit 17"

[[allow]]
what = "constant_output"
names = ["ahb_hrdata[18]", "ahb_hrdata[19]", "ahb_hrdata[21]", "ahb_hrdata[23]", "ahb_hrdata[27]", "ahb_hrdata[29]", "ahb_hrdata[31]"]
reason = "no register has a bit in these positions, and unused bits read 0"
