include = ["signoff/mtd_top.limits.toml", "signoff/mtd_top.sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/mtd_top/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/mtd_top/drive/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/mtd_top/drive/6_final.gds"

# The drive ECO (eco/drive.tcl) on the flow's routed database may only size
# cells up, buffer a driver that has no larger size, add antenna diodes at
# the SRAM pins and reroute their nets
[frozen]
start = "build/flow/results/ihp-sg13g2/mtd_top/base/6_final.odb"
keep = ["ports", "logic", "clock_tree", "outline"]
reason = "the drive ECO gives drivers over their capacitance or slew limit the next drive strength or, where there is none, a buffer, and puts an antenna diode beside each SRAM input and each gate that an SRAM output drives, and nothing else"

# The kit's six extra DRC rule sets run on one core each, and two of them
# were still running after two hours on this die (run signoff-1). They are
# left out, as the command does at a release of over 10,000 cells, and the
# command prints so on every run. The main rule sets run in full.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Budgets that the specification's limits leave open, derived in the
# constraints document: every port in shift, and the scan ports in func
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [8.0, 12.0]
output_ns = [0.0, 12.0]

[[timing.port]]
name = ["scan_in[7]", "scan_out[7]"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 2.8]
output_ns = [0.0, 2.8]

# Scan chains are stitched by placement, so the RTL's scan ports stand
# unconnected and the functional comparison holds the test inputs at 0
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains after placement"

# Register port crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.request", "u_regbank.ack"]
reason = "four-phase request and acknowledge, each through a two-flop synchronizer of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.access_addr", "u_reg_bridge.access_write", "u_reg_bridge.access_wdata"]
reason = "address, direction and write data are held from before the request rises until after the acknowledge falls, and the core uses them only in the cycle that its synchronized request shows the access"

[[crossing]]
scheme = "qualified"
from = ["u_regbank.read_data"]
reason = "read data is held from before the acknowledge rises until the next access, and the bridge loads reg_rdata only when its synchronized acknowledge shows it"

# Resets, released through three-stage synchronizers in functional mode
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1"]
modes = ["func"]
reason = "rst_n asserts and releases on clk edges through the core's three-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset.stage1"]
modes = ["func"]
reason = "reg_rst_n asserts and releases on reg_clk edges through the register port's three-stage reset synchronizer"

# Register port bits that no register uses
[[allow]]
what = "unread_input"
names = ["reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register is wider than 8 bits, so only reg_wdata[7:0] is written, as the interface specifies"

[[allow]]
what = "constant_output"
names = ["reg_rdata[16]", "reg_rdata[17]", "reg_rdata[19]", "reg_rdata[21]", "reg_rdata[23]", "reg_rdata[25]", "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[31]"]
reason = "above bit 15 only the ID register has bits, and these are 0 in its value 0x4D540009, so they read 0 at every address"

# SRAM read ports, held to the SDC's 64 fF
[[timing.macro_pin]]
name = ["*/A_DOUT*"]
reason = "the kit's SRAM views give A_DOUT a max_capacitance of 6.4e-14 in pF units, meant as 64 fF, which no cell input meets"

# The offset-capture case, beside the twelve runs of the main bench
[[extra_bench]]
top = "mtd_tb"
files = ["tb/mtd_tb.sv"]
plusargs = ["+test=offset_capture +seed=1"]
