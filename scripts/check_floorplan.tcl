# Floorplan and scan check of the placed block, run by OpenROAD on its DEF files

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/settings.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(PLACED_DEF)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set faults {}

proc fault {text} {
    global faults
    lappend faults $text
    puts "FAULT: $text"
}

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

proc area_of {master} {
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# Utilization at the floorplan: its cells, the spares added at placement, and the macros
set floorplan_area 0.0
set macro_area 0.0
set file [open $::env(FLOORPLAN_DEF)]
set in_components 0
while {[gets $file line] >= 0} {
    if {[regexp {^COMPONENTS } $line]} {
        set in_components 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
        break
    } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master_name]} {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "floorplan DEF: unknown master $master_name"
        }
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + [area_of $master]}]
        } else {
            set floorplan_area [expr {$floorplan_area + [area_of $master]}]
        }
    }
}
close $file
if {!$in_components} {
    error "floorplan DEF has no COMPONENTS section"
}
set spare_area 0.0
foreach inst [$block getInsts] {
    if {[string match spare* [$inst getName]]} {
        set spare_area [expr {$spare_area + [area_of [$inst getMaster]]}]
    }
}
if {$spare_area == 0.0} {
    fault "no spare cells in the placed design"
}
set utilization [expr {100.0 * ($floorplan_area + $spare_area + $macro_area) / $core_area}]
puts [format "utilization at the floorplan: %.2f%% (cells %.0f, spares %.0f, macros %.0f um2, core %.0f um2)" \
    $utilization $floorplan_area $spare_area $macro_area $core_area]
set low [expr {100 * $target_utilization - 1}]
set high [expr {100 * $target_utilization + 1}]
if {$utilization < $low || $utilization > $high} {
    fault [format "utilization %.2f%% is outside %.0f to %.0f%%" $utilization $low $high]
}

# SRAM columns: state west in R0, stack east in MY, backs meeting at the core centre,
# bank b in row b from the north edge
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
        lappend macros $inst
    }
}
if {[llength $macros] != 8} {
    fault "[llength $macros] SRAM macros, expected 8"
}
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set site [expr {round(0.054 * $dbu)}]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {![regexp {bank\D*(\d+)} $name -> bank]} {
        fault "$name: no bank number"
        continue
    }
    set top [expr {[$core yMax] - $bank * ([[$inst getMaster] getHeight] + round($sram_gap_y * $dbu))}]
    if {[$box yMax] != $top} {
        fault "$name: top edge at [um [$box yMax]] um, expected [um $top] um for row $bank"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fault "$name is not fixed"
    }
    if {[string match *state* $name]} {
        if {$orient ne "R0"} {
            fault "$name: orientation $orient, expected R0"
        }
        if {abs([$box xMax] - $centre) > 2 * $site} {
            fault "$name is not in the west column"
        }
        set state_edge($bank) [$box xMax]
    } elseif {[string match *stack* $name]} {
        if {$orient ne "MY"} {
            fault "$name: orientation $orient, expected MY"
        }
        if {abs([$box xMin] - $centre) > 2 * $site} {
            fault "$name is not in the east column"
        }
        set stack_edge($bank) [$box xMin]
    } else {
        fault "$name is neither a state nor a stack macro"
    }
}

foreach bank [array names state_edge] {
    if {![info exists stack_edge($bank)]} continue
    set gap [expr {$stack_edge($bank) - $state_edge($bank)}]
    if {$gap < round($sram_gap_x * $dbu) || $gap >= round($sram_gap_x * $dbu) + $site} {
        fault "bank $bank: the columns are [um $gap] um apart, not back to back"
    }
}

# Keep-outs: no cell within the halos, and M1 to M3 blocked over the pin halos
set pin_halo [expr {round($sram_pin_halo * $dbu)}]
set bottom_halo [expr {round($sram_halo_y * $dbu)}]
set halos {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend halos [list [expr {[$box xMin] - $pin_halo}] [expr {[$box yMin] - $bottom_halo}] \
        [expr {[$box xMax] + $pin_halo}] [$box yMax]]
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach halo $halos {
        lassign $halo x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            incr intruders
            if {$intruders <= 5} {
                fault "[$inst getName] lies in a macro halo"
            }
            break
        }
    }
}
foreach layer {M1 M2 M3} {
    set covered 0
    foreach obstruction [$block getObstructions] {
        if {[[[$obstruction getBBox] getTechLayer] getName] eq $layer} {
            incr covered
        }
    }
    if {$covered < 2} {
        fault "$layer has $covered routing keep-outs, expected one on each pin halo"
    }
}

