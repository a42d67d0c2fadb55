include = "signoff/wakerobin_eq.limits.toml"
design = "eco/design_revb.json"

[vars]
revision_a = "build/n2/final.odb"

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
  "ANTENNA_2508",
  "ANTENNA_2509",
  "ANTENNA_2510",
  "ANTENNA_2511",
  "ANTENNA_2512",
  "ANTENNA_2513",
  "ANTENNA_2514",
  "ANTENNA_2515",
  "ANTENNA_2516",
  "ANTENNA_2517",
  "ANTENNA_2518",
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
  "u_sequencer/_4744_",
  "u_sequencer/_4745_",
  "u_sequencer/_4746_",
  "u_sequencer/_4747_",
  "u_sequencer/_4748_",
  "u_sequencer/_4749_",
  "u_sequencer/_4750_",
  "u_sequencer/_5026_",
  "u_sequencer/_5027_",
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
  "u_sequencer/eco__3574_",
  "u_sequencer/eco__3576_",
  "u_sequencer/eco__3578_",
  "u_sequencer/eco__3580_",
  "u_sequencer/eco__3582__inverter",
  "u_sequencer/eco__3583_",
  "u_sequencer/eco__3584_",
  "u_sequencer/eco__3586_",
  "u_sequencer/eco__3592_",
  "u_sequencer/eco__3593_",
  "u_sequencer/eco__3594_",
  "u_sequencer/eco__3595_",
  "u_sequencer/eco__3596_",
  "u_sequencer/eco__3597_",
  "u_sequencer/eco__3647_",
  "u_sequencer/eco__3648_",
  "u_sequencer/eco__3649_",
  "u_sequencer/eco__3650_",
  "u_sequencer/eco__3651_",
  "u_sequencer/eco__3654_",
  "u_sequencer/eco__3655_",
  "u_sequencer/eco__3658_",
  "u_sequencer/eco__3659_",
  "u_sequencer/eco__3661_",
  "u_sequencer/eco__3662_",
  "u_sequencer/eco__3666_",
  "u_sequencer/eco__3667_",
  "u_sequencer/eco__3668__inverter",
  "u_sequencer/eco__3669_",
  "u_sequencer/eco__3670_",
  "u_sequencer/eco__3671__inverter",
  "u_sequencer/eco__3672_",
  "u_sequencer/eco__3673_",
  "u_sequencer/eco__3674_",
  "u_sequencer/eco__3675_",
  "u_sequencer/eco__3676_",
  "u_sequencer/eco__3677__inverter",
  "u_sequencer/eco__3678__inverter",
  "u_sequencer/eco__3679_",
  "u_sequencer/eco__3680_",
  "u_sequencer/eco__3681_",
  "u_sequencer/eco__3682_",
  "u_sequencer/eco__3684_",
  "u_sequencer/eco__3685_",
  "u_sequencer/eco__3686_",
  "u_sequencer/eco__3725__inverter",
  "u_sequencer/eco__3728_",
  "u_sequencer/eco__3730_",
  "u_sequencer/eco__3731_",
  "u_sequencer/eco__3733_",
  "u_sequencer/eco__3734_",
  "u_sequencer/eco__3735_",
  "u_sequencer/eco__3736_",
  "u_sequencer/eco__3737_",
  "u_sequencer/eco__3738_",
  "u_sequencer/eco__3739_",
  "u_sequencer/eco__3740_",
  "u_sequencer/eco__3741_",
  "u_sequencer/eco__3742_",
  "u_sequencer/eco__3743_",
  "u_sequencer/eco__3744_",
  "u_sequencer/eco__3745_",
  "u_sequencer/eco__3746_",
  "u_sequencer/eco__3747_",
  "u_sequencer/eco__3748_",
  "u_sequencer/eco__3749_",
  "u_sequencer/eco__3751_",
  "u_sequencer/eco__3752_",
  "u_sequencer/eco__3796_",
  "u_sequencer/eco__3797_",
  "u_sequencer/eco__3799_",
  "u_sequencer/eco__3838_",
  "u_sequencer/eco__3839_",
  "u_sequencer/eco__3841_",
  "u_sequencer/eco__3842_",
  "u_sequencer/eco__3863_",
  "u_sequencer/eco__3865_",
  "u_sequencer/eco__3871_",
  "u_sequencer/eco__4722_",
  "u_sequencer/eco__4723_",
  "u_sequencer/eco__5218_",
  "u_sequencer/eco__5219_",
  "u_sequencer/eco__5220_",
  "u_sequencer/eco__5678_",
  "u_sequencer/eco__5686_",
  "u_sequencer/eco__5704_",
  "u_sequencer/eco__5705_",
  "u_sequencer/eco__5710__inverter",
  "u_sequencer/eco__5716_",
  "u_sequencer/eco__5717_",
  "u_sequencer/eco__5718_",
  "u_sequencer/eco__5719_",
  "u_sequencer/eco__5720_",
  "u_sequencer/eco__5721_",
  "u_sequencer/eco__5722_",
  "u_sequencer/eco__5723_",
  "u_sequencer/eco__5724_",
  "u_sequencer/eco__5725_",
  "u_sequencer/eco__5727__inverter",
  "u_sequencer/eco__5728_",
  "u_sequencer/eco__5729_",
  "u_sequencer/eco__5730_",
  "u_sequencer/eco__5731_",
  "u_sequencer/eco__5732_",
  "u_sequencer/eco__5733_",
  "u_sequencer/eco__5735_",
  "u_sequencer/eco__5736_",
  "u_sequencer/eco__5737_",
  "u_sequencer/eco__5738_",
  "u_sequencer/eco__5740_",
  "u_sequencer/eco__5741_",
  "u_sequencer/eco__5742_",
  "u_sequencer/eco__5745_",
  "u_sequencer/eco__5747_",
  "u_sequencer/eco__5752__inverter",
  "u_sequencer/eco__5754_",
  "u_sequencer/eco__5755_",
  "u_sequencer/eco__5761__inverter",
  "u_sequencer/eco__5769__inverter",
  "u_sequencer/eco__5773__inverter",
  "u_sequencer/eco__5775_",
  "u_sequencer/eco__5776_",
  "u_sequencer/eco__5777__inverter",
  "u_sequencer/eco__5779_",
  "u_sequencer/eco__5780_",
  "u_sequencer/eco__5781_",
  "u_sequencer/eco__5782_",
  "u_sequencer/eco__5783_",
  "u_sequencer/eco__5784_",
  "u_sequencer/eco__5785_",
  "u_sequencer/eco__5786_",
  "u_sequencer/eco__5787__inverter",
  "u_sequencer/eco__5788_",
  "u_sequencer/eco__5789_",
  "u_sequencer/eco__5790_",
  "u_sequencer/eco__5791_",
  "u_sequencer/eco__5792_",
  "u_sequencer/eco__5793_",
  "u_sequencer/eco__5794_",
  "u_sequencer/eco__5796_",
  "u_sequencer/eco__5797_",
  "u_sequencer/eco__5798_",
  "u_sequencer/eco__5799_",
  "u_sequencer/eco__5800_",
  "u_sequencer/eco__5801_",
  "u_sequencer/eco__5802_",
  "u_sequencer/eco__5803_",
  "u_sequencer/eco__5804_",
  "u_sequencer/eco__5805_",
  "u_sequencer/eco__5806_",
  "u_sequencer/eco__5807_",
  "u_sequencer/eco__5808_",
  "u_sequencer/eco__5809_",
  "u_sequencer/eco__5810_",
  "u_sequencer/eco__5811_",
  "u_sequencer/eco__5812_",
  "u_sequencer/eco__5813_",
  "u_sequencer/eco__5814_",
  "u_sequencer/eco__5815_",
  "u_sequencer/eco__5817_",
  "u_sequencer/eco__5818_",
  "u_sequencer/eco__5819_",
  "u_sequencer/eco__5820_",
  "u_sequencer/eco__5821_",
  "u_sequencer/eco__5822_",
  "u_sequencer/eco__5823_",
  "u_sequencer/eco__5824__inverter",
  "u_sequencer/eco__5825_",
  "u_sequencer/eco__5826_",
  "u_sequencer/eco__5827_",
  "u_sequencer/eco__5839_",
  "u_sequencer/eco__5840_",
  "u_sequencer/eco__5841_",
  "u_sequencer/eco__5842_",
  "u_sequencer/eco__5843_",
  "u_sequencer/eco__5844_",
  "u_sequencer/eco__5845_",
  "u_sequencer/eco__5846_",
  "u_sequencer/eco__5847_",
  "u_sequencer/eco__5848_",
  "u_sequencer/eco__5849_",
  "u_sequencer/eco__5850_",
  "u_sequencer/eco__5851_",
  "u_sequencer/eco__5927_",
  "u_sequencer/eco__5949_",
  "u_sequencer/eco__5952_",
  "u_sequencer/eco__5953_",
  "u_sequencer/eco__5955_",
  "u_sequencer/eco__6283__inverter",
  "u_sequencer/eco__6284_",
  "u_sequencer/eco__6285_",
  "u_sequencer/eco__6286_",
  "u_sequencer/eco__6287_",
  "u_sequencer/eco__6288_",
  "u_sequencer/eco__6290_",
  "u_sequencer/eco__6291_",
  "u_sequencer/eco__6292_",
  "u_sequencer/eco__6293_",
  "u_sequencer/eco__6294_",
  "u_sequencer/eco__6295_",
  "u_sequencer/eco__6296_",
  "u_sequencer/eco__6297_",
  "u_sequencer/eco__6298_",
  "u_sequencer/eco__6299_",
  "u_sequencer/eco__6431__inverter",
  "u_sequencer/eco__6432_",
  "u_sequencer/eco__6433_",
  "u_sequencer/eco__6452_",
  "u_sequencer/eco__6453_",
  "u_sequencer/eco__6474_",
  "u_sequencer/eco__6475_",
  "u_sequencer/eco__6487_",
  "u_sequencer/eco__6489_",
  "u_sequencer/eco__6490_",
  "u_sequencer/eco__6497_",
  "u_sequencer/eco__6502_",
  "u_sequencer/eco__6503_",
  "u_sequencer/eco__6620_",
  "u_sequencer/eco__6621_",
  "u_sequencer/eco__6622_",
  "u_sequencer/eco__6623_",
  "u_sequencer/eco__6624_",
  "u_sequencer/eco__6625_",
  "u_sequencer/eco__6626_",
  "u_sequencer/eco__6627_",
  "u_sequencer/eco__6628_",
  "u_sequencer/eco__6629_",
  "u_sequencer/eco__6630_",
  "u_sequencer/eco__6631_",
  "u_sequencer/eco__6662_",
  "u_sequencer/eco__6663_",
  "u_sequencer/eco__6907_",
  "u_sequencer/eco__6908_",
  "u_sequencer/eco__6909_",
  "u_sequencer/eco_inverter_119",
  "u_sequencer/eco_inverter_160",
  "u_sequencer/eco_inverter_163",
  "u_sequencer/eco_inverter_182",
  "u_sequencer/eco_inverter_186",
  "u_sequencer/eco_inverter_192",
  "u_sequencer/eco_inverter_194",
  "u_sequencer/eco_inverter_201",
  "u_sequencer/wire1130",
  "u_sequencer/wire1131",
  "u_sequencer/wire1132",
  "u_sequencer/wire626",
  "u_sequencer/wire655",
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
