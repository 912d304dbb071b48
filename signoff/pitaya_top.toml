include = "signoff/pitaya_top.limits.toml"
design = "designs/pitaya_top.json"

[files]
synth = "build/flow/pitaya_top/synth/pitaya_top.v"
def = "build/flow/pitaya_top/results/asap7/pitaya_top/base/6_final.def"
gds = "build/flow/pitaya_top/results/asap7/pitaya_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pitaya_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pitaya_top.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/pitaya_top.sdc"]

# PORT BUDGETS BEYOND THE SPECIFICATION'S
# The chains carry no data in func, so a nominal budget keeps the scan ports
# timed there. In shift and capture the tester gets half of the 10 ns period.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 10]
output_pct = [0, 10]

[[timing.port]]
name = "scan_*"
modes = ["shift", "capture"]
input_pct = [0, 50]
output_pct = [0, 50]

# test_mode is steady through a test, and is timed in the test modes, where it
# opens the clock gates, with a nominal 10%.
[[timing.port]]
name = "test_mode"
modes = ["shift", "capture"]
input_pct = [0, 10]

[[timing.port]]
name = "cmd_*"
modes = ["shift", "capture"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "rec*"
modes = ["shift", "capture"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "ref*"
modes = ["shift", "capture"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "chr*"
modes = ["shift", "capture"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "s_axil_*"
modes = ["shift", "capture"]
input_pct = [0, 50]
output_pct = [0, 50]

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["cmd_data[17]", "cmd_data[18]", "cmd_data[19]", "cmd_data[20]", "cmd_data[21]", "cmd_data[22]", "cmd_data[23]", "cmd_data[24]", "cmd_data[25]", "cmd_data[26]", "cmd_data[27]", "cmd_data[28]", "cmd_data[29]", "cmd_data[30]", "cmd_data[31]", "cmd_data[32]", "cmd_data[33]", "cmd_data[34]", "cmd_data[35]", "cmd_data[36]", "cmd_data[37]", "cmd_data[38]", "cmd_data[39]", "cmd_data[40]", "cmd_data[41]", "cmd_data[42]", "cmd_data[43]", "cmd_data[44]", "cmd_data[45]", "cmd_data[46]", "cmd_data[47]", "cmd_data[48]", "cmd_data[49]", "cmd_data[50]", "cmd_data[51]", "cmd_data[52]", "cmd_data[53]", "cmd_data[54]", "cmd_data[55]", "cmd_data[56]", "cmd_data[57]", "cmd_data[58]", "cmd_data[59]"]
reason = "reserved bits of a command, which the interface specification requires to be 0 and the design ignores"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "register addresses are word aligned and the two low address bits are ignored"

[[allow]]
what = "unread_input"
names = ["s_axil_awprot[0]", "s_axil_awprot[1]", "s_axil_awprot[2]", "s_axil_arprot[0]", "s_axil_arprot[1]", "s_axil_arprot[2]"]
reason = "the register file grants every access whatever its protection type"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[2]", "s_axil_wdata[3]", "s_axil_wdata[4]", "s_axil_wdata[5]", "s_axil_wdata[6]", "s_axil_wdata[7]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[3]"]
reason = "write data bits that no writable register field holds (CONTROL bit 0, CONFIG bits 0, 1, 13:8 and 23:16, ERROR bits 1:0), and the strobe of byte 3, which holds no field"

# PARTITIONS
[[macro]]
name = "pitaya_engine"
lef = "build/flow/pitaya_engine/views_routed/pitaya_engine.lef"
gds = "build/flow/pitaya_engine/results/asap7/pitaya_engine/base/6_final.gds"
lib = { slow = "build/flow/pitaya_engine/views_routed/pitaya_engine_slow.lib", typical = "build/flow/pitaya_engine/views_routed/pitaya_engine_typical.lib", fast = "build/flow/pitaya_engine/views_routed/pitaya_engine_fast.lib" }

[[macro]]
name = "pitaya_linebuf"
lef = "build/flow/pitaya_linebuf/views_routed/pitaya_linebuf.lef"
gds = "build/flow/pitaya_linebuf/results/asap7/pitaya_linebuf/base/6_final.gds"
lib = { slow = "build/flow/pitaya_linebuf/views_routed/pitaya_linebuf_slow.lib", typical = "build/flow/pitaya_linebuf/views_routed/pitaya_linebuf_typical.lib", fast = "build/flow/pitaya_linebuf/views_routed/pitaya_linebuf_fast.lib" }

# MEMORIES INSIDE THE PARTITIONS
[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

# RESETS
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "reg_rst_n"]
reason = "both resets are asynchronous at the die ports and pass a two-stage synchroniser on clk"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