# Ports on the edge of their interface
proc port_edge {name} {
    switch -glob $name {
        sh_* { return west }
        ix_* { return east }
        mem_* { return south }
        apb_* - clk - rst_n - scan_* { return north }
    }
    return ""
}
set signal_top [lindex [split $signal_layers -] 1]
set top_level [[[$db getTech] findLayer $signal_top] getRoutingLevel]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set edge [port_edge $name]
    if {$edge eq ""} {
        fault "port $name belongs to no interface"
        continue
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        fault "port $name has no pin"
        continue
    }
    foreach bpin $pins {
        foreach box [$bpin getBoxes] {
            set on_edge [switch $edge {
                west { expr {[$box xMin] == [$die xMin]} }
                east { expr {[$box xMax] == [$die xMax]} }
                south { expr {[$box yMin] == [$die yMin]} }
                north { expr {[$box yMax] == [$die yMax]} }
            }]
            if {!$on_edge} {
                fault "port $name is not on the $edge edge"
            }
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                fault "port $name is on [[$box getTechLayer] getName], above $signal_top"
            }
        }
    }
}

# Routing layers: signals up to M7, the supply mesh on M8 and M9 with its pins on M9
if {$signal_top ne "M7"} {
    fault "signal routing stops at $signal_top, expected M7"
}
foreach net {VDD VSS} {
    set layers {}
    set found [$block findNet $net]
    if {$found eq "NULL"} {
        fault "no supply net $net"
        continue
    }
    foreach swire [$found getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            dict set layers [[$wire getTechLayer] getName] 1
        }
    }
    foreach layer $mesh_layers {
        if {![dict exists $layers $layer]} {
            fault "$net has no straps on $layer"
        }
    }
    foreach bterm [$found getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
                    fault "$net pin on [[$box getTechLayer] getName], expected $supply_pin_layer"
                }
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    foreach swire [$net getSWires] {
        fault "signal net [$net getName] has special wiring"
        break
    }
}

# Scan chains, traced from each scan_in through buffers to scan_out
proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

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
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set iterm [$inst findITerm CLK]
        } elseif {[is_repeater $inst]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

# Scan inputs and the scan_out port reached from a net through repeaters
proc scan_loads {net} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {[dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[is_repeater $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

set on_chain {}
set lengths {}
set chain_count [expr {$scan_chains_clk + 1}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set domain [expr {$chain < $scan_chains_clk ? "clk" : "apb_clk"}]
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fault "scan_in\[$chain\] is not connected"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set last ""
    while 1 {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            fault "chain $chain: [llength $loads] scan loads after [expr {$last eq {} ? {scan_in} : [$last getName]}]"
            break
        }
        lassign [lindex $loads 0] kind object
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} {
                fault "chain $chain ends on $object"
            }
            break
        }
        set name [$object getName]
        if {[dict exists $on_chain $name]} {
            fault "$name is on chain $chain and on chain [dict get $on_chain $name]"
            break
        }
        dict set on_chain $name $chain
        set port [clock_port [$object findITerm CLK]]
        if {$port ne $domain} {
            fault "$name on chain $chain is clocked from '$port', not $domain"
        }
        incr length
        set last $object
        set net [[$object findITerm QN] getNet]
        if {$net eq "NULL"} {
            fault "chain $chain stops at $name"
            break
        }
    }
    if {$last ne "" && [string match *stage1_q* [$last getName]]} {
        fault "chain $chain ends on the synchronizer stage [$last getName]"
    }
    lappend lengths $domain $length
}
set registers 0
set unchained 0
foreach inst [$block getInsts] {
    if {[regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]} {
        incr registers
        if {![dict exists $on_chain [$inst getName]]} {
            if {[incr unchained] <= 5} {
                fault "[$inst getName] is on no chain"
            }
        }
    }
}
set clk_lengths {}
foreach {domain length} $lengths {
    if {$domain eq "clk"} {
        lappend clk_lengths $length
    }
}
if {[llength $clk_lengths]} {
    set spread [expr {[tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths]}]
    if {$spread > $scan_chain_length_spread} {
        fault "clk chains differ in length by $spread, more than $scan_chain_length_spread"
    }
}
puts "scan: $registers registers, [dict size $on_chain] on chains, lengths [lmap {domain length} $lengths {set length}]"

if {[llength $faults]} {
    puts "floorplan check: [llength $faults] faults"
    exit 1
}
puts "floorplan check: passed"
