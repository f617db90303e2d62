# Clock tree: root trunk, register tree, SRAM clocks ahead of their registers, repair at both corners

set stage_input $::env(RESULTS_DIR)/3_place.odb
set clock_tree_built 0
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] .. scripts clock_report.tcl]

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc to_dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDefUnits])}]
}

proc new_clock_buffer {master name x y input output} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $inst
}

# SRAM clock pins leave the net while the tree is built, so that it balances the registers
# alone. They join the tree again below, at a chosen arrival.
foreach inst [macro_instances] {
    [$inst findITerm clk] disconnect
}

# West edge of the SRAM columns, which stand in the middle of the core
set column_west inf
foreach inst [macro_instances] {
    set column_west [expr {min($column_west, [[$inst getBBox] xMin] / double($dbu))}]
}
set core [$block getCoreArea]
set core_top [expr {[$core yMax] / double($dbu)}]

# Root trunk. The clock enters on the north edge beside the state column and is buffered
# there. The columns fill the middle of the core, so the root of the tree stands at the
# nearest place to the centre that they leave: beside the state column at mid height. From
# there the tree crosses the columns on M5 to M7. A root under the columns in the memory
# strip made the tree 55 ps longer and its skew twice as large.
set clock_port [$block findBTerm clk]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set trunk_x [expr {min(([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu, $column_west - $sram_pin_halo - 1.0)}]
set north_y [expr {$core_top - 1.0}]
set root_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

set port_net [$clock_port getNet]
set root_net [odb::dbNet_create $block clk_root]
foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $root_net
}
set trunk_net [odb::dbNet_create $block clk_trunk]
set trunk [list \
    [new_clock_buffer BUFx16f_ASAP7_75t_SL clk_trunk_buffer $trunk_x $north_y $port_net $trunk_net] \
    [new_clock_buffer BUFx16f_ASAP7_75t_SL clk_root_buffer $trunk_x $root_y $trunk_net $root_net]]
foreach inst $trunk {
    $inst setDoNotTouch 1
}
foreach net [list $port_net $trunk_net $root_net] {
    $net setSigType CLOCK
}
# Clock gates whose registers spread over the core get one copy for each cluster of their
# registers, placed at its centre. A gate that drives registers along a whole macro column
# otherwise gets a deep branch of small buffers and long wires, which the tree builder
# balances on estimated wires but which routing makes up to 45 ps slower (run 09: the fill
# state gate, 292 registers over 123 x 194 um). Copies share the enable and test enable.
set gate_cluster_span 80.0

proc sink_clusters {sinks} {
    set xs {}
    set ys {}
    foreach sink $sinks {
        lassign [[$sink getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set dbu [[ord::get_db_block] getDefUnits]
    set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
    set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {max($width, $height) <= $::gate_cluster_span || [llength $sinks] < 8} {
        return [list $sinks]
    }

    # Halves at the median of the longer side
    set axis [expr {$width >= $height ? 0 : 1}]
    set keyed [lmap sink $sinks {
        list [lindex [[$sink getInst] getLocation] $axis] $sink
    }]
    set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [sink_clusters [lrange $sorted 0 [expr {$half - 1}]]] \
        [sink_clusters [lrange $sorted $half end]]]
}

set gate_copies 0
foreach gate [$block getInsts] {
    set master [$gate getMaster]
    if {![string match ICG* [$master getName]]} continue
    set gated [[$gate findITerm GCLK] getNet]
    set sinks [lmap iterm [$gated getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
    }]
    set clusters [sink_clusters $sinks]
    if {[llength $clusters] < 2} continue
    set index 0
    foreach cluster [lrange $clusters 1 end] {
        incr index
        set x 0
        set y 0
        foreach sink $cluster {
            lassign [[$sink getInst] getLocation] sink_x sink_y
            incr x $sink_x
            incr y $sink_y
        }
        set copy [odb::dbInst_create $block $master "[$gate getName]_copy$index"]
        $copy setLocation [expr {$x / [llength $cluster]}] [expr {$y / [llength $cluster]}]
        $copy setPlacementStatus PLACED
        foreach pin {CLK ENA SE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$gated getName]_copy$index"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach sink $cluster {
            $sink disconnect
            $sink connect $net
        }
        incr gate_copies
    }

    # The gate itself moves to the centre of the first cluster
    set x 0
    set y 0
    foreach sink [lindex $clusters 0] {
        lassign [[$sink getInst] getLocation] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
    }
    $gate setLocation [expr {$x / [llength [lindex $clusters 0]]}] [expr {$y / [llength [lindex $clusters 0]]}]
    puts [format "%s: %d registers in %d clusters" [$gate getName] [llength $sinks] [llength $clusters]]
}
puts "clock gate copies: $gate_copies"

global_connect
detailed_placement

# Register tree. The limit keeps the tree from trading skew for slack, which would move the
# port registers away from the mean arrival that the port budgets count from.
estimate_parasitics -placement
clock_tree_synthesis -max_skew 20
estimate_parasitics -placement

# Scan chains in clock order. Placement stitched each chain along bands of the core, so
# neighbours on a chain often hang on different gated branches, and each such shift path
# needs hold cells at the fast corner. Within a chain the flops are now grouped by the leaf
# net of their clock, the groups in the order of their first flop, so that most shift paths
# share their whole clock path but the last wire. Chains keep their flops and lengths, and
# a synchronizer's second stage stays right behind its first.
# The flop whose SI a net reaches, directly or through the buffers and inverter pairs that
# placement's repair put in
proc scan_successor {net} {
    set queue [list $net]
    for {set depth 0} {$depth < 8 && [llength $queue]} {incr depth} {
        set next {}
        foreach current $queue {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    return $inst
                }
                if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set queue $next
    }
    return ""
}

# Repeaters left driving nothing once the chain no longer passes them
proc remove_idle_buffers {net} {
    while {$net ne "NULL" && ![llength [lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
    }]] && ![llength [$net getBTerms]]} {
        set driver [driver_iterm $net]
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} break
        set buffer [$driver getInst]
        set net [[$buffer findITerm A] getNet]
        odb::dbNet_destroy [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
    }
}

# Loads on a net besides one pin: other input pins and ports
proc other_loads {net pin} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && $iterm ne $pin} {
            incr count
        }
    }
    if {[string match *dbBTerm* $pin]} {
        incr count -1
    }
    return $count
}

