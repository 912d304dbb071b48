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

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["cmd_data[4]", "cmd_data[5]", "cmd_data[6]", "cmd_data[7]", "cmd_data[17]", "cmd_data[18]", "cmd_data[19]", "cmd_data[20]", "cmd_data[21]", "cmd_data[22]", "cmd_data[23]", "cmd_data[24]", "cmd_data[25]", "cmd_data[26]", "cmd_data[27]", "cmd_data[28]", "cmd_data[29]", "cmd_data[30]", "cmd_data[31]", "cmd_data[32]", "cmd_data[33]"]
reason = "reserved bits of the engine command, and bits 7:4 of the CTU row in picture, which the engine does not need because dispatch stamps the first-row and last-row flags"

[[allow]]
what = "unread_input"
names = ["rec_last"]
reason = "the engine counts each block's reconstruction beats from the block size, so the sender's last flag carries nothing it needs"

# PORT BUDGETS
# The partition's share of each path, as the constraints derive it: die
# streams get the die budget plus the 40 ps the top keeps for its west strip,
# internal ports the top's share of a register-to-register path.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rec_*"
modes = ["func"]
input_pct = [0, 44.4]
output_pct = [0, 44.4]

[[timing.port]]
name = "ref_*"
modes = ["func"]
input_pct = [0, 49.5]
output_pct = [0, 49.5]

[[timing.port]]
name = "chr_*"
modes = ["func"]
input_pct = [0, 49.5]
output_pct = [0, 49.5]

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_pct = [0, 70]
output_pct = [0, 70]

[[timing.port]]
name = "slot"
modes = ["func"]
input_pct = [0, 70]
output_pct = [0, 70]

[[timing.port]]
name = "lb_*"
modes = ["func"]
input_pct = [0, 70]
output_pct = [0, 70]

[[timing.port]]
name = "pred_*"
modes = ["func"]
input_pct = [0, 70]
output_pct = [0, 70]

[[timing.port]]
name = "trk_*"
modes = ["func"]
input_pct = [0, 70]
output_pct = [0, 70]

[[timing.port]]
name = "busy"
modes = ["func"]
input_pct = [0, 70]
output_pct = [0, 70]

[[timing.port]]
name = "blk_done"
modes = ["func"]
input_pct = [0, 70]
output_pct = [0, 70]

[[timing.port]]
name = "pic_done"
modes = ["func"]
input_pct = [0, 70]
output_pct = [0, 70]

[[timing.port]]
name = "rst_n"
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "scan_*"
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "rec_*"
modes = ["shift", "capture"]
input_pct = [0, 40.4]
output_pct = [0, 40.4]

[[timing.port]]
name = "ref_*"
modes = ["shift", "capture"]
input_pct = [0, 45.4]
output_pct = [0, 45.4]

[[timing.port]]
name = "chr_*"
modes = ["shift", "capture"]
input_pct = [0, 45.4]
output_pct = [0, 45.4]

[[timing.port]]
name = "cmd_*"
modes = ["shift", "capture"]
input_pct = [0, 70]
output_pct = [0, 70]

[[timing.port]]
name = "slot"
modes = ["shift", "capture"]
input_pct = [0, 70]
output_pct = [0, 70]

[[timing.port]]
name = "lb_*"
modes = ["shift", "capture"]
input_pct = [0, 70]
output_pct = [0, 70]

[[timing.port]]
name = "pred_*"
modes = ["shift", "capture"]
input_pct = [0, 70]
output_pct = [0, 70]

[[timing.port]]
name = "trk_*"
modes = ["shift", "capture"]
input_pct = [0, 70]
output_pct = [0, 70]

[[timing.port]]
name = "busy"
modes = ["shift", "capture"]
input_pct = [0, 70]
output_pct = [0, 70]

[[timing.port]]
name = "blk_done"
modes = ["shift", "capture"]
input_pct = [0, 70]
output_pct = [0, 70]

[[timing.port]]
name = "pic_done"
modes = ["shift", "capture"]
input_pct = [0, 70]
output_pct = [0, 70]

# The bench runs the whole top, so the line buffer's memory needs its model here.
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
