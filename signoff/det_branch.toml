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