# The pin that joins the chain's last flop to scan_out, and that flop. Placement's repair
# may have taken out the scan_out buffer and shared the repeaters before the port with
# logic, so the pin is the farthest one from the port whose path to it serves scan_out
# alone: moving a shared repeater would move logic with it.
proc scan_out_tap {index} {
    set tap [[ord::get_db_block] findBTerm "scan_out\[$index\]"]
    set net [$tap getNet]
    set exclusive 1
    for {set depth 0} {$depth < 8} {incr depth} {
        if {[other_loads $net $tap] > 0} {
            set exclusive 0
        }
        set driver [driver_iterm $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
            return [list $tap $inst]
        }
        if {![regexp {^(BUF|INV)} $master]} break
        set input [$inst findITerm A]
        if {$exclusive} {
            set tap $input
        }
        set net [$input getNet]
    }
    error "scan chain $index: no flop found behind scan_out\[$index\]"
}

proc reorder_chain {index} {
    set block [ord::get_db_block]
    set first [scan_successor [[$block findBTerm "scan_in\[$index\]"] getNet]]
    if {$first eq ""} {
        error "scan chain $index: no flop behind scan_in\[$index\]"
    }
    set flops {}
    for {set flop $first} {$flop ne ""} {set flop [scan_successor [[$flop findITerm QN] getNet]]} {
        lappend flops $flop
    }
    lassign [scan_out_tap $index] tap last
    if {$last ne [lindex $flops end]} {
        error "scan chain $index: the chain from scan_in ends on [[lindex $flops end] getName], not [$last getName]"
    }

    # Groups by clock leaf net; a second stage goes with the first stage in front of it
    set groups [dict create]
    set previous ""
    foreach flop $flops {
        set name [$flop getName]
        if {$previous eq "" || ![string match *stage2_q* $name]
            || [string map {stage2_q stage1_q} $name] ne [$previous getName]} {
            set key [[[$flop findITerm CLK] getNet] getName]
        }
        dict lappend groups $key $flop
        set previous $flop
    }
    set order [concat {*}[dict values $groups]]
    if {[string match *stage1_q* [[lindex $order end] getName]]} {
        error "scan chain $index would end on the synchronizer stage [[lindex $order end] getName]"
    }

    # The first flop keeps the net that feeds it now; each later one takes the QN of the
    # flop before it, and scan_out that of the last
    set net [[$first findITerm SI] getNet]
    set old_nets {}
    foreach flop $order {
        set si [$flop findITerm SI]
        lappend old_nets [$si getNet]
        $si disconnect
        $si connect $net
        set net [[$flop findITerm QN] getNet]
    }
    lappend old_nets [$tap getNet]
    $tap disconnect
    $tap connect $net
    foreach old [lsort -unique $old_nets] {
        remove_idle_buffers $old
    }
    return [list [llength $flops] [dict size $groups]]
}

