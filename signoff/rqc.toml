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

# Crossings between clk and apb_clk, and the asynchronous resets

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.push_req", "u_apb_regs.push_ack", "u_apb_regs.snapshot_req", "u_apb_regs.snapshot_ack"]
reason = "request and acknowledge of the four-phase configuration and status handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.push_ctx_base", "u_apb_regs.push_clear"]
reason = "configuration and clear mask, held from launch until the acknowledge falls, taken in clk after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.snapshot_ctx_base", "u_apb_regs.snapshot_valid", "u_apb_regs.snapshot_status"]
reason = "core copy, its valid bit and the status, held from launch until the acknowledge falls, taken in apb_clk after the synchronized request"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset port, synchronized by two registers into clk and into apb_clk"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
modes = ["func"]
reason = "asynchronous APB reset port, synchronized by two registers into apb_clk"
