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
