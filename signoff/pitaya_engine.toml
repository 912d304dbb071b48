include = "signoff/pitaya_engine.limits.toml"
design = "designs/pitaya_engine.json"

[files]
synth = "build/flow/pitaya_engine/synth/pitaya_engine.v"
def = "build/flow/pitaya_engine/results/asap7/pitaya_engine/base/6_final.def"
gds = "build/flow/pitaya_engine/results/asap7/pitaya_engine/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pitaya_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pitaya_engine.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/pitaya_engine.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# The bench runs the whole top, so the line buffer's memory needs its model here.
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
