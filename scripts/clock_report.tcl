# Clock tree report: latency and skew of the registers, SRAM clock lead, port registers, hold cells

# Arrival of the rising clock edge at a pin in ps, midway between early and late as sign-off
# counts it, or "" where the clock does not reach the pin
proc clock_arrival {pin scene {clock clk}} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {[regexp "\\($clock \\^\\) r (\[-0-9.]+):(\[-0-9.]+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

proc is_register_master {name} {
    return [regexp {^(DFF|SDF|DHL|DLL)} $name]
}

# Register clock pins of a clock; clock gates and macros are no registers of the tree
proc register_clock_pins {clock} {
    set found {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[is_register_master [[[$pin instance] cell] name]]} {
            lappend found $pin
        }
    }
    return $found
}

proc mean_of {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Registers whose outputs reach the data inputs of an instance through combinational cells
proc fanin_registers {inst {depth 6}} {
    set found [dict create]
    set queue {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "clk"} {
            lappend queue [list [$iterm getNet] 0]
        }
    }
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net level
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set driver [driver_iterm $net]
        if {$driver eq ""} continue
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[is_register_master $master]} {
            dict set found [$source getName] 1
        } elseif {$level < $depth && ![string match TIE* $master]} {
            foreach iterm [$source getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend queue [list [$iterm getNet] [expr {$level + 1}]]
                }
            }
        }
    }
    return [dict keys $found]
}

# Registers on port paths: those that each data input reaches and those that reach each
# output, through any combinational logic, hold cells and buffers. A clock gate ends the
# search, or every register behind it would count. Each register maps to the interfaces
# (port name prefixes) whose ports reach it.
proc port_registers {} {
    set block [ord::get_db_block]
    set found [dict create]
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set name [$bterm getName]
        if {$name in {clk apb_clk rst_n apb_rst_n scan_en} || [string match scan_* $name]} continue
        set interface [lindex [split $name _] 0]
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        set queue [list $net]
        set seen [dict create]
        while {[llength $queue]} {
            set queue [lassign $queue current]
            if {[dict exists $seen [$current getName]]} continue
            dict set seen [$current getName] 1
            if {$input} {
                set next [lmap iterm [$current getITerms] {
                    if {![$iterm isInputSignal]} continue
                    $iterm getInst
                }]
            } else {
                set driver [driver_iterm $current]
                set next [expr {$driver eq "" ? {} : [list [$driver getInst]]}]
            }
            foreach inst $next {
                set master [[$inst getMaster] getName]
                if {[[$inst getMaster] isBlock] || [string match ICG* $master]} continue
                if {[is_register_master $master]} {
                    dict set found [$inst getName] $interface 1
                    continue
                }
                foreach iterm [$inst getITerms] {
                    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
                    if {$input ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
                        lappend queue [$iterm getNet]
                    }
                }
            }
        }
    }
    return $found
}

# Scenes of the mode that the report judges
proc report_scenes {} {
    return [lsearch -all -inline -glob $::scenes func_*]
}

# The report: one line a figure, then a table for each SRAM
proc write_clock_report {file {hold_cells -1}} {
    set block [ord::get_db_block]
    set out [open $file w]
    foreach clock {clk apb_clk} {
        set pins [register_clock_pins $clock]
        puts $out [format "%s_registers %d" $clock [llength $pins]]
        foreach scene [report_scenes] {
            set times {}
            foreach pin $pins {
                set time [clock_arrival $pin $scene $clock]
                if {$time ne ""} {
                    lappend times $time
                }
            }
            if {![llength $times]} {
                error "clock report: $clock reaches no register in $scene"
            }
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            puts $out [format "%s_%s_latency_ps min %.1f mean %.1f max %.1f" \
                $clock $scene $low [mean_of $times] $high]
            puts $out [format "%s_%s_skew_ps %.1f" $clock $scene [expr {$high - $low}]]
            set mean($clock,$scene) [mean_of $times]
        }
    }

    # Port registers against the mean arrival, which port budgets count from, over all
    # ports and for each interface
    set port_regs [port_registers]
    puts $out [format "port_registers %d" [dict size $port_regs]]
    foreach scene [report_scenes] {
        set worst 0.0
        set worst_name ""
        set late [dict create]
        set early [dict create]
        dict for {name interfaces} $port_regs {
            set time [clock_arrival [sta::db_to_sta_pin [[$block findInst $name] findITerm CLK]] $scene]
            if {$time eq ""} continue
            set off [expr {$time - $mean(clk,$scene)}]
            if {abs($off) > abs($worst)} {
                set worst $off
                set worst_name $name
            }
            foreach interface [dict keys $interfaces] {
                if {![dict exists $late $interface] || $off > [dict get $late $interface]} {
                    dict set late $interface $off
                }
                if {![dict exists $early $interface] || $off < [dict get $early $interface]} {
                    dict set early $interface $off
                }
            }
        }
        puts $out [format "port_register_offset_%s_ps %.1f %s" $scene $worst $worst_name]
        foreach interface [lsort [dict keys $late]] {
            puts $out [format "port_register_offset_%s_%s_ps early %.1f late %.1f" $scene $interface \
                [dict get $early $interface] [dict get $late $interface]]
        }
    }

    # SRAM clocks against the registers that drive them
    foreach inst [macro_instances] {
        set name [$inst getName]
        set drivers [fanin_registers $inst]
        foreach scene [report_scenes] {
            set macro_time [clock_arrival [sta::db_to_sta_pin [$inst findITerm clk]] $scene]
            set times {}
            foreach driver $drivers {
                set time [clock_arrival [sta::db_to_sta_pin [[$block findInst $driver] findITerm CLK]] $scene]
                if {$time ne ""} {
                    lappend times $time
                }
            }
            if {$macro_time eq "" || ![llength $times]} {
                error "clock report: no clock arrival at $name or its [llength $drivers] driving registers in $scene"
            }
            puts $out [format "sram_lead_%s_ps %.1f %s clock %.1f registers %d mean %.1f" \
                $scene [expr {[mean_of $times] - $macro_time}] $name $macro_time [llength $times] [mean_of $times]]
        }
    }

    if {$hold_cells >= 0} {
        puts $out "hold_cells $hold_cells"
    }
    puts $out ""
    foreach scene [report_scenes] {
        puts $out "Scene $scene"
        with_output_to_variable text {report_clock_skew -scenes $scene -digits 1}
        puts $out $text
        with_output_to_variable text {report_clock_skew -hold -scenes $scene -digits 1}
        puts $out $text
    }
    close $out
}
