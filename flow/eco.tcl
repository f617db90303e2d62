# ECO round on the routed database: repair what extraction shows, then route the touched nets

set stage_input $::env(RESULTS_DIR)/5_route.odb
source [file join [file dirname [info script]] corners.tcl]

set block [ord::get_db_block]
set rules $platform/rcx_patterns.rules

proc router_markers {path} {
    drt::check_drc -output_file $path
    return [marker_count $path]
}

proc timing_summary {} {
    set lines {}
    foreach scene $::scenes {
        lassign [scene_slack $scene max] wns tns
        lassign [scene_slack $scene min] hold_wns hold_tns
        lappend lines [list $scene $wns $tns $hold_wns $hold_tns]
    }
    return $lines
}

# What the routed design misses. Sign-off's extraction read input port paths up to 9 ps
# worse in hold than this one, so hold is repaired below a margin.
set hold_margin 10.0
extract_parasitics -ext_model_file $rules -for_timing
set before [timing_summary]
set drv_before [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
set markers_before [router_markers $reports/5_eco_drc_before.rpt]
set setup_miss 0
set hold_miss 0
foreach entry $before {
    lassign $entry scene wns tns hold_wns hold_tns
    puts [format "%s before: setup %.1f ps (%.1f), hold %.1f ps (%.1f)" $scene $wns $tns $hold_wns $hold_tns]
    if {$wns < 0} {
        set setup_miss 1
    }
    if {$hold_wns < $hold_margin} {
        set hold_miss 1
    }
}
puts "design rule violations $drv_before, router markers $markers_before"

# Repairs on extracted parasitics, with the design rules held to a margin, since sign-off's
# extraction gave some long nets more slew. Only nets whose pins change or move are routed
# again, and only if some cell changed.
proc cell_signature {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        lappend cells [[$inst getMaster] getName] {*}[$inst getLocation]
    }
    return [join $cells]
}
set cells_before [llength [$block getInsts]]
set signature [cell_signature]
global_route -start_incremental

# An input port whose buffer an earlier setup repair took out (ix_ctx_ready of C0 in run 23)
# gets one back, and the setup repair below then takes out no buffer. Where every data input
# kept its buffer, as in A0, B0 and the speed grade, nothing changes.
set mended_ports [mend_port_buffers]
set setup_options [expr {$mended_ports > 0 ? {-skip_buffer_removal} : {}}]

repair_design_rules -slew_margin 20 -cap_margin 10
if {$setup_miss} {
    repair_timing -setup {*}$setup_options
}
if {$hold_miss} {
    unset_dont_use {HB*xp67_ASAP7_75t_R}
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use {HB*xp67_ASAP7_75t_R}
}
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $reports/5_eco_congestion.rpt
set touched [expr {[cell_signature] ne $signature || $mended_ports > 0}]
if {$touched || $markers_before > 0} {
    detailed_route -output_drc $reports/5_eco_route_drc.rpt -verbose 1
}
check_placement
set added_cells [expr {[llength [$block getInsts]] - $cells_before}]
set markers_after [router_markers $reports/5_eco_drc.rpt]

# Extraction drops the router's patches, so the database is written first
write_db $results/5_eco.odb

extract_parasitics -ext_model_file $rules -for_timing
set file [open $reports/5_eco.rpt w]
foreach entry [timing_summary] {
    lassign $entry scene wns tns hold_wns hold_tns
    foreach line [list \
        [format "%s_setup_wns_ps %.1f" $scene $wns] \
        [format "%s_setup_tns_ps %.1f" $scene $tns] \
        [format "%s_hold_wns_ps %.1f" $scene $hold_wns] \
        [format "%s_hold_tns_ps %.1f" $scene $hold_tns]] {
        puts $line
        puts $file $line
    }
}
foreach line [list \
    [format "eco_repaired %d" $touched] \
    [format "eco_cells_added %d" $added_cells] \
    [format "router_violations_before %d" $markers_before] \
    [format "router_violations %d" $markers_after]] {
    puts $line
    puts $file $line
}
close $file
