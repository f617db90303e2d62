# Sign-off configuration of revision C0: the A0 limits, B0's function with the C0 patches
# laid out anew at 1.0 GHz in the A0 outline, with the modes, crossings, inserted scan and
# allowances of A0
include = "signoff/rqc.limits.toml"
design = "build/c0/src/design.json"
# the constraint audit traces about a thousand input ports one by one
patience = 3

[files]
synth = "build/c0/synth/rqc.v"
def = "build/pnr_c0/6_final.def"
gds = "build/pnr_c0/6_final.gds"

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

# Structure: ports that the specification leaves constant or unread

[[allow]]
what = "constant_output"
names = ["mem_req_addr[0]", "mem_req_addr[1]", "mem_req_addr[2]", "mem_req_addr[3]", "mem_req_addr[4]"]
reason = "memory requests are 32-byte aligned, so the low five address bits are zero"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, and the interface specification has the block ignore apb_paddr[1:0]"

[[allow]]
what = "unread_input"
names = ["sh_step_cmd[18]", "sh_step_cmd[19]", "sh_step_cmd[20]", "sh_step_cmd[21]", "sh_step_cmd[22]", "sh_step_cmd[23]", "sh_step_cmd[24]", "sh_step_cmd[25]", "sh_step_cmd[26]", "sh_step_cmd[27]", "sh_step_cmd[28]", "sh_step_cmd[29]", "sh_step_cmd[30]", "sh_step_cmd[31]"]
reason = "reserved bits of the step command, which the interface specification has the block ignore"

[[allow]]
what = "unread_input"
names = ["ix_upd_data[248]", "ix_upd_data[249]", "ix_upd_data[250]", "ix_upd_data[251]", "ix_upd_data[252]", "ix_upd_data[253]", "ix_upd_data[254]", "ix_upd_data[255]"]
reason = "the SP field and the reserved bits of the update's stack row; the update's own SP field is written instead"

[[allow]]
what = "unread_input"
names = ["ix_upd_data[276]", "ix_upd_data[277]", "ix_upd_data[278]", "ix_upd_data[279]", "ix_upd_data[280]", "ix_upd_data[281]", "ix_upd_data[282]", "ix_upd_data[283]", "ix_upd_data[284]", "ix_upd_data[285]", "ix_upd_data[286]", "ix_upd_data[287]", "ix_upd_data[288]", "ix_upd_data[289]", "ix_upd_data[290]", "ix_upd_data[291]", "ix_upd_data[292]", "ix_upd_data[293]", "ix_upd_data[294]", "ix_upd_data[295]", "ix_upd_data[296]", "ix_upd_data[297]", "ix_upd_data[298]", "ix_upd_data[299]", "ix_upd_data[300]", "ix_upd_data[301]", "ix_upd_data[302]", "ix_upd_data[303]", "ix_upd_data[304]", "ix_upd_data[305]", "ix_upd_data[306]", "ix_upd_data[307]", "ix_upd_data[308]", "ix_upd_data[309]", "ix_upd_data[310]", "ix_upd_data[311]", "ix_upd_data[312]", "ix_upd_data[313]", "ix_upd_data[314]", "ix_upd_data[315]", "ix_upd_data[316]", "ix_upd_data[317]", "ix_upd_data[318]", "ix_upd_data[319]", "ix_upd_data[320]", "ix_upd_data[321]", "ix_upd_data[322]", "ix_upd_data[323]", "ix_upd_data[324]", "ix_upd_data[325]", "ix_upd_data[326]", "ix_upd_data[327]", "ix_upd_data[328]", "ix_upd_data[329]", "ix_upd_data[330]", "ix_upd_data[331]", "ix_upd_data[332]", "ix_upd_data[333]", "ix_upd_data[334]", "ix_upd_data[335]", "ix_upd_data[336]", "ix_upd_data[337]", "ix_upd_data[338]", "ix_upd_data[339]", "ix_upd_data[340]", "ix_upd_data[341]", "ix_upd_data[342]", "ix_upd_data[343]", "ix_upd_data[344]", "ix_upd_data[345]", "ix_upd_data[346]", "ix_upd_data[347]", "ix_upd_data[348]", "ix_upd_data[349]", "ix_upd_data[350]", "ix_upd_data[351]", "ix_upd_data[352]", "ix_upd_data[353]", "ix_upd_data[354]", "ix_upd_data[355]", "ix_upd_data[356]", "ix_upd_data[357]", "ix_upd_data[358]", "ix_upd_data[359]", "ix_upd_data[360]", "ix_upd_data[361]", "ix_upd_data[362]", "ix_upd_data[363]", "ix_upd_data[364]", "ix_upd_data[365]", "ix_upd_data[366]", "ix_upd_data[367]", "ix_upd_data[368]", "ix_upd_data[369]", "ix_upd_data[370]", "ix_upd_data[371]", "ix_upd_data[372]", "ix_upd_data[373]", "ix_upd_data[374]", "ix_upd_data[375]", "ix_upd_data[376]", "ix_upd_data[377]", "ix_upd_data[378]", "ix_upd_data[379]", "ix_upd_data[380]", "ix_upd_data[381]", "ix_upd_data[382]", "ix_upd_data[383]"]
reason = "reserved bits of the update, which the interface specification has the block ignore"

# Hand-off views of C0, committed from make c0-views-commit
[[rebuilt]]
committed = "views/c0/rqc.lef"
built = "build/c0_views/rqc.lef"

[[rebuilt]]
committed = "views/c0/rqc_*.lib"
built = "build/c0_views/rqc_*.lib"

# Bounds of revision C0 (doc/interface.rst, section Revision C0), measured by the bench
[[goal]]
figure = "bench_max_waiting_miss_cycles"
max = 448

[[goal]]
figure = "bench_max_fill_read_wait_beats"
max = 2

[[goal]]
figure = "bench_max_fill_write_wait_cycles"
max = 1

[[goal]]
figure = "bench_max_replay_same_bank_latency_cycles"
max = 7

[[goal]]
figure = "bench_max_aging_slot_latency_cycles"
max = 7

[[goal]]
figure = "bench_max_aging_slot_more_latency_cycles"
max = 7
