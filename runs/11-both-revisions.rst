===================================================
Run 11: both revisions from a clean checkout
===================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=6`` ran in a fresh clone
of commit e7722b2: A0 from synthesis to GDS and its hand-off views, the B0
source tree, its synthesis, the metal-only ECO on the A0 database, the B0 GDS
and views, then the sign-off command on both revisions side by side, the B0
equivalence proof and the project's own checks. The A0 layout came out
identical to run 10's.

About 15 minutes into the two sign-off runs, the machine ran out of memory
(47 GB, shared with run 10's sign-off and checks of this session) and the
kernel killed the B0 run. It was started again by hand on the same files and
then stopped, so that the A0 run could finish; partial runs of the B0
configuration on the same layout took its place. The A0 run had not reached
its verdict when this record was written.

Results
=======

::

    A0 (signoff/rqc.toml, whole run, still running at this record)
    PASS  lock, rebuilt (4 of 4), design, size, structure, placement, grid,
          crossings, equiv, lvs, bench (16 of 16), coverage, electrical,
          parasitics, slack (33 of 33), corners, macros, power, ir, rtl,
          routing, gatesim (24 of 24)
    B0 (signoff/rqc_b0.toml, partial runs on run 11's B0 layout)
    PASS  frozen (10 of 10), equiv (6 of 6)       --only frozen,equiv
    PASS  slack (33 of 33)                        --only slack,routing,drc,goals

    scan-sim: all 16 chains passed on the A0 and on the B0 final netlist
    xcheck-netlist, xcheck-rtl: passed
    targets: passed (SLVT 4.3% of 61,532 cells, spare reach 20.0 um)
    gds-compare: PASS: all 23 compared layers are equal
    test-gds-compare: 3 passed, 0 failed
    b0-spares: 17 consumed, 673 free in 69 groups
    b0-equivalence: INCONCLUSIVE (exit 2) after 3,197 s

The frozen check found no cell added, removed, moved or resized, and placement,
base layers, ports, pins, pin order, outline and V7 to M9 unchanged. The
equivalence checker's own proof of the B0 layout against the B0 RTL, with
both resets held at the start, used up its budget without finding a relation
between the registers; the sign-off command's equiv proves the same layout
equal to the synthesized B0 RTL.

Worst paths by mode and corner
==============================

The same paths lead in A0 and B0; B0 is within 0.4 ps of A0 on each.

=====  ======  =====  =========  =====================================================
mode   corner  check  slack A0   path
=====  ======  =====  =========  =====================================================
func   SS      setup  +35.7 ps   ``u_evict_fill.fill_issue_q[0]`` to ``req_line_q[21]``
func   SS      hold   +32.3 ps   ``u_xbar.token_bank_oh_q[3]`` to ``token_init_q``
func   FF      setup  +215.9 ps  ``mem_req_ready`` to a copy of ``u_req_data_gate``
func   FF      hold   +13.0 ps   as func SS hold
shift  SS      setup  +458.1 ps  ``u_step_fe.s0_payload[28]`` to ``scan_out[6]``
shift  FF      hold   +13.0 ps   as func SS hold
=====  ======  =====  =========  =====================================================

The B0 paths through spare gates: the ``EVICT_HIT`` set path (from
``u_evict_fill.replay_bank_oh[0]`` through ``step_take`` and four spare gates)
has +36.7 ps at SS, and the aging flops' inputs +414 ps and more. The flow's
own extraction had given the set path +5.5 ps.

Not judged in this run by the time of this record: the A0 checks drc,
mutants, the constraint audit (exceptions, sdc, constrained), clocks with
port skew, goals and record, and on
B0 everything but frozen, equiv and slack. No ``--release`` run was made.
