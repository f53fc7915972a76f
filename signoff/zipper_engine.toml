include = "signoff/zipper_engine.limits.toml"
design = "designs/zipper_engine.json"

[files]
synth = "build/zipper_engine/synth/scan.v"
odb = "build/zipper_engine/final/final.odb"
gds = "build/zipper_engine/final/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/zipper_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zipper_engine_shift.sdc"]
