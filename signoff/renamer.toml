include = "signoff/renamer.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/renamer/synth.v"
odb = "build/renamer/final.odb"
gds = "build/renamer/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/renamer.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/renamer.sdc"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sram/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sram/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and the RTL ties scan_out low"
