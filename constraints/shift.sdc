# rqc scan shift mode (times in ps, loads in fF)

# The functional core clock period, which the bounds below count in; a speed grade
# sets it before sourcing this file
if {![info exists core_period]} {
    set core_period 1000
}

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

# Scan enable is held high by the tester for the whole shift
set_case_analysis 1 [get_ports scan_en]

# Loads
set_load 10 [all_outputs]

source [file join [file dirname [info script]] common.sdc]

# Functional ports
#
# The specification gives the functional ports no budget in shift, where the
# neighbours are in test as well, so their paths are bounded instead: the
# clk interfaces to one core clock period and APB to half its own period.
# Neither asks more than the functional budgets do.

# Step port inputs have no budget in shift; bound their paths
set_max_delay $core_period -ignore_clock_latency -from $step_inputs
# Step port outputs have no budget in shift; bound their paths
set_max_delay $core_period -ignore_clock_latency -to $step_outputs
# Link inputs have no budget in shift; bound their paths
set_max_delay $core_period -ignore_clock_latency -from $link_inputs
# Link outputs have no budget in shift; bound their paths
set_max_delay $core_period -ignore_clock_latency -to $link_outputs
# Memory port inputs have no budget in shift; bound their paths
set_max_delay $core_period -ignore_clock_latency -from $memory_inputs
# Memory port outputs have no budget in shift; bound their paths
set_max_delay $core_period -ignore_clock_latency -to $memory_outputs
# APB inputs have no budget in shift; bound their paths
set_max_delay 5000 -ignore_clock_latency -from $apb_inputs
# APB outputs have no budget in shift; bound their paths
set_max_delay 5000 -ignore_clock_latency -to $apb_outputs
