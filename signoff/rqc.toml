# Sign-off configuration of the A0 block; the limits are the specification's
include = "signoff/rqc.limits.toml"
design = "design.json"
# the constraint audit traces about a thousand input ports one by one
patience = 3

[files]
synth = "build/synth/rqc.v"
def = "build/pnr/6_final.def"
gds = "build/pnr/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# scan is stitched in the layout; functional mode holds the enable low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis"
