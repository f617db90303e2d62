# Spare cells that a metal-only revision consumed, and the groups that remain
#
# A session reads one database, so the list runs twice: the earlier revision writes the
# connections of its spares (SPARE_DUMP), and the later one compares with them and writes
# the list (SPARE_REFERENCE, SPARE_LIST). A gate or tie cell counts as consumed when one
# of its pins is on a net other than its group's tie net. A spare flop is on the clock
# tree and a scan chain from the start, so it counts as consumed when its D leaves the tie
# net or its output feeds more than the next scan input.

read_db $::env(SPARE_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc spare_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^spare(\d+)_(\w+)$} [$inst getName] -> group kind]} {
            lappend found [list $inst $group $kind]
        }
    }
    if {![llength $found]} {
        error "no spare cells in $::env(SPARE_DATABASE)"
    }
    return $found
}

proc centre_um {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc signal_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]
    }
    return $pins
}

# Loads of a net other than scan inputs and outputs, as instance/pin or port names. Scan
# paths pass repeaters, so buffers and inverters are looked through.
proc functional_loads {net {depth 0}} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin in {SI SE}} continue
        if {$depth < 20 && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            set output [lindex [lmap term [$inst getITerms] {
                expr {[$term isOutputSignal] ? [$term getNet] : [continue]}
            }] 0]
            if {$output ne "" && $output ne "NULL"} {
                set beyond [functional_loads $output [expr {$depth + 1}]]
                if {[llength $beyond]} {
                    lappend loads "[$inst getName]/$pin"
                }
                continue
            }
        }
        lappend loads "[$inst getName]/$pin"
    }
    foreach bterm [$net getBTerms] {
        if {![string match scan_out* [$bterm getName]]} {
            lappend loads [$bterm getName]
        }
    }
    return $loads
}

proc is_consumed {inst group kind} {
    set tie spare${group}_low
    set pins [signal_pins $inst]
    if {$kind eq "flop"} {
        if {[dict get $pins D] ne $tie} {
            return 1
        }
        set net [[$inst findITerm QN] getNet]
        return [expr {$net ne "NULL" && [llength [functional_loads $net]] > 0}]
    }
    if {$kind eq "tie"} {
        set net [[$inst findITerm L] getNet]
        if {$net eq "NULL" || [$net getName] ne $tie} {
            return 1
        }
        foreach iterm [$net getITerms] {
            if {![string match spare${group}_* [[$iterm getInst] getName]]} {
                return 1
            }
        }
        return 0
    }
    dict for {pin net} $pins {
        if {$net ni [list $tie -]} {
            return 1
        }
    }
    return 0
}

# Registers and ports that the cell's output reaches through logic, scan paths left out
proc fed_registers {inst} {
    set found {}
    set seen [dict create]
    set queue {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend queue [$iterm getNet]
        }
    }
    while {[llength $queue] && [dict size $seen] < 200} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach load [functional_loads $net] {
            if {[string first / $load] < 0} {
                lappend found $load
                continue
            }
            set next [[ord::get_db_block] findInst [file dirname $load]]
            set master [$next getMaster]
            if {[$master isSequential] || [$master isBlock]} {
                lappend found $load
                continue
            }
            foreach iterm [$next getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend queue [$iterm getNet]
                }
            }
        }
    }
    return [lsort -unique $found]
}

# Spares of the earlier revision: write their connections and stop
if {[info exists ::env(SPARE_DUMP)]} {
    set file [open $::env(SPARE_DUMP) w]
    foreach spare [spare_instances] {
        lassign $spare inst group kind
        puts $file [list [$inst getName] [[$inst getMaster] getName] [centre_um $inst] [signal_pins $inst]]
    }
    close $file
    puts "spare_list: [llength [spare_instances]] spare cells written to $::env(SPARE_DUMP)"
    exit
}

set reference [dict create]
set file [open $::env(SPARE_REFERENCE)]
while {[gets $file line] >= 0} {
    dict set reference [lindex $line 0] [lrange $line 1 end]
}
close $file

# Hook flops of the revision, whose D was tied low in A0
proc hook_flops {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
            lappend found [centre_um $inst]
        }
    }
    if {![llength $found]} {
        error "no flop matches $pattern"
    }
    return $found
}
set hooks [dict create \
    step_priority_q [hook_flops u_tag.step_priority_q*] \
    evict_hit_q [hook_flops u_tag.evict_hit_q*]]

