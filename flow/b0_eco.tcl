# Revision B0 as a metal-only change of the routed A0 database: step aging and the EVICT_HIT flag
# are built from spare gates, and only the nets whose pins change are routed again

set stage_input $::env(B0_START)
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] b0_patch.tcl]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set rules $platform/rcx_patterns.rules

proc fail {message} {
    error "b0 eco: $message"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# A register by its RTL name; the database escapes the brackets of bit selects, and a hook's
# tie cell is named after its flop
proc find_register {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isSequential] && [string match $pattern [string map {\\ ""} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        fail "register $pattern matches [llength $found] instances"
    }
    return [lindex $found 0]
}

# Signal roots
#
# A register's output is its QN pin, the complement. A signal without a register of its own is
# named by a net and its polarity, and a driver other than the one that net had in A0 is
# reported.
proc root_of {signal} {
    global register_roots combinational_roots
    set block [ord::get_db_block]
    if {[dict exists $register_roots $signal]} {
        set inst [find_register [dict get $register_roots $signal]]
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            fail "[$inst getName] has no QN net"
        }
        return [list $net 0]
    }
    if {![dict exists $combinational_roots $signal]} {
        fail "no root for $signal"
    }
    lassign [dict get $combinational_roots $signal] name polarity expected
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "net $name of $signal is missing"
    }
    # Synthesis names these nets, so they survive a new layout, but placement's repair can
    # rebuild the cone that drives one. The net keeps its function then, and the proofs of
    # the B0 layout against the B0 RTL stand behind that.
    set iterm [driver_of $net]
    if {$iterm eq ""} {
        fail "net $name of $signal has no driver"
    }
    set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$driver ne $expected} {
        puts "b0 eco: net $name of $signal is driven by $driver, where the A0 layout it was found on had $expected"
    }
    return [list $net $polarity]
}

# Every copy of a signal behind buffers, delay cells and inverters: net and polarity
proc signal_copies {signal} {
    set copies [list [root_of $signal]]
    set queue $copies
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net polarity
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB)} $master]} {
                set flip 0
            } elseif {[regexp {^INV} $master]} {
                set flip 1
            } else {
                continue
            }
            if {[string match spare* [$inst getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} continue
            set entry [list $output [expr {$polarity ^ $flip}]]
            if {[lsearch -exact $copies $entry] < 0} {
                lappend copies $entry
                lappend queue $entry
            }
        }
    }
    return $copies
}

# The copy of a signal in the polarity asked for whose driver lies nearest to a point
proc nearest_copy {signal polarity point} {
    set best ""
    set best_distance inf
    foreach entry [signal_copies $signal] {
        lassign $entry net copy_polarity
        if {$copy_polarity != $polarity} continue
        set iterm [driver_of $net]
        if {$iterm eq ""} continue
        set reach [distance [centre [$iterm getInst]] $point]
        if {$reach < $best_distance} {
            set best $net
            set best_distance $reach
        }
    }
    if {$best eq ""} {
        fail "no copy of $signal in polarity $polarity"
    }
    return $best
}

# Spare gates
#
# A spare gate is free while every input sits on its group's tie net and its output is open
proc spare_is_free {inst} {
    regexp {^spare(\d+)_} [$inst getName] -> group
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} { return 0 }
        } elseif {$net eq "NULL" || [$net getName] ne "spare${group}_low"} {
            return 0
        }
    }
    return 1
}

proc free_spares {kind point} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp "^spare\\d+_${kind}(_\\d+)?\$" [$inst getName]]} continue
        if {![spare_is_free $inst]} continue
        lappend found [list [distance [centre $inst] $point] $inst]
    }
    return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

proc anchor_point {anchor} {
    set block [ord::get_db_block]
    set points {}
    foreach name $anchor {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [find_register $name]
        }
        lappend points [centre $inst]
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    return [list $x $y]
}

# Nets whose pins change, to be routed again
set touched [dict create]
proc touch {net} {
    dict set ::touched [$net getName] $net
}

