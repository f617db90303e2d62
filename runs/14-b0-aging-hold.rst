=========================================================
Run 14: B0 with the kept term on the step-priority flag
=========================================================

Review finding B0-1 showed that the first B0 layout clears a bank's
step-priority flag in a cycle of a reserved write slot or of a replay for
another bank, so that a step can lose its bank to an update twice and reach
the intersection unit after 8 cycles (9 behind two or three commits). The B0
RTL patch now keeps the flag through such a cycle (``doc/plan.rst``, section
Revision B0), and ``flow/b0_patch.tcl`` builds the kept term from spare gates.
This run built and signed off that B0 from a clean checkout. A0's design,
flow and constraints are those of release 1.0.

``make signoff-b0 SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
698e3f6 with an empty build folder on a new machine: A0 from synthesis to GDS
(about ten minutes), the B0 source tree, its synthesis, the metal-only ECO on
the A0 database, the B0 GDS and views, the sign-off command on B0 with the
record renewed, the B0 own checks and the B0 equivalence proof beside it. The
A0 run and the whole ``make signoff`` were not repeated: A0's inputs have not
changed since runs 12 and 13, and this build's A0 picture came out identical
to the committed one, with 61,532 placed cells as before.

Results
=======

::

    B0 (signoff/rqc_b0.toml, --record), 2,338 s on 8 threads
    PASS  lock, size, structure, design (14 of 14), frozen (10 of 10),
          parasitics, electrical, slack (33 of 33), corners, lvs, placement,
          grid, equiv, crossings, bench (16 of 16), macros, coverage, power,
          routing, ir, rtl, gatesim (24 of 24), drc, mutants, exceptions,
          clocks (10 of 10), sdc (21 of 21), constrained (19 of 19),
          goals (10 of 10; cells added, removed, moved and resized 0)
    N/A   antenna, rebuilt, levels, faults, record (22 figures written)
    SIGNOFF PASS rqc_b0: 29 passed

    B0 own checks (make signoff-b0 at 698e3f6)
    scan-sim: all 16 chains passed on the B0 final netlist
    gds-compare: PASS: all 23 compared layers are equal; test 3 of 3
    b0-spares: 31 consumed, 659 free in 69 groups
    b0-aging-check: 12 of 12 runs passed; test-b0-aging-check 1 of 1 (the
                    first layout's aging flop loses a bank twice, as it must)
    b0-equivalence (B0 final netlist, copies merged, against the B0 RTL):
                    89 copies merged, 1 hook flop renamed, exit 0 after 51 s

The equivalence checker also ran on the released B0 final netlist (runs 12
and 13) against the B0 RTL of this run, in the working clone: NOT-EQUIVALENT,
exit 1 after 147 s, at ``ix_upd_ready``, so the proof tells the two B0 layouts
apart.

The ECO
=======

The B0 ECO script (``flow/b0_patch.tcl``) took 30 s and wired 31 spare gates:
the 17 of the first B0 layout and 14 for the kept term, which rebuilds each
bank's ``reserved`` from the crossbar's token registers (two NOR2 shared, then
an AO22 for ``reserved``, an OA22 for the kept term and an AO22 for the next
flag value per bank). It added, removed, moved and resized no cell. The router
rerouted 89 nets, cleared the 74 markers of its first pass in three more
passes and left none; no net has an antenna violation. The sign-off command
counts 139 rerouted nets: a comparison of the DEF files that its frozen check
wrote (run after this record's run, outside the flow) finds 31 new nets and
58 whose connections changed, which are the ECO's 89, and 50 nets with the
same connections whose wires the router moved; the frozen check found no
change on the base layers, V7, M8, V8 or M9.

Worst paths by mode and corner
==============================

Read from the sign-off command's report of this run.

=====  ======  =====  =========  =====================================================
mode   corner  check  slack      path
=====  ======  =====  =========  =====================================================
func   SS      setup  +33.9 ps   ``u_evict_fill.replay_bank_oh[0]`` to
                                 ``u_tag.evict_hit_q`` (the flag's set term)
func   SS      hold   +32.5 ps   ``u_xbar.token_bank_oh_q[3]`` to ``token_init_q``
func   TT      setup  +164.4 ps  ``mem_req_ready`` to ``u_evict_fill.victim_beat_q``
func   FF      setup  +215.6 ps  ``mem_req_ready`` to a copy of ``u_req_data_gate``
func   FF      hold   +13.1 ps   ``u_xbar.token_bank_oh_q[3]`` to ``token_init_q``
shift  SS      setup  +458.1 ps  ``u_step_fe.s0_payload[28]`` to ``scan_out[6]``
shift  FF      hold   +13.1 ps   as func FF hold
=====  ======  =====  =========  =====================================================

The flow's own extraction gave the flag's set path 4.7 ps at SS (5.5 ps in
the first B0 layout); the sign-off command's extraction gives it 33.9 ps.
The five hook flops have 44.5 ps or more of hold slack at the fast corner by
the flow.

Before and after
================

==========================  =================  ==================  ========
figure                      run 12 B0 (first   run 14 B0           limit
                            layout)            (kept term)
==========================  =================  ==================  ========
spare gates used, free      17, 673            31, 659
nets rerouted (flow, sign)  51, 53             89, 139
setup slack at SS           +35.6 ps           +33.9 ps            0
hold slack at FF            +13.0 ps           +13.1 ps            0
port skew at SS             18.3 ps            18.2 ps             50 ps
static IR drop, VDD         0.71%              0.71%               2%
power (workload, TT)        94.8 mW            94.7 mW
wire length                 883,753 um         884,539 um
hit latency, workload       5                  5                   7
aging hit latency           6                  6                   7
aging-slot latency, one     8 (directed run)   7                   7
commit or a replay
the same, two or three      9 (directed run)   8                   8
commits
mutants (all, control)      93.3%, 90%         93.3%, 95%          85%, 70%
coverage (lines, branches)  99.7%, 99.6%       99.7%, 99.6%        90%
B0 synthesis cells          47,665             48,077
==========================  =================  ==================  ========

The two aging-slot figures are new FIGURE lines of the B0 bench
(``aging_slot_latency_cycles`` and ``aging_slot_more_latency_cycles``), whose
limits in the bench are 7 and 8; the first layout's figures come from the same
trials run on its RTL, where the bench fails. The surviving mutants on the B0
RTL are 7 (a clock gate's inverted clock) and 13 (the reset write of one
set's pseudo-LRU bits sent to another bank) among all mutants, and 106 (the
redundant update term) among those of the control logic;
``doc/design_review.rst`` (section Surviving mutants) gives each outcome.

Not run in this record: the A0 sign-off and the A0 own checks (unchanged
inputs; runs 12 and 13 stand for A0), and the continuous-integration script
as a whole.
