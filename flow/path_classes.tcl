# Setup paths of the loaded design at its slow corner, functional mode, grouped by the loop
# that they belong to: worst slack, endpoints that fail, and endpoints within a margin.
# Stages call write_path_classes after their parasitics are set; scripts/path_classes.tcl
# runs it on any stage's database.
#
# A path belongs to the first class that it matches, in this order:
#   port      it starts or ends at a port other than scan_in or scan_out; named by the
#             port's interface (sh, ix, mem, apb)
#   evict     it ends in the eviction and fill unit, or starts at its issue register
#   stack     it ends at a stack row's write data or a stack pointer
#   crossbar  it starts or ends at an SRAM macro, or ends in the link buffers, the
#             crossbar's tokens or a bank's read or write data
#   tag       every other path: the tag compare, pin check, bank grant and step front end
#
# It fails where the worst slack lies within the margin but no path was found.

set classes {port evict stack crossbar tag}
set interfaces {sh ix mem apb}

proc pin_name {pin} {
    return [get_full_name $pin]
}

proc is_port {pin} {
    return [expr {[get_property $pin is_port]}]
}

proc classify {start end} {
    set start_name [pin_name $start]
    set end_name [pin_name $end]
    foreach {pin name} [list $start $start_name $end $end_name] {
        if {[is_port $pin] && ![string match scan_* $name]} {
            if {[regexp {^(sh|ix|mem|apb)_} $name -> interface]} {
                return [list port $interface]
            }
            return [list port other]
        }
    }
    if {[string match u_evict_fill.* $end_name] || [string match u_evict_fill.fill_issue_q* $start_name]} {
        return evict
    }
    if {[regexp {stack_wdata_q|u_tag\.sp_q} $end_name]} {
        return stack
    }
    foreach pin [list $start $end] {
        if {![is_port $pin]} {
            set cell [get_cells -of_objects $pin]
            if {[get_property [get_lib_cells -of_objects $cell] is_memory] \
                    || [string match fakeram* [get_property $cell ref_name]]} {
                return crossbar
            }
        }
    }
    if {[regexp {^(g_link|link_|u_xbar\.)|u_bank\.(state|stack)_(rdata|wdata)_q} $end_name]} {
        return crossbar
    }
    return tag
}

proc write_path_classes {report title margin} {
    global classes interfaces
    # After placement every scene is named mode_corner; at placement there is one, func at SS
    set scene_args {}
    set design_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
    if {[info exists ::scenes]} {
        if {"func_slow" ni $::scenes} {
            error "path_classes: no scene func_slow among $::scenes"
        }
        set scene_args [list -scenes [list func_slow]]
        set design_worst [lindex [scene_slack func_slow max] 0]
    }
    set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max $margin -sort_by_slack {*}$scene_args]
    set worst [dict create]
    set failing [dict create]
    set near [dict create]
    set examples [dict create]
    foreach class [concat $classes [lmap interface $interfaces {string cat port_ $interface}] port_other] {
        dict set failing $class 0
        dict set near $class 0
    }
    foreach path_end $ends {
        set slack [get_property $path_end slack]
        set kind [classify [get_property $path_end startpoint] [get_property $path_end endpoint]]
        set names [list [lindex $kind 0]]
        if {[llength $kind] > 1} {
            lappend names port_[lindex $kind 1]
        }
        foreach class $names {
            if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
                dict set worst $class $slack
                dict set examples $class "[pin_name [get_property $path_end startpoint]] -> [pin_name [get_property $path_end endpoint]]"
            }
            dict incr near $class
            if {$slack < 0} {
                dict incr failing $class
            }
        }
    }

    set file [open $report w]
    foreach channel [list stdout $file] {
        puts $channel [format "# %s, slow corner, func mode; worst setup slack %.1f ps; %d endpoints within %.0f ps" \
            $title $design_worst [llength $ends] $margin]
        puts $channel [format "%-10s %12s %8s %8s  %s" class worst_ps failing near worst_path]
        foreach class [concat $classes [lmap interface $interfaces {string cat port_ $interface}] port_other] {
            if {[dict exists $worst $class]} {
                puts $channel [format "%-10s %12.1f %8d %8d  %s" $class [dict get $worst $class] \
                    [dict get $failing $class] [dict get $near $class] [dict get $examples $class]]
            } else {
                puts $channel [format "%-10s %12s %8d %8d  %s" $class "> $margin" 0 0 -]
            }
        }
    }
    close $file
    if {![llength $ends] && $design_worst < $margin} {
        error "path_classes: the worst slack is $design_worst ps but no path was found within $margin ps"
    }
}
