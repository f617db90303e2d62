# Scan insertion by odb: flop swap after the floorplan, stitching after global placement

# Twin of a plain flop, or "" for a cell that is no flop
proc scan_twin {master} {
    if {[regexp {^DFF([HL])QNx(\d)(_ASAP7_75t_\w+)$} $master -> edge drive suffix]} {
        return SDF${edge}x${drive}$suffix
    }
    return ""
}

proc is_register {master} {
    return [regexp {^(DFF|SDF|DHL|DLL)} $master]
}

# SDFH has SE and SI beside the pins of DFFHQN, so the instance is made anew under the
# same name rather than swapped in place.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set count 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set twin [scan_twin $master]
        if {$twin eq ""} {
            if {[is_register $master] && ![string match SDF* $master]} {
                error "[$inst getName] ($master) has no scan twin"
            }
            continue
        }
        set name [$inst getName]
        set scan [odb::dbInst_create $block [$db findMaster $twin] "${name}__scan"]
        foreach pin {D CLK QN} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        set keep [$inst isDoNotTouch]
        odb::dbInst_destroy $inst
        $scan rename $name
        $scan setDoNotTouch $keep
        incr count
    }
    puts "scan: $count flops swapped to their scan twins"
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Clock port behind a register clock pin, traced through buffers, inverters and clock gates
proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

proc signal_loads {inst} {
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
            incr count
        }
    }
    return $count
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inside_macro {x y margin} {
    foreach inst [macro_instances] {
        set box [$inst getBBox]
        if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin
            && $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
            return 1
        }
    }
    return 0
}

# Nearest point west, east or south of a macro that lies outside every macro and its halo
proc clear_of_macros {x y margin} {
    if {![inside_macro $x $y $margin]} {
        return [list $x $y]
    }
    set best {}
    foreach inst [macro_instances] {
        set box [$inst getBBox]
        foreach candidate [list [list [expr {[$box xMin] - $margin}] $y] \
            [list [expr {[$box xMax] + $margin}] $y] [list $x [expr {[$box yMin] - $margin}]]] {
            if {[inside_macro {*}$candidate [expr {$margin - 1}]]} continue
            set distance [expr {hypot([lindex $candidate 0] - $x, [lindex $candidate 1] - $y)}]
            if {![llength $best] || $distance < [lindex $best 0]} {
                set best [list $distance {*}$candidate]
            }
        }
    }
    return [lrange $best 1 2]
}

