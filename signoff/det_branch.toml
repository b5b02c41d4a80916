include = "signoff/det_branch.limits.toml"
design = "designs/det_branch.json"

[files]
synth = "build/det_branch/synth/det_branch.synth.v"
odb = "build/det_branch/final/det_branch.odb"
gds = "build/det_branch/final/det_branch.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/det_branch/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/det_branch/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/det_branch/capture.sdc"]

# The branch's ports face the top's element bus and result stages; the budgets are derived in the specification's Constraints section.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 15.0

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["elem_*", "cand_*", "cfg_*", "store_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.56]

[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 0.46]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis; functional mode holds scan_en and test_mode at 0"

[[coverage.exclude]]
module = "det_layer_chain"
text = ["var_post = (var_sum[34:28] != 7'd0)"]
reason = "the posterior variance is at most 248, because the prior variance is at most 256 and pv (256 - mu) q2 / 2^16 never exceeds pv for any mu from 8 to 248"

[[extra_bench]]
top = "det_branch_tb"
files = ["tb/fakeram_256x64.v", "tb/det_branch_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=store_collision", "+test=scan_gates"]
