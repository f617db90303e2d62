# rqc constraints shared by every mode; the mode file sets clocks, case analysis and loads first

# Margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macro has only a typical view, so its own delays get a wider
# derate that stands in for the slow and fast corners
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Port budgets count from the mean clock arrival at the registers, which
# needs the clocks, loads, drivers and derates above
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_clk]

# Ports by interface
set step_inputs [get_ports {sh_step_valid sh_step_cmd* sh_step_payload* sh_status_ready}]
set step_outputs [get_ports {sh_step_ready sh_status_valid sh_status_data*}]
set link_inputs [get_ports {ix_ctx_ready ix_upd_valid ix_upd_data*}]
set link_outputs [get_ports {ix_ctx_valid ix_ctx_data* ix_ctx_tag* ix_upd_ready}]
set memory_inputs [get_ports {mem_req_ready mem_rsp_valid mem_rsp_data*}]
set memory_outputs [get_ports {mem_req_valid mem_req_write mem_req_addr* mem_req_data* mem_rsp_ready}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]

# Resets
#
# Both resets are asynchronous at their ports and feed only two-register
# synchronizers (rst_n one in each domain), so only the wires to the first
# stages are timed. A bound of one core clock period keeps the promise that a
# reset acts within two cycles of its clock.

# rst_n is asynchronous to both clocks; bound its wires to the first synchronizer stages
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation to either clock, and the synchronizers absorb any arrival
set_false_path -hold -from [get_ports rst_n]

# apb_rst_n is asynchronous to apb_clk; bound its wire to the first synchronizer stage
set_max_delay $core_period -ignore_clock_latency -from [get_ports apb_rst_n]
# apb_rst_n has no hold relation to apb_clk, and the synchronizer absorbs any arrival
set_false_path -hold -from [get_ports apb_rst_n]

# Crossings between clk and apb_clk
#
# The two clocks are asynchronous. Configuration and status cross by a request
# and acknowledge handshake, and the sender holds the data stable until the
# acknowledge returns, which takes at least two cycles of the receiving clock
# after the request. Bounding every crossing path to one core clock period
# (the faster clock) therefore lands the data a full cycle before it is
# sampled, and keeps the request, acknowledge and data wires short and alike.

# Core-to-APB crossings are handshaked; bound them to one core clock period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
# APB-to-core crossings are handshaked; bound them to one core clock period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
# Hold has no meaning between asynchronous clocks; the bound above stays
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
# Hold has no meaning between asynchronous clocks; the bound above stays
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]

# Scan ports
#
# The chains are stitched in the layout: chains 0 to 14 shift on clk and chain
# 15 on apb_clk. The specification gives the scan ports no budget, so each
# path from scan_in and to scan_out is bounded instead. In functional mode
# scan_in only reaches scan inputs that capture nothing while scan_en is low,
# and scan_out shows the last register of a chain, which nothing outside reads.

# Scan inputs have no budget; bound the wire to the first register of each chain
set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_in*]
# Scan outputs have no budget; bound the wire from the last register of each chain
set_max_delay $core_period -ignore_clock_latency -to [get_ports scan_out*]