set file [open $reports/4_cts_scan_chains.rpt w]
for {set index 0} {$index <= $scan_chains_clk} {incr index} {
    lassign [reorder_chain $index] length groups
    puts $file "chain $index length $length clock_groups $groups"
}
close $file
estimate_parasitics -placement

# SRAM clocks. Each macro gets a buffer beside its clock pin, fed from the net of the
# ungated tree whose arrival clocks the macro sram_lead ahead of the registers that drive
# it, at the fast corner where hold is judged. That covers the 50 ps hold of its inputs.
set sram_lead 40.0
set sram_scene func_fast
set sram_buffers {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}

# Nets of the tree that carry the clock upright and ungated, with their arrival and place
proc tree_taps {root scene} {
    set taps {}
    set queue [list [list $root 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inverted
        set driver [driver_iterm $net]
        if {!$inverted && $driver ne ""} {
            set arrival [clock_arrival [sta::db_to_sta_pin $driver] $scene]
            lassign [[$driver getInst] getLocation] x y
            if {$arrival ne ""} {
                lappend taps [list $net $arrival $x $y]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[regexp {^(BUF|CKINV|INV)} $master -> kind]} {
                set output [[$iterm getInst] findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] [expr {$kind eq "BUF" ? $inverted : !$inverted}]]
                }
            }
        }
    }
    return $taps
}

# The taps whose arrival plus the delay to the macro comes nearest the target; a far tap
# costs its wire
proc nearest_taps {taps target delay x y count} {
    set ranked {}
    foreach tap $taps {
        lassign $tap net arrival tap_x tap_y
        set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double([[ord::get_db_block] getDefUnits])}]
        lappend ranked [list [expr {abs($arrival + $delay - $target) + 0.1 * $distance}] $net]
    }
    return [lmap entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {lindex $entry 1}]
}

