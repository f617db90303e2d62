# Final B0 database: the A0 fill stays, so only the checks and the hand-off files are made

set stage_input $::env(RESULTS_DIR)/b0_eco.odb
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] .. scripts clock_report.tcl]

set block [ord::get_db_block]
set dbu [$block getDefUnits]

check_placement
check_macros
check_supplies

drt::check_drc -output_file $reports/b0_final_drc.rpt
set markers [marker_count $reports/b0_final_drc.rpt]

# Extraction drops the router's patches, so everything is written before it
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $results/6_final.v
foreach mode $modes {
    write_sdc -mode $mode $results/6_final_$mode.sdc
}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
write_clock_report $reports/b0_final_clock.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 1 > $reports/b0_final_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 1 > $reports/b0_final_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/b0_final_drv.rpt

set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|TAPCELL)} [$master getName]]} continue
    incr cells
}

set file [open $reports/b0_final.rpt w]
foreach scene $scenes {
    lassign [scene_slack $scene max] wns tns
    lassign [scene_slack $scene min] hold_wns hold_tns
    puts $file [format "%s_setup_wns_ps %.1f" $scene $wns]
    puts $file [format "%s_setup_tns_ps %.1f" $scene $tns]
    puts $file [format "%s_hold_wns_ps %.1f" $scene $hold_wns]
    puts $file [format "%s_hold_tns_ps %.1f" $scene $hold_tns]
}
puts $file [format "router_violations %d" $markers]
puts $file [format "cells %d" $cells]
close $file

if {$markers > 0} {
    error "b0 final: $markers router markers"
}
