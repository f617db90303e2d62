# Final database: fill, last checks, then the database, DEF, netlist and constraints of each mode

set stage_input $::env(RESULTS_DIR)/5_eco.odb
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] .. scripts clock_report.tcl]
source [file join [file dirname [info script]] path_classes.tcl]

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Every row filled, taps kept. Decap cells are left out, because cells added after routing
# can break the spacing to wires that are already there.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement
check_macros
check_supplies
check_port_buffers

drt::check_drc -output_file $reports/6_final_drc.rpt
set markers [marker_count $reports/6_final_drc.rpt]

# Extraction drops the router's patches, so everything is written before it
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $results/6_final.v
foreach mode $modes {
    write_sdc -mode $mode $results/6_final_$mode.sdc
}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
write_clock_report $reports/6_final_clock.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 1 > $reports/6_final_paths.rpt
write_path_classes $reports/6_final_classes.rpt "final" 100
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 1 > $reports/6_final_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_drv.rpt

# Cells and their area without fill and taps; utilization counts taps and macros too
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set cells 0
set std_area 0.0
set all_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set all_area [expr {$all_area + $area}]
        continue
    }
    if {[string match FILLER* [$master getName]]} continue
    set all_area [expr {$all_area + $area}]
    if {[string match TAPCELL* [$master getName]]} continue
    set std_area [expr {$std_area + $area}]
    incr cells
}

set file [open $reports/6_final.rpt w]
foreach scene $scenes {
    lassign [scene_slack $scene max] wns tns
    lassign [scene_slack $scene min] hold_wns hold_tns
    puts $file [format "%s_setup_wns_ps %.1f" $scene $wns]
    puts $file [format "%s_setup_tns_ps %.1f" $scene $tns]
    puts $file [format "%s_hold_wns_ps %.1f" $scene $hold_wns]
    puts $file [format "%s_hold_tns_ps %.1f" $scene $hold_tns]
}
foreach line [list \
    [format "router_violations %d" $markers] \
    [format "cells %d" $cells] \
    [format "standard_cell_area_um2 %.1f" $std_area] \
    [format "utilization_pct %.2f" [expr {100.0 * $all_area / $core_area}]]] {
    puts $file $line
}
close $file
