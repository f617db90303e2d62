# Threshold-voltage plan: cells between a port and its first or last register take a
# given flavour. The port budgets are fixed in ps, so a shorter period takes its whole
# cut out of the logic between the pins and the registers; these cones get the fastest
# cells first. Every other cell keeps the flavour that synthesis and repair chose.

# Cells on a combinational path from an input port to the first registers, or from the last
# registers to an output port, for the ports whose names match one of the patterns and whose
# direction is one of those given (INPUT, OUTPUT)
proc port_cone_cells {patterns {directions {INPUT OUTPUT}}} {
    set block [ord::get_db_block]
    set found [dict create]
    set stops [dict create]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set matched 1
                break
            }
        }
        if {!$matched || [$bterm getIoType] ni $directions} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set queue [list $net]
        set seen [dict create [$net getName] 1]
        set forward [expr {[$bterm getIoType] eq "INPUT"}]
        while {[llength $queue]} {
            set queue [lassign $queue net]
            foreach iterm [$net getITerms] {
                if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock] || [$master findMTerm CLK] ne "NULL"} {
                    dict set stops [$inst getName] 1
                    continue
                }
                if {[dict exists $found [$inst getName]]} continue
                dict set found [$inst getName] $inst
                foreach next [$inst getITerms] {
                    if {$forward ? ![$next isOutputSignal] : ![$next isInputSignal]} continue
                    set next_net [$next getNet]
                    if {$next_net eq "NULL" || [$next_net getSigType] in {POWER GROUND}} continue
                    if {[dict exists $seen [$next_net getName]]} continue
                    dict set seen [$next_net getName] 1
                    lappend queue $next_net
                }
            }
        }
    }
    return [dict values $found]
}

# Each cell takes the master of the same function and size in the flavour (R, L or SL); the
# cells of the three flavours share their footprint and pins. Returns the number swapped.
proc swap_flavour {insts flavour} {
    set db [ord::get_db]
    set swapped 0
    foreach inst $insts {
        if {[$inst isDoNotTouch]} continue
        set name [[$inst getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $name -> base current]} continue
        if {$current eq $flavour} continue
        set master [$db findMaster ${base}_ASAP7_75t_$flavour]
        if {$master eq "NULL"} {
            error "vt_plan: no $flavour flavour of $name"
        }
        $inst swapMaster $master
        incr swapped
    }
    return $swapped
}
