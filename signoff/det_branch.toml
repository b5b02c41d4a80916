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

[[allow]]
what = "constant_output"
names = ["res_data[80]", "res_data[81]", "res_data[82]", "res_data[83]", "res_data[84]", "res_data[85]", "res_data[86]", "res_data[87]", "res_data[88]", "res_data[89]", "res_data[90]", "res_data[91]", "res_data[92]", "res_data[93]", "res_data[94]", "res_data[95]"]
reason = "bits 95 to 80 of the result word are 0 by the specification; the result carries eight lambdas and the path metric in bits 79 to 0"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the port is kept so that every branch copy matches the top's test wiring; the branch's clock gates take scan_en on their test enable and the branch has no reset synchronizer to bypass"