proc nearest {point targets} {
    lassign $point x y
    set best inf
    foreach target $targets {
        lassign $target tx ty
        set best [expr {min($best, abs($x - $tx) + abs($y - $ty))}]
    }
    return $best
}

set consumed {}
set centres [dict create]
set free [dict create]
set faults {}
foreach spare [spare_instances] {
    lassign $spare inst group kind
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set centre [centre_um $inst]
    if {![dict exists $reference $name]} {
        lappend faults "$name is not in the earlier revision"
        continue
    }
    lassign [dict get $reference $name] old_master old_centre
    if {$old_master ne $master || $old_centre ne $centre} {
        lappend faults "$name was $old_master at $old_centre, is $master at $centre"
    }
    dict lappend centres $group $centre
    if {[is_consumed $inst $group $kind]} {
        set drives {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend drives [[$iterm getNet] getName]
            }
        }
        lappend consumed [list $name $master {*}$centre [join $drives] [join [fed_registers $inst]]]
    } else {
        dict lappend free $group $kind
    }
}
if {[dict size $reference] != [llength [spare_instances]]} {
    lappend faults "[dict size $reference] spare cells before, [llength [spare_instances]] now"
}
if {[llength $faults]} {
    foreach fault $faults {
        puts "spare_list: $fault"
    }
    error "spare cells were added, removed, moved or swapped"
}

# Tables in reStructuredText, columns as wide as their longest entry
proc table {heads rows} {
    set widths [lmap head $heads {string length $head}]
    foreach row $rows {
        set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set lines [list $rule [string trimright [join [lmap width $widths head $heads {format %-*s $width $head}] "  "]] $rule]
    foreach row $rows {
        lappend lines [string trimright [join [lmap width $widths cell $row {format %-*s $width $cell}] "  "]]
    }
    lappend lines $rule
    return [join $lines \n]
}

set used_rows {}
foreach row [lsort -dictionary -index 0 $consumed] {
    lassign [string map {\\[ [ \\] ]} $row] name master x y drives feeds
    lappend used_rows [list ``$name`` $master [format %.2f $x] [format %.2f $y] \
        [expr {$drives eq "" ? "none" : "``$drives``"}] [expr {$feeds eq "" ? "none" : "``$feeds``"}]]
}

set free_rows {}
foreach group [lsort -integer [dict keys $centres]] {
    set points [dict get $centres $group]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set kinds [expr {[dict exists $free $group] ? [dict get $free $group] : {}}]
    lappend free_rows [list spare$group [format %.1f $x] [format %.1f $y] \
        [expr {[llength $kinds] ? [join $kinds ", "] : "none"}] \
        [format %.1f [nearest [list $x $y] [dict get $hooks step_priority_q]]] \
        [format %.1f [nearest [list $x $y] [dict get $hooks evict_hit_q]]]]
}

set file [open $::env(SPARE_LIST) w]
puts $file ".. Generated by make $::env(SPARE_TARGET) (flow/spare_list.tcl) from $::env(SPARE_DATABASE),\
    compared with $::env(SPARE_REFERENCE_DATABASE); do not edit"
puts $file ""
set title "Spare cells of revision $::env(SPARE_REVISION)"
puts $file [string repeat = [string length $title]]
puts $file $title
puts $file [string repeat = [string length $title]]
puts $file ""
puts $file "Positions are cell centres in um from the die origin. Distances to the hook flops are\
    Manhattan, from a group's centre to the nearest flop of the name."
puts $file ""
puts $file "Consumed"
puts $file "========"
puts $file ""
if {[llength $used_rows]} {
    puts $file [table {instance cell x y drives feeds} $used_rows]
} else {
    puts $file "None."
}
puts $file ""
puts $file "Remaining"
puts $file "========="
puts $file ""
puts $file [table {group x y "free cells" "to step_priority_q" "to evict_hit_q"} $free_rows]
close $file
puts "spare_list: [llength $consumed] consumed, [llength [concat {*}[dict values $free]]] free in\
    [dict size $centres] groups, written to $::env(SPARE_LIST)"
