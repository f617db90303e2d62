# gatesyn script: rqc at the ASAP7 slow corner
# Words: WAYS, the output folder, then the Liberty files in reading order.

set libs [lassign $argv ways out_dir]
if {$ways eq "" || $out_dir eq "" || ![llength $libs]} {
    error "usage: gatesyn tools/synth.tcl WAYS OUT_DIR LIBERTY..."
}
file mkdir $out_dir

set platform $::env(FLOW_HOME)/platforms/asap7

set_thread_count $::env(SYNTH_THREADS)

# Libraries, in the order given: the first sets the units, the macro comes last
foreach lib $libs {
    read_liberty $lib
}

read_lef [list $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeram7_64x256.lef]
flow_source $platform/setRC.tcl

# Cells
#
# Flops must have a scan twin for the swap after the floorplan, so the
# Q-output flops (DFFHQx4, DFFLQx4) and the set/reset flop are barred, and
# scan flops are left to that swap. No clock gate is inferred: the RTL places
# its own, with scan_en on the test enable. The fractional-drive cells are
# barred as in the platform, to ease congestion.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# Registers
#
# Keep every register of the RTL by name, constant and equal ones too: the B0
# hooks (step_priority_q*, the EVICT_HIT source and the spare STATUS bits)
# have their D tied low in A0 and must survive for the metal-only respin.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
read_rtl -top rqc -parameter WAYS=$ways [lsort [glob rtl/*.sv]]
# The functional constraints: the 1.0 GHz grade's unless SYNTH_SDC names a speed grade's
if {[info exists ::env(SYNTH_SDC)] && $::env(SYNTH_SDC) ne ""} {
    set sdc_file $::env(SYNTH_SDC)
} else {
    set sdc_file constraints/func.sdc
}
# A speed grade's file sources the 1.0 GHz grade's from the folder above it
read_sdc -read_dir /opt/signoff -read_dir [file normalize constraints] $sdc_file

# Clock gates
#
# The clock gate cells of rqc_clock_gate stay as written, always-enabled ones
# included, so that every gated branch keeps its scan_en test enable.
set clock_gates [get_cells -hierarchical *.u_icg]
foreach cell $clock_gates {
    if {![string match ICG* [get_property $cell ref_name]]} {
        error "[get_full_name $cell] is not a clock gate cell"
    }
}
if {![llength $clock_gates]} {
    error "no clock gate found in the RTL"
}
set_dont_touch $clock_gates

synthesize -stages $out_dir/stages
write_netlist $out_dir/rqc.v

# Reports
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/paths.txt

set cells 0
set cell_area 0.0
set macros 0
set macro_area 0.0
array set by_vt {R 0 L 0 SL 0}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
        incr cells
        incr by_vt($vt)
        set cell_area [expr {$cell_area + [get_property $cell area]}]
    } else {
        incr macros
        set macro_area [expr {$macro_area + [get_property $cell area]}]
    }
}
set flops 0
foreach cell [all_registers -cells -edge_triggered] {
    if {[string match DFF* [get_property $cell ref_name]]} { incr flops }
}

set summary [open $out_dir/summary.txt w]
foreach channel [list stdout $summary] {
    puts $channel [format "WAYS          %d" $ways]
    puts $channel [format "cells         %d" $cells]
    puts $channel [format "macros        %d" $macros]
    puts $channel [format "flops         %d" $flops]
    puts $channel [format "cell_area_um2 %.1f" $cell_area]
    puts $channel [format "macro_area_um2 %.1f" $macro_area]
    foreach vt {R L SL} name {RVT LVT SLVT} {
        puts $channel [format "%-13s %d (%.1f%%)" $name $by_vt($vt) [expr {100.0 * $by_vt($vt) / max($cells, 1)}]]
    }
}
close $summary
