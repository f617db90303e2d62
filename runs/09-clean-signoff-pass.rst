===============================================
Run 09: clean sign-off with the record renewed
===============================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
cf4e7d6 (the locked limits with the die area goal, otherwise the flow of run
08): synthesis, floorplan, power grid, placement, clock tree, routing, ECO,
fill and GDS, then the sign-off command over every check in both modes at SS,
TT and FF, then the scan shift simulation, both four-state checks and the
target check on the final netlist. It took 4,320 s on 8 threads, of which the
sign-off command took 3,775 s (the constraint audit most of it). The layout
came out identical to run 08's: every figure below equals run 08's to the
last digit, so the flow repeats at a fixed thread count.

::

    PASS  lock, design, size, structure (7 of 7), bench (16 of 16), crossings,
          coverage, grid, placement, equiv (6 of 6), macros, lvs, parasitics,
          electrical, slack (33 of 33), corners, routing, rtl, gatesim
          (24 of 24), power, ir, drc, mutants, exceptions, clocks (10 of 10),
          sdc (21 of 21), constrained (19 of 19), goals (6 of 6)
    N/A   frozen, antenna, rebuilt, levels, faults
    FAIL  record   fail pending/*: nothing fails under the pending row
                   rqc:record: remove the row
    SIGNOFF FAIL rqc (not signed off): 28 passed; failed: record

    scan-sim: passed on build/pnr/6_final.v (all 16 chains)
    xcheck-netlist: passed; xcheck-rtl: passed
    targets: passed (utilization 55.99%, spare reach 20.0 um, SLVT 5.8%)

The record check passed on the renewed ``runs/signoff.csv`` (committed with
this record), and failed only because its pending row had nothing left to
cover. The row is removed, so the same commit with this file gives SIGNOFF
PASS. The figures of the README come from this run.

Worst paths by mode and corner
==============================

=====  ======  =====  =========  ===========================================================
mode   corner  check  slack      path
=====  ======  =====  =========  ===========================================================
func   SS      setup  +38.1 ps   ``mem_req_ready`` to the enable of ``u_req_data_gate``
func   SS      hold   +27.3 ps   ``u_xbar.token_bank_oh_q[10]`` to ``g_bank[2]`` stack read data
func   FF      setup  +210.6 ps  ``mem_req_ready`` to the enable of ``u_req_data_gate``
func   FF      hold   +12.6 ps   ``apb_pwdata[2]`` to ``u_apb_regs.apb_ctx_base[34]``
shift  SS      setup  +479.5 ps  ``u_step_fe.s0_payload[28]`` to ``scan_out[6]``
shift  SS      hold   +27.3 ps   as func SS
shift  FF      setup  +729.8 ps  ``u_reset_sync.stage2_q`` to ``ix_ctx_valid``
shift  FF      hold   +12.9 ps   ``u_evict_fill.fill_write_q[0]`` to ``fill_retire_q[3]``
=====  ======  =====  =========  ===========================================================

Figures
=======

====================  ========  ==========  ================
figure                run 07    run 09      limit
====================  ========  ==========  ================
setup slack at SS     +46.7 ps  +38.1 ps    0
hold slack at FF      +6.1 ps   +12.6 ps    0
clock latency at SS   318 ps    348 ps
clock skew at SS      38.3 ps   65.3 ps
port skew at SS       17.7 ps   41.5 ps     50 ps
static IR drop        not run   0.77%       2%
power (workload, TT)  not run   94.6 mW
die area              41,232    41,256      41,200 to 41,300
placed cells          60,211    63,098
cell area             10,547    10,745 um2
utilization           58.58%    59.04%
wire length           848,701   879,528 um
====================  ========  ==========  ================

Port skew, the nearest limit, is set by ``u_evict_fill.fill_state_q[72]``,
whose clock arrives 41.5 ps after the mean at SS (23.2 ps at TT, and the FF
worst is 14.3 ps early). The flow's final clock report, on its own
extraction, reads +39.8 ps for the same register. Run 10 takes this up.
