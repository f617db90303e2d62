# rqc functional mode (times in ps, loads in fF)

# The core clock period; a speed grade sets it before sourcing this file
if {![info exists core_period]} {
    set core_period 1000
}

# Clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

# Scan enable is held low by the test controller outside shift, so every scan
# mux selects the functional data
set_case_analysis 0 [get_ports scan_en]

# Loads
set_load 4 [get_ports {sh_step_ready sh_status_valid sh_status_data*}]
set_load 4 [get_ports {ix_ctx_valid ix_ctx_data* ix_ctx_tag* ix_upd_ready}]
set_load 10 [get_ports {mem_req_valid mem_req_write mem_req_addr* mem_req_data* mem_rsp_ready}]
set_load 10 [get_ports {apb_prdata* apb_pready apb_pslverr scan_out*}]

source [file join [file dirname [info script]] common.sdc]

# Shader step port, west edge
set_input_delay {*}$core_outside -max 450 $step_inputs
set_input_delay {*}$core_outside -min 0 $step_inputs
set_output_delay {*}$core_outside -max 450 $step_outputs
set_output_delay {*}$core_outside -min 0 $step_outputs

# Intersection-unit link, east edge
set_input_delay {*}$core_outside -max 400 $link_inputs
set_input_delay {*}$core_outside -min 0 $link_inputs
set_output_delay {*}$core_outside -max 400 $link_outputs
set_output_delay {*}$core_outside -min 0 $link_outputs

# Memory port, south edge
set_input_delay {*}$core_outside -max 550 $memory_inputs
set_input_delay {*}$core_outside -min 0 $memory_inputs
set_output_delay {*}$core_outside -max 550 $memory_outputs
set_output_delay {*}$core_outside -min 0 $memory_outputs

# APB, north edge
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs
