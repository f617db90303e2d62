==============================================================
Run 17: A0, B0 and the 1.125 GHz grade from a clean checkout
==============================================================

A fresh clone of commit 4577244, with an empty build folder, ran ``make
signoff SIGNOFF_FLAGS=--record`` on this machine: A0 from synthesis to GDS
and views, the B0 source tree, its synthesis, the metal-only ECO, the B0 GDS
and views, then the speed grade's source tree, its synthesis at 888.8 ps, its
layout from the same scripts in ``build/pnr_fast`` and its views. The
sign-off command then ran on A0 with the A0 own checks and proofs beside it,
on B0 with the grade's proof and own checks beside it, and on the grade.

The run was first started at 295aff2 and stopped during the A0 sign-off run,
when B0's own checks gained the four-state reset check and the target check
(4577244); the layouts and every stage's hash were kept, so the clone went on
from the same build. A0's final netlist and DEF came out identical to run
14's, and the grade's to the layout of run 16 with the output cones in SLVT.
The records of A0 and B0 were rewritten unchanged, and the grade got its
first rows.

Results
=======

::

    A0 (signoff/rqc.toml, --record)
    PASS  lock, rebuilt (4 of 4), size, design, structure, crossings,
          placement, grid, equiv, bench (16 of 16), coverage, macros, lvs,
          parasitics, electrical, slack (33 of 33), corners, power, routing,
          gatesim (24 of 24), ir, rtl, drc, mutants, exceptions,
          clocks (10 of 10), sdc (21 of 21), constrained (19 of 19),
          goals (6 of 6)
    N/A   frozen, antenna, levels, faults, record (18 figures written)
    SIGNOFF PASS rqc: 29 passed

    B0 (signoff/rqc_b0.toml, --record)
    PASS  lock, size, structure, design (14 of 14), equiv, placement,
          frozen (10 of 10), crossings, grid, lvs, parasitics, electrical,
          slack (33 of 33), corners, coverage, bench (16 of 16), macros,
          routing, rtl, power, gatesim (24 of 24), ir, drc, mutants, clocks
          (10 of 10), exceptions, sdc (21 of 21), constrained (19 of 19),
          goals (10 of 10; cells added, removed, moved and resized 0)
    N/A   rebuilt, antenna, levels, faults, record (22 figures written)
    SIGNOFF PASS rqc_b0: 29 passed

    rqc_fast (signoff/rqc_fast.toml, --record)
    PASS  lock, rebuilt (4 of 4), size, design (14 of 14), structure,
          crossings, placement, grid, equiv, lvs, parasitics, electrical,
          slack (33 of 33), corners, bench (16 of 16), macros, coverage, rtl,
          routing, power, gatesim (24 of 24), drc, ir, mutants, exceptions,
          clocks (10 of 10), sdc (21 of 21), constrained (19 of 19),
          goals (6 of 6)
    N/A   frozen, antenna, levels, faults, record (22 figures written)
    SIGNOFF PASS rqc_fast: 29 passed

    make signoff: 112 min 38 s in all, with exit 0

    own checks (make signoff at 4577244)
    A0:  scan-sim 16 of 16 chains; xcheck-rtl and xcheck-netlist passed;
         targets passed (utilization 55.99%, spare reach 20.0 um, SLVT 4.3%
         of 61,532 cells); equivalence-final: 89 copies merged, exit 0
    B0:  scan-sim 16 of 16 chains; xcheck-rtl and xcheck-netlist of the B0
         RTL and final netlist passed; b0-check-targets passed (A0's
         floorplan and placement, B0's clock report and netlist: SLVT 4.3%
         of 61,532 cells); gds-compare: 23 layers equal; b0-spares: 31
         consumed, 659 free in 69 groups; b0-aging-check 12 of 12;
         b0-equivalence: exit 0
    rqc_fast: scan-sim 16 of 16 chains; xcheck-rtl and xcheck-netlist
         passed; targets passed (utilization 56.07%, spare reach 20.1 um,
         SLVT 12.6% of 63,237 cells); fast-equivalence: 84 copies merged,
         17 of them after their rebuilt enables were proved, exit 0
    tests: test-b0-equivalence (exit 1 as required), test-check-targets,
         test-merge-gate-copies 6 of 6, test-ladder-names 2 of 2,
         test-gds-compare 3 of 3, test-b0-aging-check 1 of 1

