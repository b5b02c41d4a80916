include = ["signoff/det_top.limits.toml", "signoff/det_top.power.toml"]
design = "designs/det_top.json"
patience = 4

[files]
synth = "build/det_top/synth/det_top.synth.v"
odb = "build/det_top/final/det_top.odb"
gds = "build/det_top/final/det_top.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]

[[macro]]
name = "det_branch"
lef = "build/det_branch/views/det_branch_place.lef"
gds = "build/det_branch/final/det_branch.gds"
lib = { slow = "build/det_branch/views/det_branch_final_slow.lib", fast = "build/det_branch/views/det_branch_final_fast.lib", typical = "build/det_branch/views/det_branch_final_typical.lib" }

[[mode]]
name = "func"
sdc = ["constraints/det_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/det_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/det_top/capture.sdc"]

[[crossing]]
scheme = "reset"
from = ["det_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "each raw reset reaches only the two flops of its det_reset_sync among the registers; det_rst_n also closes the four ready and valid port gates through buffers, with no register between"

[[crossing]]
scheme = "other"
from = ["det_rst_n", "apb_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers and the tester drives both resets in step with the clocks"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs/enable_q*", "u_regs/request$*", "u_regs/answer$*", "u_regs/status_idle_q*", "u_regs/status_running_q*"]
reason = "ENABLE, the STATUS bits and both counter transfer toggles pass through det_sync two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_regs/config_q*", "u_regs/clip_q*"]
reason = "the det_clk configuration snapshot loads only while the synchronized ENABLE is 1, and CONFIG and CLIP are locked while ENABLE is 1"

[[crossing]]
scheme = "qualified"
from = ["u_regs/det_copy*"]
reason = "the apb_clk copy takes the det_clk counter copy only when the synchronized answer toggle equals the request toggle"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_branch*.scan_in"]
modes = ["func"]
reason = "the scan inputs carry data only in shift, where the shift SDC times them against det_clk; in func scan_en holds every scan flop on its functional input, and the func SDC times only their hold, so that the flow repairs it"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[allow]]
what = "unread_input"
names = ["apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the widest written field is CONFIG and CLIP's bits 4 to 0 (interface notes, register map); writes ignore bits 31 to 5"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis; functional mode holds scan_en and test_mode at 0"

[[coverage.exclude]]
module = "det_layer_chain"
text = ["var_post = (var_sum[34:28] != 7'd0)"]
reason = "the posterior variance is at most 248, because the prior variance is at most 256 and pv (256 - mu) q2 / 2^16 never exceeds pv for any mu from 8 to 248"

[[coverage.exclude]]
module = "det_prior_conv"
text = ["if (rounded > 21'sd511)", "else if (rounded < -21'sd512)"]
reason = "a converted prior mean is at most 148 in magnitude for every modulation and prior LLR, so the 10-bit clamp of the mean never acts"

[[coverage.exclude]]
module = "det_prior_dim"
text = ["if (v_negative)"]
reason = "Q - rsh(E E, 7) is at least 0 for every combination of soft-bit values of every modulation, so the clamp of the variance at 0 never acts"
