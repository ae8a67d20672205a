# SSU sign-off configuration
include = "signoff/ssu.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/ssu/synth.v"
odb = "build/ssu/final.odb"
gds = "build/ssu/final.gds"

# modes, each with its own constraints
[[mode]]
name = "func"
sdc = ["constraints/ssu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssu_shift.sdc"]

# kit memories; the 128x64 ships no model
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_128x64"
model = ["model/fakeram7_128x64.sv"]

# own checks, each seen to fail on a planted fault
[[fault]]
patch = "tests/faults/tlast_unreset.patch"
command = "tests/fourstate/run.sh build/fourstate-fault"
says = "FOURSTATE FAIL"
