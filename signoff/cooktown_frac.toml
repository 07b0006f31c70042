include = "signoff/cooktown_frac.limits.toml"
name = "cooktown_frac-$variant"
design = "design.json"

[vars]
variant = "closed"
flow = "build/flow"

[files]
synth = "$flow/synth/cooktown_frac.v"
def = "$flow/9_finish.def"
gds = "$flow/cooktown_frac.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and the chains stitched after the floorplan"
