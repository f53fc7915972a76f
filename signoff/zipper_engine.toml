include = "signoff/zipper_engine.limits.toml"
design = "designs/zipper_engine.json"

[files]
synth = "build/zipper_engine/synth/synth.v"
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

# Engine port budgets: each functional port gets 0.40 ns outside the engine,
# and the scan ports the shift mode's 3.0 ns
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2.0
