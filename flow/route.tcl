# Routing: global route judged for overflow, repair on its parasitics, detailed route

set stage_input $::env(RESULTS_DIR)/4_cts.odb
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] .. scripts clock_report.tcl]
source [file join [file dirname [info script]] path_classes.tcl]

set block [ord::get_db_block]

# Global route. The crossbar crosses the macro field on M5 to M7, so those layers keep
# the same share of their tracks as the ones below. Without -allow_congestion the router
# stops the stage on any overflow of the real track count, and its report lists the gcells
# that only exceed the derated count.
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_report_file $reports/5_route_congestion.rpt -verbose

# Repair on the global routes: design rules and setup at the slow corner, hold at the fast.
# Sign-off's extraction gave some long nets 15% more slew than this estimate, and input
# port paths up to 9 ps less hold slack, hence the margins.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_design_rules -slew_margin 20 -cap_margin 10
repair_timing -setup
set cells_before [llength [$block getInsts]]
unset_dont_use {HB*xp67_ASAP7_75t_R}
repair_timing -hold -hold_margin 10
set_dont_use {HB*xp67_ASAP7_75t_R}
set hold_cells [expr {[llength [$block getInsts]] - $cells_before}]

global_route -start_incremental
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $reports/5_route_congestion_repaired.rpt
check_placement

# ASAP7 has no antenna rules, so this finds nothing unless the technology changes
set antenna_violations [check_antennas -report_file $reports/5_route_antennas.rpt]

estimate_parasitics -global_routing
set file [open $reports/5_route.rpt w]
foreach scene $scenes {
    lassign [scene_slack $scene max] wns tns
    lassign [scene_slack $scene min] hold_wns hold_tns
    puts $file [format "global_route_%s_setup_wns_ps %.1f" $scene $wns]
    puts $file [format "global_route_%s_setup_tns_ps %.1f" $scene $tns]
    puts $file [format "global_route_%s_hold_wns_ps %.1f" $scene $hold_wns]
    puts $file [format "global_route_%s_hold_tns_ps %.1f" $scene $hold_tns]
}

# Each gcell over the derated track count is a marker of the congestion report
puts $file [format "global_route_gcells_over_derated %d" [marker_count $reports/5_route_congestion_repaired.rpt]]
puts $file [format "antenna_violations %d" $antenna_violations]
puts $file [format "hold_cells %d" $hold_cells]

# Detailed route
detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1
set drc_violations [marker_count $reports/5_route_drc.rpt]
puts $file [format "router_violations %d" $drc_violations]

# Extraction drops the router's patches, so the database is written first
write_db $results/5_route.odb

# Timing on extracted parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
foreach scene $scenes {
    lassign [scene_slack $scene max] wns tns
    lassign [scene_slack $scene min] hold_wns hold_tns
    foreach line [list \
        [format "%s_setup_wns_ps %.1f" $scene $wns] \
        [format "%s_setup_tns_ps %.1f" $scene $tns] \
        [format "%s_hold_wns_ps %.1f" $scene $hold_wns] \
        [format "%s_hold_tns_ps %.1f" $scene $hold_tns]] {
        puts $line
        puts $file $line
    }
}
close $file

write_clock_report $reports/5_route_clock.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 1 > $reports/5_route_paths.rpt
write_path_classes $reports/5_route_classes.rpt "detailed route" 100
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 1 > $reports/5_route_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_route_drv.rpt
