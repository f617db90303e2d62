# Run one flow check on the placed design, first as it is and then with a bad input from
# tests/cases/flow. The check must pass the first time and stop the second.

set stage_input $::env(RESULTS_DIR)/3_place.odb
source [file join [file dirname [info script]] setup.tcl]

set cases [file join [file dirname [info script]] .. tests cases flow]
set case $::env(CHECK_CASE)
switch $case {
    unmatched_constraint {
        set check {read_sdc_strict $::env(SDC_FILE)}
        set bad_input {}
        set bad_check {read_sdc_strict $cases/unmatched_constraint.sdc}
        set expected "constraint matches nothing"
    }
    unconstrained_endpoint {
        set check {check_constraints $reports/case_check_setup.rpt}
        set bad_input {read_sdc_strict $cases/unconstrained_endpoint.sdc}
        set bad_check $check
        set expected "check_setup is not clean"
    }
    overlapping_macro {
        set check check_macros
        set bad_input {source $cases/overlapping_macro.tcl}
        set bad_check $check
        set expected "overlaps"
    }
    open_supply_pin {
        set check check_supplies
        set bad_input {source $cases/open_supply_pin.tcl}
        set bad_check $check
        set expected "not connected to their supply"
    }
    unbuffered_input {
        # At placement a data input may still lack its buffer (mem_rsp_data[229] of A0 until
        # the clock tree's hold cells), so the ECO stage's mend goes first
        set check {mend_port_buffers; check_port_buffers}
        set bad_input {source $cases/unbuffered_input.tcl}
        set bad_check check_port_buffers
        set expected "input ports meet logic with no buffer"
    }
    default {
        error "unknown case $case"
    }
}

if {[catch $check message]} {
    error "the check fails on the design as it is: $message"
}
eval $bad_input
if {[catch $bad_check message]} {
    puts "CHECK: $message"
    if {[string first $expected $message] < 0} {
        error "the check failed, but not with '$expected'"
    }
    puts "CASE FAILED AS EXPECTED"
    exit 1
}
puts "CASE PASSED"