proc reconnect {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

# Every cell with its master, place and orientation, to show that the ECO moved nothing
proc cell_signature {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        lappend cells [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
    }
    return [join $cells]
}
set signature [cell_signature]

# Patch
global_route -start_incremental

set gate_net [dict create]
set gate_cell [dict create]
set report_lines {}
foreach {label kind inputs anchor} $patch_gates {
    set point [anchor_point $anchor]
    set candidates [free_spares $kind $point]
    if {![llength $candidates]} {
        fail "no free spare $kind for $label"
    }
    set inst [lindex $candidates 0]
    set pins {}
    foreach name [lsort [lmap iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        [$iterm getMTerm] getName
    }]] {
        lappend pins [$inst findITerm $name]
    }
    if {[llength $pins] != [llength $inputs]} {
        fail "$label needs [llength $inputs] inputs, [$inst getName] has [llength $pins]"
    }
    regexp {^spare(\d+)_} [$inst getName] -> group
    set tie [$block findNet spare${group}_low]
    $inst setDoNotTouch 0
    $tie setDoNotTouch 0

    set connections {}
    foreach iterm $pins input $inputs {
        if {$input eq "low"} {
            lappend connections "[[$iterm getMTerm] getName]=[$tie getName]"
            continue
        } elseif {[dict exists $gate_net $input]} {
            set net [dict get $gate_net $input]
        } else {
            lassign [split $input :] signal polarity
            set net [nearest_copy $signal $polarity [centre $inst]]
        }
        reconnect $iterm $net
        lappend connections "[[$iterm getMTerm] getName]=[$net getName]"
    }
    set output [odb::dbNet_create $block b0_$label]
    reconnect [$inst findITerm Y] $output

    $inst setDoNotTouch 1
    $tie setDoNotTouch 1
    dict set gate_net $label $output
    dict set gate_cell $label $inst
    lassign [centre $inst] x y
    lappend report_lines [format "gate %s %s at (%.2f, %.2f): %s -> %s" $label [$inst getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [join $connections " "] [$output getName]]
}

# The hook flops take their new D, and their tie cells stay, open
foreach {pattern label} $patch_hooks {
    set flop [find_register $pattern]
    set pin [$flop findITerm D]
    set tie [$pin getNet]
    set tie_driver [driver_of $tie]
    if {$tie_driver eq "" || ![string match TIELO* [[[$tie_driver getInst] getMaster] getName]]} {
        fail "[$flop getName] D is not tied low"
    }
    reconnect $pin [dict get $gate_net $label]
    lappend report_lines "hook [$flop getName] D = [[dict get $gate_net $label] getName] (was [$tie getName])"
}

foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $reports/b0_eco_congestion.rpt
detailed_route -output_drc $reports/b0_eco_route_drc.rpt -verbose 1

# Checks: cells, router markers, antennas, timing on extracted parasitics
set cells_kept [expr {[cell_signature] eq $signature}]
drt::check_drc -output_file $reports/b0_eco_drc.rpt
set markers [marker_count $reports/b0_eco_drc.rpt]
set antenna_nets [check_antennas -report_file $reports/b0_eco_antenna.rpt]

# Extraction drops the router's patches, so the database is written first
write_db $results/b0_eco.odb

extract_parasitics -ext_model_file $rules -for_timing
set file [open $reports/b0_eco.rpt w]
foreach line $report_lines {
    puts $line
    puts $file $line
}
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
foreach line [list \
    [format "eco_spare_gates %d" [dict size $gate_cell]] \
    [format "eco_cells_unchanged %d" $cells_kept] \
    [format "eco_nets_rerouted %d" [dict size $touched]] \
    [format "router_violations %d" $markers] \
    [format "antenna_nets %d" $antenna_nets]] {
    puts $line
    puts $file $line
}
close $file

# Paths into the hook flops, at the slow corner for setup and the fast one for hold
set hook_pins [lmap {pattern label} $patch_hooks {
    sta::find_pin "[[find_register $pattern] getName]/D"
}]
report_checks -path_delay max -to $hook_pins -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 > $reports/b0_eco_hook_setup.rpt
report_checks -path_delay min -to $hook_pins -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 > $reports/b0_eco_hook_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/b0_eco_drv.rpt

if {!$cells_kept} {
    fail "a cell was added, removed, moved, resized or turned"
}
if {$markers > 0 || $antenna_nets > 0} {
    fail "$markers router markers and $antenna_nets antenna nets after the ECO route"
}
foreach scene $scenes {
    lassign [scene_slack $scene max] wns
    lassign [scene_slack $scene min] hold_wns
    if {$wns < 0 || $hold_wns < 0} {
        fail [format "%s misses timing: setup %.1f ps, hold %.1f ps" $scene $wns $hold_wns]
    }
}
