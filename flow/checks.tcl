# Checks that stop the flow

# Read an SDC in which every get_* query must match something. OpenSTA only warns on an
# empty match, so the query commands are wrapped for the duration of the read.
proc read_sdc_strict {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
    set wrapped {}
    foreach name $queries {
        foreach space {:: ::sta::} {
            set command $space$name
            if {[info commands $command] eq ""} continue
            set saved ::strict_sdc::[string map {:: _} $space]$name
            namespace eval ::strict_sdc {}
            rename $command $saved
            proc $command {args} [format {
                set found [uplevel 1 [list %s {*}$args]]
                if {![llength $found] && "-quiet" ni $args} {
                    error "constraint matches nothing: %s $args"
                }
                return $found
            } $saved $name]
            lappend wrapped $command $saved
        }
    }
    set failed [catch {read_sdc $file} message options]
    foreach {command saved} $wrapped {
        rename $command {}
        rename $saved $command
    }
    if {$failed} {
        error "reading $file: $message"
    }
}

# A port or pin whose paths are all bounded by set_max_delay. The specification gives the
# resets and the scan ports no budget, so they have no port delay, and sign-off accepts that.
proc bounded_by_max_delay {name side} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        return 0
    }
    set ends [find_timing_paths -$side $pin -path_delay max]
    if {![llength $ends]} {
        return 0
    }
    foreach end $ends {
        if {![$end is_path_delay]} {
            return 0
        }
    }
    return 1
}

# check_setup must report nothing beyond ports and pins bounded by set_max_delay alone:
# no unconstrained endpoint, unclocked register, loop or stray clock
proc check_constraints {report} {
    with_output_to_variable text {check_setup -verbose}
    set file [open $report w]
    puts $file $text
    close $file
    set faults {}
    set side ""
    foreach line [split $text \n] {
        if {[string trim $line] eq ""} continue
        if {[string match Warning:* $line]} {
            switch -glob $line {
                "*missing set_input_delay*" { set side from }
                "*missing set_output_delay*" { set side to }
                "*unconstrained endpoint*" { set side to }
                default {
                    set side ""
                    lappend faults [string trim $line]
                }
            }
            continue
        }
        set name [string trim $line]
        if {$side eq "" || ![bounded_by_max_delay $name $side]} {
            lappend faults $name
        }
    }
    if {[llength $faults]} {
        error "check_setup is not clean ([llength $faults] items, see $report): [join [lrange $faults 0 9] {; }]"
    }
    puts "check_setup: clean but for ports and pins bounded by set_max_delay"
}

proc macro_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

# Every macro placed and fixed, inside the core, on the grid, and clear of the others
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set faults {}
    set macros [macro_instances]
    if {![llength $macros]} {
        error "no macro found in the design"
    }
    foreach inst $macros {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed ([$inst getPlacementStatus])"
            continue
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
    }
    for {set i 0} {$i < [llength $macros]} {incr i} {
        set first [[lindex $macros $i] getBBox]
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            set second [[lindex $macros $j] getBBox]
            if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax]
                && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
                lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "[llength $faults] macro faults: [join $faults {; }]"
    }
    puts "macros: [llength $macros] placed, fixed and apart"
}

# Every supply pin of every instance on its own net, and each net in one piece
proc check_supplies {} {
    set block [ord::get_db_block]
    set faults {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            } elseif {[$net getSigType] ne $type} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "[llength $faults] supply pins are not connected to their supply: [join [lrange $faults 0 9] {; }]"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
    puts "supplies: every supply pin connected, grid whole"
}

# Data input ports whose net reaches a cell other than a buffer or an inverter, as a list of
# port, net and the pins of those cells; clock ports are left to the clock tree. buffer_ports
# puts a buffer behind every data input at placement, and setup repair may take it out again
# as it shortens a port path, which sign-off's electrical check fails (ix_ctx_ready of C0,
# run 23).
proc unbuffered_input_loads {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"
            || [$bterm getName] in $clock_ports} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set cell [lindex [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]] 0]
            if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
                continue
            }
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        if {[llength $pins]} {
            lappend found [$bterm getName] [$net getName] $pins
        }
    }
    return $found
}

# A buffer between each such port and those loads. Where every data input is buffered, as in
# A0, B0 and the speed grade, nothing changes. The caller places and routes the new cells.
proc mend_port_buffers {} {
    set mended 0
    foreach {port net pins} [unbuffered_input_loads] {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net $net -load_pins [get_pins $pins]
        puts "port buffer: $port put back in front of [join $pins {, }]"
        incr mended
    }
    return $mended
}

# Every input port reaches buffers and inverters alone
proc check_port_buffers {} {
    set found [unbuffered_input_loads]
    if {[llength $found]} {
        set ports {}
        foreach {port net pins} $found {
            lappend ports "$port ([join $pins {, }])"
        }
        error "[expr {[llength $found] / 3}] input ports meet logic with no buffer: [join [lrange $ports 0 9] {; }]"
    }
    puts "port buffers: every input port reaches buffers or inverters alone"
}
