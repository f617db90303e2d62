# Floorplan: outline, SRAM columns, pins, taps and scan flops

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] spares.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set site_width 0.054
set row_height 0.27

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

proc master_area {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# SRAM columns
set macros [macro_instances]
set sram_master [$db findMaster fakeram7_64x256]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]
foreach inst $macros {
    set name [$inst getName]
    if {![regexp {bank\D*(\d+)} $name -> bank]} {
        error "no bank number in macro name $name"
    }
    if {[string match *state* $name]} {
        set state_macro($bank) $inst
    } elseif {[string match *stack* $name]} {
        set stack_macro($bank) $inst
    } else {
        error "macro $name is neither a state nor a stack macro"
    }
}
if {[lsort [array names state_macro]] ne {0 1 2 3} || [lsort [array names stack_macro]] ne {0 1 2 3}} {
    error "expected state and stack macros of banks 0 to 3, found [lmap inst $macros {$inst getName}]"
}

# Cell area: the netlist with every flop swapped to its scan twin, spare groups and taps
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set scan_growth [expr {$scan_growth + [master_area [$db findMaster $twin]] - [master_area $master]}]
    }
}

# The columns and the memory strip set the height. A row count that is a multiple of 8
# puts the core top on the M4 track grid, so the SRAM pins land on tracks.
set margin 2.16
set strip_height 24.0
set rows [expr {8 * int(ceil((4 * $sram_height + 3 * $sram_gap_y + $strip_height) / (8 * $row_height)))}]
set core_height [expr {$rows * $row_height}]

set die_height [expr {$core_height + 2 * $margin}]

# Rows, tracks, the SRAM columns and taps for one core width. The state column is west in R0
# with pins facing west, the stack column east in MY with pins facing east, their backs
# meeting at the core centre. Bank 0 is the top row.
proc build_floorplan {core_width} {
    global block margin core_height die_width die_height platform site_width sram_width sram_height
    global state_macro stack_macro macros sram_pin_halo sram_halo_y sram_gap_x sram_gap_y
    global column_west column_east column_bottom core_top
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_R"} {
            odb::dbInst_destroy $inst
        }
    }
    foreach inst $macros {
        $inst setPlacementStatus UNPLACED
    }
    set die_width [expr {$core_width + 2 * $margin}]
    initialize_floorplan -site asap7sc7p5t \
        -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
    source $platform/openRoad/make_tracks.tcl

    set core [$block getCoreArea]
    set core_top [microns [$core yMax]]
    set centre [expr {([microns [$core xMin]] + [microns [$core xMax]]) / 2}]
    set west_x [expr {$site_width * floor(($centre - $sram_width) / $site_width)}]
    set east_x [expr {$site_width * ceil(($west_x + $sram_width + $sram_gap_x) / $site_width)}]
    for {set bank 0} {$bank < 4} {incr bank} {
        set y [expr {$core_top - ($bank + 1) * $sram_height - $bank * $sram_gap_y}]
        place_macro -macro_name [$state_macro($bank) getName] -location [list $west_x $y] -orientation R0 -exact
        place_macro -macro_name [$stack_macro($bank) getName] -location [list $east_x $y] -orientation MY -exact
    }
    foreach inst $macros {
        $inst setPlacementStatus FIRM
    }
    set column_west $west_x
    set column_east [expr {$east_x + $sram_width}]
    set column_bottom [expr {$core_top - 4 * $sram_height - 3 * $sram_gap_y}]

    # Halos: room on the pin edges for the escapes of 523 pins a macro, a row gap elsewhere
    tapcell -distance 25 \
        -tapcell_master TAPCELL_ASAP7_75t_R \
        -endcap_master TAPCELL_ASAP7_75t_R \
        -halo_width_x $sram_pin_halo \
        -halo_width_y $sram_halo_y

    set tap_area 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_R"} {
            set tap_area [expr {$tap_area + [master_area [$inst getMaster]]}]
        }
    }
    return $tap_area
}

# Width from the utilization, taken again with the taps that the previous width gave. Since
# RTL freeze the outline is fixed, and the utilization check below still holds it to 56%.
set tap_area 0.0
set core_width 0.0
if {[info exists frozen_core_width]} {
    set core_width $frozen_core_width
    set spare_area [expr {[spare_group_count $core_width $core_height] * [spare_group_area]}]
    set tap_area [build_floorplan $core_width]
} else {
    for {set pass 0} {$pass < 4} {incr pass} {
        set previous $core_width
        set spare_area [expr {[spare_group_count [expr {max($core_width, 100.0)}] $core_height] * [spare_group_area]}]
        set total [expr {$cell_area + $scan_growth + $spare_area + $tap_area + $macro_area}]
        set core_width [expr {$site_width * ceil($total / $target_utilization / $core_height / $site_width)}]
        if {abs($core_width - $previous) < 2 * $site_width} {
            set core_width $previous
            break
        }
        set tap_area [build_floorplan $core_width]
    }
}
puts [format "Outline: cells %.0f, scan %.0f, spares %.0f, taps %.0f, macros %.0f um2; core %.2f x %.2f um" \
    $cell_area $scan_growth $spare_area $tap_area $macro_area $core_width $core_height]