Figures
=======

==========================  ============  ============  ============  ============
figure                      A0            B0            rqc_fast      limit
==========================  ============  ============  ============  ============
period                      1000 ps       1000 ps       888.8 ps
setup slack at SS           +35.7 ps      +33.9 ps      +24.6 ps      0
hold slack at FF            +13.0 ps      +13.1 ps      +11.9 ps      0
port skew at SS             18.2 ps       18.2 ps       19.7 ps       5% of period
clock latency at SS         255.5 ps      255.5 ps      255.9 ps
static IR drop              0.71%         0.71%         1.04%         2%
power (workload, TT)        95.8 mW       94.7 mW       106.1 mW
synthesis cells             48,102        48,077        48,521
placed cells                61,532        61,532        63,237
SLVT share (final cells)    4.3%          4.3%          12.6%         32%
wire length                 883,182 um    884,539 um    889,633 um
mutants (all, control)      96.7%, 95%    96.7%, 95%    96.7%, 95%    85%, 70%
coverage (lines, branches)  99.7%, 99.6%  99.7%, 99.6%  99.7%, 99.6%  90%
==========================  ============  ============  ============  ============

A0's and B0's figures equal those of runs 12, 14 and 15, but for B0's mutants:
93.3% of all mutants were caught in run 14 and 96.7% here, where the sign-off
command drew and set aside its mutants anew.

Worst paths of the grade
========================

Read from the sign-off command's timing reports of ``rqc_fast``.

=====  ======  =====  =========  =====================================================
mode   corner  check  slack      path
=====  ======  =====  =========  =====================================================
func   SS      setup  +24.6 ps   ``mem_req_ready`` to the enable of a copy of
                                 ``u_req_data_gate`` (a ready input that drives a
                                 clock-gate enable inside the port budget)
func   SS      hold   +29.9 ps   ``mem_req_data_q[64]`` to ``mem_req_data_q[84]``
func   TT      setup  +104.5 ps  as func SS setup
func   FF      setup  +143.6 ps  as func SS setup
func   FF      hold   +11.9 ps   ``u_evict_fill.replay_set_oh[0]`` to
                                 ``replay_set_oh[4]``
shift  SS      setup  +391.8 ps  ``u_evict_fill.replay_oh_q[7]`` to ``scan_out[1]``
shift  FF      hold   +11.9 ps   as func FF hold
=====  ======  =====  =========  =====================================================

The grade's layout by class, from the tables that its stages wrote in this
run (``build/pnr_fast/reports/*_classes*.rpt``): worst setup slack at SS in
ps, with failing endpoints where there are any. The columns are placement
before the setup repair, placement, detailed route and the final database;
all four time the slow corner in the flow's own sessions.

=================  ==================  =========  =====  =====
class              placement, before   placement  route  final
=================  ==================  =========  =====  =====
tag and grant      -100.9 (2,167)      +55.3      +34.7  +34.7
stack              -79.3 (547)         +83.5      +40.3  +40.3
crossbar           -56.0 (9)           +38.2      +61.1  +61.1
evict and request  -84.3 (177)         +53.7      +37.0  +37.0
ports, west        -18.1 (1)           +24.7      +20.7  +25.3
ports, east        +52.7               +80.1      +49.1  +53.7
ports, south       -8.6 (1)            +12.2      +13.5  +18.0
=================  ==================  =========  =====  =====

The cause of the failing endpoints before repair, the fix and the variants
that were judged are in run 16: the wide fan-out of the replay valid register
that synthesis leaves to layout, closed by the setup repair at placement, and
the south edge's port paths, eased by the SLVT output cones. The sign-off
command's worst path, a ready input into a clock-gate enable, reads +24.6 ps
there against +18.0 ps for the flow's worst, an input of ``mem_rsp_data``.

A probe outside the flow on the same layout, with the fast corner alone: of
the grade's 4,194 hold cells, 3,274 sit between the shader, link and memory
input ports and their registers; the 780 paths from the data inputs
(``mem_rsp_data``, ``sh_step_payload``, ``ix_upd_data``) have +15.9 ps of hold
slack at FF at worst, and 60 of them more than 40 ps.

Not run in this record: the continuous-integration script (run in a clone of
295aff2 beside this run, ``runs/ci-side-by-side.rst``).
