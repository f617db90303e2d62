# Placement: global placement, spares and scan, repair at the slow corner

set stage_input $::env(RESULTS_DIR)/2_pdn.odb
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] path_classes.tcl]
source [file join [file dirname [info script]] vt_plan.tcl]

set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# First placement, which the spare grid and the chain order are taken from. The regions
# beside the columns hold cells at about 40%, so a density of 0.6 keeps connected logic
# together.
global_placement -timing_driven -density 0.6

set spare_groups [insert_spare_groups $reports/3_place_spares.rpt]
detailed_placement
foreach group $spare_groups {
    foreach inst $group {
        $inst setPlacementStatus FIRM
    }
}

stitch_scan_chains $reports/3_place_scan_chains.rpt
buffer_ports
global_connect

global_placement -incremental -density 0.6
detailed_placement

# The port cones' flavour, where the grade sets one
set port_cone_swapped 0
if {$port_cone_flavour ne ""} {
    set port_cone_swapped [swap_flavour [port_cone_cells $port_cone_ports $port_cone_directions] \
        $port_cone_flavour]
    puts "port cones: $port_cone_swapped cells to $port_cone_flavour"
}

# Design rules and setup at the slow corner. The paths are grouped by loop before and
# after the setup repair (reports only).
estimate_parasitics -placement
repair_design
write_path_classes $reports/3_place_classes_unrepaired.rpt "placement before setup repair" 100
repair_timing -setup
detailed_placement
global_connect
check_placement

# Checks that stop the stage
check_constraints $reports/3_place_check_setup.rpt
check_macros
check_supplies

# Reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 1 > $reports/3_place_paths.rpt
write_path_classes $reports/3_place_classes.rpt "placement" 100
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_drv.rpt

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / pow([$block getDefUnits], 2)}]
set counts [dict create R 0 L 0 SL 0]
set std_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / pow([$block getDefUnits], 2)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set std_area [expr {$std_area + $area}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
        dict incr counts $vt
    }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set file [open $reports/3_place.rpt w]
foreach line [list \
    [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
    [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
    [format "slew_violations %d" [sta::max_slew_violation_count]] \
    [format "capacitance_violations %d" [sta::max_capacitance_violation_count]] \
    [format "fanout_violations %d" [sta::max_fanout_violation_count]] \
    [format "utilization_pct %.2f" [expr {100.0 * ($std_area + $macro_area) / $core_area}]] \
    [format "standard_cell_area_um2 %.1f" $std_area] \
    [format "cells %d" $cells] \
    [format "cells_rvt %d" [dict get $counts R]] \
    [format "cells_lvt %d" [dict get $counts L]] \
    [format "cells_slvt %d" [dict get $counts SL]] \
    [format "slvt_pct %.1f" [expr {100.0 * [dict get $counts SL] / $cells}]] \
    [format "port_cone_swapped %d" $port_cone_swapped] \
    [format "spare_reach_um %.1f" [spare_reach]]] {
    puts $line
    puts $file $line
}
close $file

write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v