set taps [tree_taps $root_net $sram_scene]
foreach inst [macro_instances] {
    set name [$inst getName]
    set times {}
    foreach driver [fanin_registers $inst] {
        lappend times [clock_arrival [sta::db_to_sta_pin [[$block findInst $driver] findITerm CLK]] $sram_scene]
    }
    set target [expr {[mean_of $times] - $sram_lead}]

    # Beside the clock pin, which is at the top of the pin edge, outside the pin halo
    set box [$inst getBBox]
    set y [expr {[$box yMax] / double($dbu) - 1.0}]
    if {[$inst getOrient] eq "MY"} {
        set x [expr {[$box xMax] / double($dbu) + $sram_pin_halo + 0.5}]
    } else {
        set x [expr {[$box xMin] / double($dbu) - $sram_pin_halo - 1.5}]
    }
    regsub -all {[^A-Za-z0-9]+} [string map {.u_ram {}} $name] _ label
    set net [odb::dbNet_create $block ${label}_clk]
    $net setSigType CLOCK
    [$inst findITerm clk] connect $net
    set candidates [nearest_taps $taps $target 20.0 [to_dbu $x] [to_dbu $y] 3]
    set buffer [new_clock_buffer [lindex $sram_buffers 0] ${label}_clk_buffer $x $y [lindex $candidates 0] $net]

    # The taps nearest the target, each with every buffer size, are measured and the best
    # is kept. The second round ranks the taps again by the delay that the first measured.
    set best {}
    for {set round 0} {$round < 2} {incr round} {
        foreach tap $candidates {
            foreach master $sram_buffers {
                [$buffer findITerm A] disconnect
                [$buffer findITerm A] connect $tap
                $buffer swapMaster [[ord::get_db] findMaster $master]
                estimate_parasitics -placement
                set arrival [clock_arrival [sta::db_to_sta_pin [$inst findITerm clk]] $sram_scene]
                if {![llength $best] || abs($arrival - $target) < abs([lindex $best 0] - $target)} {
                    set tap_arrival [clock_arrival [sta::db_to_sta_pin [driver_iterm $tap]] $sram_scene]
                    set best [list $arrival $tap $master [expr {$arrival - $tap_arrival}]]
                }
            }
        }
        set candidates [nearest_taps $taps $target [lindex $best 3] [to_dbu $x] [to_dbu $y] 3]
    }
    lassign $best arrival tap master
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $tap
    $buffer swapMaster [[ord::get_db] findMaster $master]
    $buffer setDoNotTouch 1
    puts [format "%s: clock %.1f ps, %d registers at %.1f ps, lead %.1f ps (%s), tap %s, %s" \
        $name $arrival [llength $times] [mean_of $times] [expr {[mean_of $times] - $arrival}] \
        $sram_scene [$tap getName] $master]
}
global_connect
detailed_placement

# Constraints again, now that port budgets can count from the tree's mean arrival
set clock_tree_built 1
read_mode_constraints
estimate_parasitics -placement
foreach scene $scenes {
    puts "$scene before repair: setup [scene_slack $scene max] hold [scene_slack $scene min]"
}

# Repair: design rules, setup at the slow corner, then hold at the fast corner. Every input
# port needs hold cells, since its minimum delay of zero counts from the mean arrival and the
# clock derates open about 20 ps between that and its register. The delay cells, which the
# placement bars, cover that with half the cells that buffers take.
repair_design_rules
repair_timing -setup
set cells_before [llength [$block getInsts]]
unset_dont_use {HB*xp67_ASAP7_75t_R}
repair_timing -hold -hold_margin 5
set_dont_use {HB*xp67_ASAP7_75t_R}
set hold_cells [expr {[llength [$block getInsts]] - $cells_before}]
detailed_placement
global_connect
check_placement

check_macros
check_supplies

# Reports
estimate_parasitics -placement
write_clock_report $reports/4_cts_clock.rpt $hold_cells
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 1 > $reports/4_cts_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 1 > $reports/4_cts_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_drv.rpt

set file [open $reports/4_cts.rpt w]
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
set std_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set std_area [expr {$std_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    incr cells
}
foreach line [list \
    [format "clock_gate_copies %d" $gate_copies] \
    [format "hold_cells %d" $hold_cells] \
    [format "cells %d" $cells] \
    [format "standard_cell_area_um2 %.1f" $std_area]] {
    puts $line
    puts $file $line
}
close $file

write_db $results/4_cts.odb