# Keep M1 to M3 out of the pin halos, so that the escapes on M4 are not crossed below. The
# keep-outs run on to the die edge, since one that ended on the core edge cut the top M2 rail
# lengthwise and broke its end-of-line rule.
foreach {left right} [list [expr {$column_west - $sram_pin_halo}] $column_west $column_east [expr {$column_east + $sram_pin_halo}]] {
    foreach layer {M1 M2 M3} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
            [expr {round($left * $dbu)}] [expr {round(($column_bottom - $sram_halo_y) * $dbu)}] \
            [expr {round($right * $dbu)}] [expr {round(($core_top + $margin) * $dbu)}]
    }
}

# Pins by interface: west and east on the horizontal layers M4 and M6, north and south on
# the vertical layers M5 and M7, alternating, bit 0 first from the south or the west.
proc bus_bits {pattern} {
    set bits {}
    foreach port [get_ports $pattern] {
        set name [get_full_name $port]
        if {[regexp {\[(\d+)\]$} $name -> index]} {
            lappend bits [list $index $name]
        } else {
            lappend bits [list 0 $name]
        }
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc place_edge_pins {edge names from to layers} {
    set die [[ord::get_db_block] getDieArea]
    set count [llength $names]
    set step [expr {($to - $from) / $count}]
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $step}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        switch $edge {
            west { set location [list 0 $along] }
            east { set location [list [microns [$die xMax]] $along] }
            south { set location [list $along 0] }
            north { set location [list $along [microns [$die yMax]]] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

set edge_gap 4.0
set west_pins [concat \
    [bus_bits sh_status_data*] sh_status_valid sh_status_ready sh_step_valid sh_step_ready \
    [bus_bits sh_step_cmd*] [bus_bits sh_step_payload*]]
place_edge_pins west $west_pins $edge_gap [expr {$die_height - $edge_gap}] {M4 M6}

set east_pins [concat \
    [bus_bits ix_ctx_tag*] ix_ctx_valid ix_ctx_ready [bus_bits ix_ctx_data*] \
    ix_upd_valid ix_upd_ready [bus_bits ix_upd_data*]]
place_edge_pins east $east_pins $edge_gap [expr {$die_height - $edge_gap}] {M4 M6}

set south_pins [concat \
    mem_req_valid mem_req_ready mem_req_write [bus_bits mem_req_addr*] [bus_bits mem_req_data*] \
    mem_rsp_valid mem_rsp_ready [bus_bits mem_rsp_data*]]
place_edge_pins south $south_pins $edge_gap [expr {$die_width - $edge_gap}] {M5 M7}

# North: APB over the register block in the north-west corner, clock and reset beside the
# state column, scan in the north-east corner
set apb_pins [concat apb_clk apb_rst_n apb_psel apb_penable apb_pwrite \
    [bus_bits apb_paddr*] [bus_bits apb_pwdata*] [bus_bits apb_prdata*] apb_pready apb_pslverr]
place_edge_pins north $apb_pins $edge_gap [expr {$column_west - $sram_pin_halo - 4.0}] {M5 M7}
place_edge_pins north {rst_n clk} [expr {$column_west - $sram_pin_halo - 4.0}] [expr {$column_west - $sram_pin_halo}] {M5}
set scan_pins [concat scan_en [bus_bits scan_in*] [bus_bits scan_out*]]
place_edge_pins north $scan_pins [expr {$column_east + $sram_pin_halo}] [expr {$die_width - $edge_gap}] {M5 M7}

set unplaced [lmap bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ne "NONE"} continue
    $bterm getName
}]
if {[llength $unplaced]} {
    error "ports without a place: $unplaced"
}

# Scan flops in place of the plain ones
swap_scan_flops

# Utilization with spares, which are placed after global placement
set std_area 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        set std_area [expr {$std_area + [master_area [$inst getMaster]]}]
    }
}
set core_area [expr {$core_width * $core_height}]
set floorplan_utilization [expr {100.0 * ($std_area + $spare_area + $macro_area) / $core_area}]
set file [open $reports/1_floorplan.rpt w]
foreach line [list \
    [format "core_um %.3f %.3f" $core_width $core_height] \
    [format "standard_cell_area_um2 %.1f" $std_area] \
    [format "spare_area_um2 %.1f" $spare_area] \
    [format "macro_area_um2 %.1f" $macro_area] \
    [format "utilization_pct %.2f" $floorplan_utilization]] {
    puts $line
    puts $file $line
}
close $file
if {$floorplan_utilization < 55.0 || $floorplan_utilization > 57.0} {
    error [format "utilization at the floorplan is %.2f%%, outside 55 to 57%%" $floorplan_utilization]
}

check_macros

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
