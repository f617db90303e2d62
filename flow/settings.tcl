# Settings of the flow, which the floorplan check reads too

# Floorplan
set target_utilization 0.56

# Core width fixed at RTL freeze, from the synthesis of that RTL at 56% utilization; the
# height is set by the SRAM columns
set frozen_core_width 184.788
set sram_pin_halo 5.4
set sram_halo_y 1.08

# The SRAMs block M1 to M4 up to their edges, where wide metal on M4 needs 0.072 um of
# spacing, so the back-to-back columns and the banks of a column stand a little apart. The
# gap between banks is six M4 tracks, so that the pins stay on the track grid.
set sram_gap_x 0.08
set sram_gap_y 0.288

# Routing: signals on M2 to M7, supply mesh on M8 and M9 with block pins on M9
set signal_layers M2-M7
set clock_layers M4-M7
set mesh_layers {M8 M9}
set supply_pin_layer M9

# Threshold-voltage plan (flow/vt_plan.tcl): the flavour that the cells between the ports
# named here and their registers take at placement; none at 1.0 GHz, where synthesis and
# repair choose every cell's flavour
set port_cone_flavour ""
set port_cone_ports {sh_* ix_* mem_*}
set port_cone_directions {OUTPUT}

# Scan: chains 0 to 14 on clk, chain 15 on apb_clk
set scan_chains_clk 15
set scan_chain_length_spread 2

# A speed grade's settings, set over the ones above
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
    source $::env(GRADE_SETTINGS)
}
