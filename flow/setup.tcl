# Design and library setup for every stage

set design rqc
set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

set_thread_count $::env(PNR_THREADS)
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]

# Technology, cells of every Vt, and the SRAM
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef

# Slow corner; the SRAM has a typical view only, which the SDC derates
set ss_libs {}
foreach vt {RVT LVT SLVT} {
    lappend ss_libs \
        $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend ss_libs $platform/lib/NLDM/fakeram7_64x256.lib
source $platform/liberty_suppressions.tcl
foreach lib $ss_libs {
    read_liberty $lib
}

# Design: the netlist at the floorplan, the previous stage's database after it
if {[info exists stage_input]} {
    read_db $stage_input
} else {
    read_verilog $::env(NETLIST)
    link_design $design
}

read_sdc_strict $::env(SDC_FILE)

# Wire parasitics for estimates
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Cells that repair may not choose
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}
