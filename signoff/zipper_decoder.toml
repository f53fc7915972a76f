include = "signoff/zipper_decoder.limits.toml"
design = "designs/zipper_decoder.json"

[files]
synth = "build/zipper_decoder/synth/scan.v"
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
