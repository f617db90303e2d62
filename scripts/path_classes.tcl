# Setup paths of one stage's database at the slow corner, functional mode, grouped by the
# loop that they belong to: worst slack, endpoints that fail, and endpoints within a margin.
#
# Environment: CLASS_DATABASE (a stage's .odb); CLASS_STAGE: place, cts (clocks propagated,
# wires estimated) or a routed stage (clocks propagated, parasitics extracted); CLASS_REPORT
# (the table); CLASS_MARGIN; RESULTS_DIR and REPORTS_DIR (scratch), SDC_FILE, PNR_THREADS,
# FLOW_HOME. Only the slow corner and the functional mode are loaded, one scene, as the
# sign-off command times them.
#
# The classes are those of flow/path_classes.tcl. The script fails on a missing input.

foreach name {CLASS_DATABASE CLASS_STAGE CLASS_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "path_classes: $name is not set"
    }
}
if {![file exists $::env(CLASS_DATABASE)]} {
    error "path_classes: no database $::env(CLASS_DATABASE)"
}

set stage_input $::env(CLASS_DATABASE)
set corners {slow}
set modes {func}
set placed [expr {$::env(CLASS_STAGE) eq "place"}]
if {$placed} {
    set clock_tree_built 0
}
source [file join [file dirname [info script]] .. flow corners.tcl]

if {$placed} {
    estimate_parasitics -placement
} elseif {$::env(CLASS_STAGE) eq "cts"} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
} else {
    set_propagated_clock [all_clocks]
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
}

# Endpoints within this many ps are counted as near (CLASS_MARGIN, default 100)
if {[info exists ::env(CLASS_MARGIN)] && $::env(CLASS_MARGIN) ne ""} {
    set margin $::env(CLASS_MARGIN)
} else {
    set margin 100.0
}
source [file join [file dirname [info script]] .. flow path_classes.tcl]
write_path_classes $::env(CLASS_REPORT) "[file tail $::env(CLASS_DATABASE)] ($::env(CLASS_STAGE) stage)" $margin
