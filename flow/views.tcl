# Hand-off views of one corner: the timing model, and with the slow corner the abstract,
# the parasitics and the constraints of each mode

set view_corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set corners [list $view_corner]
set modes {func}
set stage_input $::env(RESULTS_DIR)/6_final.odb

# The model is read from constraints without the port drivers. A driving cell on the
# clock port goes into every arc of the model, and the top adds its own driver again.
foreach command {::set_driving_cell ::sta::set_driving_cell} {
    if {[info commands $command] ne ""} {
        rename $command ${command}_held
        proc $command {args} {}
    }
}
source [file join [file dirname [info script]] corners.tcl]
foreach command {::set_driving_cell ::sta::set_driving_cell} {
    if {[info commands ${command}_held] ne ""} {
        rename $command {}
        rename ${command}_held $command
    }
}
file mkdir $views

# The kit has one set of extraction rules, so the parasitics are alike at every corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/7_views_$view_corner.spef
read_spef $results/7_views_$view_corner.spef

write_timing_model -scene func_$view_corner -library_name rqc_$view_corner -cell_name rqc \
    $views/rqc_$view_corner.lib

if {$view_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/rqc.lef
    file copy -force $results/7_views_$view_corner.spef $views/rqc.spef
    foreach mode {func shift} {
        file copy -force $results/6_final_$mode.sdc $views/rqc_$mode.sdc
    }
}
