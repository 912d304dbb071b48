include = "signoff/pitaya_linebuf.limits.toml"
design = "designs/pitaya_linebuf.json"

[files]
synth = "build/flow/pitaya_linebuf/synth/pitaya_linebuf.v"
def = "build/flow/pitaya_linebuf/results/asap7/pitaya_linebuf/base/6_final.def"
gds = "build/flow/pitaya_linebuf/results/asap7/pitaya_linebuf/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pitaya_linebuf.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pitaya_linebuf.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/pitaya_linebuf.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

# PORT BUDGETS
# Requests go straight to the bank pins, so the line buffer keeps most of
# the request path and the top most of the response path.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "req_*"
input_pct = [0, 25]
output_pct = [0, 25]

[[timing.port]]
name = "rsp_*"
input_pct = [0, 75]
output_pct = [0, 75]

[[timing.port]]
name = "rst_n"
input_pct = [0, 50]

[[timing.port]]
name = "scan_*"
input_pct = [0, 50]
output_pct = [0, 50]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
