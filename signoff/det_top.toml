include = "signoff/det_top.limits.toml"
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
lef = "build/det_branch/views/det_branch.lef"
gds = "build/det_branch/final/det_branch.gds"
lib = { slow = "build/det_branch/views/det_branch_ss.lib", fast = "build/det_branch/views/det_branch_ff.lib", typical = "build/det_branch/views/det_branch_tt.lib" }

[[mode]]
name = "func"
sdc = ["constraints/det_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/det_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/det_top/capture.sdc"]
