include = "signoff/orb.limits.toml"
design = "design.json"

[files]
synth = "build/orb/synth/orb_top.v"
odb = "build/orb/final/orb_top.odb"
gds = "build/orb/final/orb_top.gds"

[[mode]]
name = "func"
sdc = ["flow/orb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/orb_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement"
