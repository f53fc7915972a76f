include = "signoff/zipper_decoder.limits.toml"
design = "designs/zipper_decoder.json"

[files]
synth = "build/zipper_decoder/synth/synth.v"
odb = "build/zipper_decoder/final/final.odb"
gds = "build/zipper_decoder/final/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/zipper_decoder_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zipper_decoder_shift.sdc"]

# Engine views from the engine's own build; until the engine is routed they
# come from its placed database and are estimates
[[macro]]
name = "zipper_engine"
lef = "build/zipper_decoder/views/zipper_engine.lef"
lib = { slow = "build/zipper_decoder/views/zipper_engine_slow.lib", typical = "build/zipper_decoder/views/zipper_engine_typical.lib", fast = "build/zipper_decoder/views/zipper_engine_fast.lib" }

# Port budgets of the other mode: scan ports are static in func and the
# functional ports are static in shift, and each keeps the same budget
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.48]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.38]

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.48]

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [0.0, 0.38]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2.0
