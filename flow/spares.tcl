# Spare groups for metal-only changes

set spare_cells {
    nand2_0 NAND2x1_ASAP7_75t_R
    nand2_1 NAND2x1_ASAP7_75t_R
    nor2_0 NOR2x1_ASAP7_75t_R
    nor2_1 NOR2x1_ASAP7_75t_R
    inv_0 INVx1_ASAP7_75t_R
    inv_1 INVx1_ASAP7_75t_R
    ao22 AO22x1_ASAP7_75t_R
    oa22 OA22x2_ASAP7_75t_R
    flop SDFHx1_ASAP7_75t_R
    tie TIELOx1_ASAP7_75t_R
}

# A group must lie within 25 um of every cell. The farthest point of a grid square is half
# its diagonal from the centre, and a group is about 4 um long.
set spare_reach 25.0
set spare_pitch [expr {($spare_reach - 4.0) * sqrt(2)}]

# Extra groups around the logic that the B0 changes touch: name pattern, columns, rows
set spare_focus {
    *step_priority_q* 3 3
    *evict_hit_q* 2 2
}

proc spare_grid_size {width height} {
    global spare_pitch
    return [list [expr {int(ceil($width / $spare_pitch))}] [expr {int(ceil($height / $spare_pitch))}]]
}

proc spare_group_count {width height} {
    global spare_focus
    set count [tcl::mathop::* {*}[spare_grid_size $width $height]]
    foreach {pattern columns rows} $spare_focus {
        incr count [expr {$columns * $rows}]
    }
    return $count
}

proc spare_group_area {} {
    global spare_cells
    set area 0.0
    foreach {kind master} $spare_cells {
        set cell [[ord::get_db] findMaster $master]
        set area [expr {$area + [$cell getWidth] * [$cell getHeight] / pow([[ord::get_db_block] getDefUnits], 2)}]
    }
    return $area
}

proc place_spare_group {index x y clock} {
    global spare_cells
    set block [ord::get_db_block]
    set tie [odb::dbNet_create $block spare${index}_low]
    set cells {}
    foreach {kind master} $spare_cells {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] spare${index}_$kind]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set x [expr {$x + [[$inst getMaster] getWidth]}]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set pin [[$iterm getMTerm] getName]
            if {$kind eq "tie"} {
                $iterm connect $tie
            } elseif {$kind eq "flop" && $pin eq "CLK"} {
                $iterm connect $clock
            } elseif {[$iterm isInputSignal] && !($kind eq "flop" && $pin in {SE SI})} {
                $iterm connect $tie
            }
        }
        if {$kind ne "flop"} {
            $inst setDoNotTouch 1
        }
        lappend cells $inst
    }
    $tie setDoNotTouch 1
    return $cells
}

# Groups on a grid over the core, denser around the focus logic. The flops hang on the
# ungated clk net and join the scan chains when they are stitched.
proc insert_spare_groups {report} {
    global spare_focus
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set core [$block getCoreArea]
    set width [expr {[$core dx] / double($dbu)}]
    set height [expr {[$core dy] / double($dbu)}]
    lassign [spare_grid_size $width $height] columns rows
    set clock [[$block findBTerm clk] getNet]
    set margin [expr {round(6.0 * $dbu)}]

    set points {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend points [list \
                [expr {round([$core xMin] + ($column + 0.5) * [$core dx] / $columns)}] \
                [expr {round([$core yMin] + ($row + 0.5) * [$core dy] / $rows)}]]
        }
    }
    foreach {pattern focus_columns focus_rows} $spare_focus {
        set insts [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] $pattern]
        if {![llength $insts]} {
            error "spare focus $pattern matches no instance"
        }
        set sum_x 0
        set sum_y 0
        foreach name $insts {
            lassign [centre_of [$block findInst $name]] x y
            incr sum_x $x
            incr sum_y $y
        }
        set centre_x [expr {$sum_x / [llength $insts]}]
        set centre_y [expr {$sum_y / [llength $insts]}]
        set step [expr {round(10.0 * $dbu)}]
        for {set row 0} {$row < $focus_rows} {incr row} {
            for {set column 0} {$column < $focus_columns} {incr column} {
                lappend points [list \
                    [expr {$centre_x + round(($column - ($focus_columns - 1) / 2.0) * $step)}] \
                    [expr {$centre_y + round(($row - ($focus_rows - 1) / 2.0) * $step)}]]
            }
        }
    }

    set file [open $report w]
    set groups {}
    set index 0
    foreach point $points {
        lassign [clear_of_macros {*}$point $margin] x y
        set x [expr {max([$core xMin], min($x, [$core xMax] - round(5.0 * $dbu)))}]
        set y [expr {max([$core yMin], min($y, [$core yMax] - round(0.27 * $dbu)))}]
        set cells [place_spare_group $index $x $y $clock]
        lappend groups $cells
        puts $file [format "spare%d %.2f %.2f %s" $index [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
            [join [lmap inst $cells {[$inst getMaster] getName}]]]
        incr index
    }
    close $file
    puts "spares: [llength $groups] groups"
    return $groups
}

# Farthest distance from a standard cell to the centre of the nearest spare group
proc spare_reach {} {
    set block [ord::get_db_block]
    set groups {}
    foreach inst [$block getInsts] {
        if {[regexp {^spare(\d+)_} [$inst getName] -> index]} {
            lassign [centre_of $inst] x y
            dict lappend groups $index [list $x $y]
        }
    }
    set centres {}
    dict for {index points} $groups {
        set xs [lmap point $points {lindex $point 0}]
        set ys [lmap point $points {lindex $point 1}]
        lappend centres [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
    set worst 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [string match spare* [$inst getName]]} continue
        lassign [centre_of $inst] x y
        set nearest inf
        foreach centre $centres {
            lassign $centre cx cy
            set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
        }
        set worst [expr {max($worst, $nearest)}]
    }
    return [expr {$worst / [$block getDefUnits]}]
}
