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
  "u_sequencer/_3988_",
  "u_sequencer/_3989_",
  "u_sequencer/_3990_",
  "u_sequencer/_3994_",
  "u_sequencer/_3995_",
  "u_sequencer/_4049_",
  "u_sequencer/_4050_",
  "u_sequencer/_4051_",
  "u_sequencer/_4730_",
  "u_sequencer/_4731_",
  "u_sequencer/_4739_",
  "u_sequencer/_4740_",
  "u_sequencer/_4741_",
  "u_sequencer/_4742_",
  "u_sequencer/_4743_",
  "u_sequencer/_4745_",
  "u_sequencer/_4747_",
  "u_sequencer/_4748_",
  "u_sequencer/_4749_",
  "u_sequencer/_4750_",
  "u_sequencer/_5026_",
  "u_sequencer/_5028_",
  "u_sequencer/_5029_",
  "u_sequencer/_5081_",
  "u_sequencer/_5082_",
  "u_sequencer/_5125_",
  "u_sequencer/_5127_",
  "u_sequencer/_5128_",
  "u_sequencer/_5400_",
  "u_sequencer/_5401_",
  "u_sequencer/_5796_",
  "u_sequencer/_5804_",
  "u_sequencer/_5806_",
  "u_sequencer/_5807_",
  "u_sequencer/_5808_",
  "u_sequencer/_5811_",
  "u_sequencer/_5823_",
  "u_sequencer/_5826_",
  "u_sequencer/_5828_",
  "u_sequencer/_5864_",
  "u_sequencer/_5969_",
  "u_sequencer/_5970_",
  "u_sequencer/_6273_",
  "u_sequencer/_6285_",
  "u_sequencer/_6422_",
  "u_sequencer/_6424_",
  "u_sequencer/_6425_",
  "u_sequencer/_6426_",
  "u_sequencer/_6449_",
  "u_sequencer/_6450_",
  "u_sequencer/_6451_",
  "u_sequencer/_6461_",
  "u_sequencer/_6462_",
  "u_sequencer/_6464_",
  "u_sequencer/_6478_",
  "u_sequencer/_6479_",
  "u_sequencer/_6676_",
  "u_sequencer/_6677_",
  "u_sequencer/_6678_",
  "u_sequencer/_6679_",
  "u_sequencer/_6680_",
  "u_sequencer/_6681_",
  "u_sequencer/_6682_",
  "u_sequencer/_6683_",
  "u_sequencer/_6684_",
  "u_sequencer/_6685_",
  "u_sequencer/_6686_",
  "u_sequencer/_6687_",
  "u_sequencer/_6688_",
  "u_sequencer/_6689_",
  "u_sequencer/_6972_",
  "u_sequencer/_7129__52",
  "u_sequencer/cancel_running$_DFFE_PN0P_",
  "u_sequencer/wire1130",
  "u_sequencer/wire1131",
  "u_sequencer/wire1132",
  "u_sequencer/wire626",
  "u_sequencer/wire655",
  "u_sequencer/wire760",
  "u_sequencer/wire761",
  "u_sequencer/wire762",
  "u_sequencer/wire763",
  "u_sequencer/wire764",
  "u_sequencer/wire872",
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
