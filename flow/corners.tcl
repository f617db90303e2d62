# Design setup for the stages after placement: both modes at the slow and the fast corner

set design rqc
set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

set_thread_count $::env(PNR_THREADS)
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef

# SS times setup and FF times hold; TT serves the typical timing view. The SRAM has a typical view only, which serves both
# corners and which the SDC derates. The stage that writes timing views loads one corner
# and one mode a session.
if {![info exists corners]} {
    set corners {slow fast}
}
if {![info exists modes]} {
    set modes {func shift}
}
set corner_process [dict create slow SS typical TT fast FF]

proc corner_libraries {corner} {
    global platform corner_process
    set process [dict get $corner_process $corner]
    set libraries {}
    foreach vt {RVT LVT SLVT} {
        lappend libraries \
            $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
            $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
            $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz \
            $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
            $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
    return $libraries
}

source $platform/liberty_suppressions.tcl
foreach corner $corners {
    foreach library [corner_libraries $corner] {
        read_liberty $library
    }
}
set sram_library $platform/lib/NLDM/fakeram7_64x256.lib
read_liberty $sram_library

read_db $stage_input

# One scene for each mode and corner, named like func_slow
foreach mode $modes {
    set_mode $mode
}
set scenes {}
foreach mode $modes {
    foreach corner $corners {
        define_scene ${mode}_$corner -mode $mode -liberty [concat [corner_libraries $corner] $sram_library]
        lappend scenes ${mode}_$corner
    }
}

# The tree exists from the clock tree stage on, so port budgets count from its mean arrival
if {![info exists clock_tree_built]} {
    set clock_tree_built 1
}
set constraints_dir [file dirname $::env(SDC_FILE)]
proc read_mode_constraints {} {
    global modes constraints_dir
    foreach mode $modes {
        set_mode $mode
        read_sdc_strict $constraints_dir/$mode.sdc
    }
    set_mode [lindex $modes 0]
}
read_mode_constraints

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_routing_layers -signal $signal_layers -clock $clock_layers

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}

# Worst slack and total negative slack of one scene, setup (max) or hold (min), in ps
proc scene_slack {scene side} {
    set found [sta::find_scene $scene]
    return [list [sta::time_sta_ui [sta::worst_slack_scene $found $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $found $side]]]
}

# Markers in a report of the router or its checker, one for each violation
proc marker_count {path} {
    if {![file exists $path]} {
        error "no report $path to count markers in"
    }
    set count 0
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr count
        }
    }
    close $channel
    return $count
}

# Repeaters between the scan_en port and the scan enable pins
proc scan_enable_tree {} {
    set found [dict create]
    set queue [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [dict exists $found [$inst getName]]} continue
            if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
            dict set found [$inst getName] $inst
            lappend queue [[$inst findITerm Y] getNet]
        }
    }
    return [dict values $found]
}

# Design rules. scan_en is held constant in both modes, so the timer gives its buffer tree no
# slews and repair is free to shrink it, while sign-off holds it to the slew limit all the
# same (INVx1 cells at 0.37 ns against 0.32). The rules are therefore repaired with the case
# analysis lifted, and the tree is kept from the repairs that follow.
proc repair_design_rules {args} {
    global modes
    foreach inst [scan_enable_tree] {
        $inst setDoNotTouch 0
    }
    foreach mode $modes {
        set_mode $mode
        unset_case_analysis [get_ports scan_en]
    }
    set_mode [lindex $modes 0]
    repair_design {*}$args
    read_mode_constraints
    foreach inst [scan_enable_tree] {
        $inst setDoNotTouch 1
    }
}