# A new buffer goes to the centre of its loads, or beside the macro that covers that centre
proc place_new_cell {master name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    lassign [clear_of_macros $x $y [expr {round(6.0 * [$block getDefUnits])}]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Order registers along horizontal bands, west to east and back, so that a run of the order
# stays in one region. A synchronizer's second stage follows its first, so that no chain
# ends on a first stage and the first stage's scan load sits right beside it.
proc serpentine_order {insts band} {
    set keyed {}
    set second_stages {}
    foreach inst $insts {
        set name [$inst getName]
        if {[regexp {^(.*)stage2_q(.*)$} $name -> head tail]} {
            dict set second_stages ${head}stage1_q$tail $inst
            continue
        }
        lassign [centre_of $inst] x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    set order {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        set inst [lindex $entry 2]
        lappend order $inst
        set name [$inst getName]
        if {[dict exists $second_stages $name]} {
            lappend order [dict get $second_stages $name]
            dict unset second_stages $name
        }
    }
    if {[dict size $second_stages]} {
        error "synchronizer stages without their first stage: [lmap inst [dict values $second_stages] {$inst getName}]"
    }
    return $order
}

proc is_first_stage {inst} {
    return [string match *stage1_q* [$inst getName]]
}

# Cut an order into balanced chains, never after a first stage
proc cut_chains {order count} {
    set chains {}
    set start 0
    set total [llength $order]
    for {set chain 0} {$chain < $count} {incr chain} {
        set left [expr {$total - $start}]
        set size [expr {int(ceil(double($left) / ($count - $chain)))}]
        set end [expr {$start + $size - 1}]
        while {$end < $total - 1 && [is_first_stage [lindex $order $end]]} {
            incr end
        }
        lappend chains [lrange $order $start $end]
        set start [expr {$end + 1}]
    }
    return $chains
}

# Scan enable tree: a buffer for each 32 flops of a chain, one for each chain above them
proc buffer_scan_enable {chain index} {
    set block [ord::get_db_block]
    set port [port_net scan_en]
    set chain_net [odb::dbNet_create $block scan_en_chain$index]
    set leaves {}
    set group 0
    for {set first 0} {$first < [llength $chain]} {incr first 32} {
        set members [lrange $chain $first [expr {$first + 31}]]
        set net [odb::dbNet_create $block scan_en_chain${index}_$group]
        set sum_x 0
        set sum_y 0
        foreach inst $members {
            set iterm [$inst findITerm SE]
            if {[$iterm getNet] ne "NULL"} {
                $iterm disconnect
            }
            $iterm connect $net
            lassign [centre_of $inst] x y
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $members]
        set buffer [place_new_cell BUFx2_ASAP7_75t_R scan_en_buffer${index}_$group \
            [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        [$buffer findITerm A] connect $chain_net
        [$buffer findITerm Y] connect $net
        lappend leaves [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        incr group
    }
    set x [expr {[tcl::mathop::+ {*}[lmap leaf $leaves {lindex $leaf 0}]] / [llength $leaves]}]
    set y [expr {[tcl::mathop::+ {*}[lmap leaf $leaves {lindex $leaf 1}]] / [llength $leaves]}]
    set root [place_new_cell BUFx4_ASAP7_75t_R scan_en_buffer$index $x $y]
    [$root findITerm A] connect $port
    [$root findITerm Y] connect $chain_net
}

proc stitch_scan_chains {report} {
    global scan_chains_clk
    set block [ord::get_db_block]
    set domains [dict create clk {} apb_clk {}]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![is_register $master]} continue
        if {![string match SDF* $master]} {
            error "[$inst getName] ($master) is not a scan flop"
        }
        set port [clock_port [$inst findITerm CLK]]
        if {![dict exists $domains $port]} {
            error "[$inst getName] is clocked from '$port', not from clk or apb_clk"
        }
        dict lappend domains $port $inst
    }

    set band [expr {10 * [$block getDefUnits]}]
    set chains [cut_chains [serpentine_order [dict get $domains clk] $band] $scan_chains_clk]
    lappend chains [serpentine_order [dict get $domains apb_clk] $band]

    set file [open $report w]
    set index 0
    foreach chain $chains {
        # scan_out was tied low in the netlist
        set out_net [port_net scan_out\[$index\]]
        set tie [driver_of $out_net]
        if {$tie ne ""} {
            set tie_inst [$tie getInst]
            $tie disconnect
            if {[string match TIE* [[$tie_inst getMaster] getName]] && ![signal_loads $tie_inst]} {
                odb::dbInst_destroy $tie_inst
            }
        }

        set previous [port_net scan_in\[$index\]]
        foreach inst $chain {
            set si [$inst findITerm SI]
            if {[$si getNet] ne "NULL"} {
                $si disconnect
            }
            $si connect $previous
            set previous [output_net $inst QN]
        }
        lassign [centre_of [lindex $chain end]] x y
        set buffer [place_new_cell BUFx2_ASAP7_75t_R scan_out_buffer$index $x $y]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $out_net

        buffer_scan_enable $chain $index
        puts $file "chain $index length [llength $chain] first [[lindex $chain 0] getName] last [[lindex $chain end] getName]"
        incr index
    }
    close $file
    puts "scan: [llength $chains] chains, lengths [lmap chain $chains {llength $chain}]"
}
