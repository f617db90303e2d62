=====================================================
Run 12: both revisions, one sign-off run at a time
=====================================================

A fresh clone of commit 8627834 (the pending list emptied, otherwise the
design and flow of run 11) ran ``make signoff SIGNOFF_FLAGS=--record``. It
built A0 from synthesis to GDS and views, then the B0 tree, the metal-only ECO,
the B0 GDS and views, and both layouts came out identical to run 11's (same
stage hashes, the same pictures and LEF as committed). Two faults of the
project stopped it, and were fixed in the same clone before the sign-off runs
that count:

- The B0 sign-off run started before the B0 synthesis netlist existed, since
  only the background proof asked for ``b0-synth``; its size and equiv
  checks found no ``build/b0/synth/rqc.v``. ``make signoff`` now builds it
  first (commit bce6291).
- The A0 run, the B0 run and the own checks side by side, with equivalence
  experiments beside them, ran the machine out of memory: the kernel killed
  the B0 run, then the A0 run after 11 checks had passed. Each
  sign-off run holds 11 to 14 GB in its main process, and the whole machine
  reached 28 GB with one run and the own checks. ``make signoff`` now runs the
  B0 sign-off after the A0 one (commit 7429899).

The sign-off runs of this record then ran in the same clone on the same build
(every stage reported its inputs unchanged): ``make signoff
SIGNOFF_FLAGS=--record`` at commit 7429899 for A0 and the own checks, and the
B0 run by hand with the same command line
(``signoff run signoff/rqc_b0.toml -j 8 --out build/signoff/b0 --record``),
started beside the A0 run's last 25 minutes, when that run was down to its
two single-thread constraint audits and 16 GB; the recipe's shell was stopped
first so that make would not start a second B0 run. The machine then peaked
at 42.5 GB.

Results
=======

::

    A0 (signoff/rqc.toml)
    PASS  lock, rebuilt (4 of 4), size, design, placement, structure, grid,
          crossings, bench (16 of 16), equiv, coverage, macros, lvs,
          parasitics, electrical, slack (33 of 33), corners, rtl, routing,
          power, gatesim (24 of 24), ir, drc, mutants, exceptions,
          clocks (10 of 10), sdc (21 of 21), constrained (19 of 19),
          goals (6 of 6)
    N/A   frozen, antenna, levels, faults, record (18 figures written)
    SIGNOFF PASS rqc: 29 passed (4,822 s on 8 threads)

    B0 (signoff/rqc_b0.toml)
    PASS  lock, design, size, structure, bench (16 of 16), equiv, placement,
          grid, crossings, frozen (10 of 10), coverage, parasitics,
          electrical, slack (33 of 33), corners, macros, lvs, power, ir,
          routing, gatesim (24 of 24), rtl, drc, mutants, exceptions,
          clocks (10 of 10), sdc (21 of 21), constrained (19 of 19),
          goals (10 of 10, cells added, removed, moved and resized 0)
    N/A   antenna, rebuilt, levels, faults, record (20 figures written)
    SIGNOFF PASS rqc_b0: 29 passed (4,931 s on 8 threads)

    own checks (make signoff at 7429899)
    scan-sim: all 16 chains passed on the A0 and on the B0 final netlist
    xcheck-netlist, xcheck-rtl: passed
    targets: passed (utilization 55.99%, spare reach 20.0 um, SLVT 4.3%),
             test-check-targets 1 of 1, test-merge-gate-copies 3 of 3
    gds-compare: PASS: all 23 compared layers are equal; test 3 of 3
    b0-spares: 17 consumed, 673 free in 69 groups
    equivalence-final (A0 final netlist, copies merged): exit 0 after 52 s
    b0-equivalence: exit 2 after 184 s (fixed after this run, see below)

    proofs again at commit 83c6840, same clone and build
    equivalence-final: exit 0 after 56 s; b0-equivalence: 5 hook flops
    renamed in the hints, exit 0 after 82 s; test-b0-equivalence: exit 1 as
    required (209 s); test-ladder-names 2 of 2; test-merge-gate-copies 3 of 3

The two equivalence proofs of the final netlists are new. The checker pairs no
register under a clock gate copy, so on the final netlists as written it had
ended without an answer since the copies came in (``4134 registers have no
partner``). ``scripts/merge_gate_copies.py`` merges each copy into its gate
after checking that all its inputs come from the gate's own sources, and the
merged A0 netlist was proved equal to the RTL. The B0 proof still failed,
because the B0 synthesis names its five hook flops after another flop kind
than the A0 flops that the ECO keeps, so its hints named no register of the
netlist. With those five names mapped in the hints' copy (commit 6782fd7), the
merged B0 netlist was proved equal to the B0 RTL in 68 s, and the A0 final
netlist against the B0 RTL gives exit 1 at ``ix_upd_ready``, as it must.

Worst paths by mode and corner
==============================

Read from the sign-off command's timing reports of A0. B0's are the same paths within
0.4 ps (setup +35.6 ps at SS, hold +13.0 ps at FF).

=====  ======  =====  =========  =====================================================
mode   corner  check  slack      path
=====  ======  =====  =========  =====================================================
func   SS      setup  +35.7 ps   ``u_evict_fill.fill_issue_q[0]`` to ``req_line_q[21]``
func   SS      hold   +32.3 ps   ``u_xbar.token_bank_oh_q[3]`` to ``token_init_q``
func   TT      setup  +164.7 ps  ``mem_req_ready`` to ``u_evict_fill.victim_beat_q``
func   FF      setup  +215.9 ps  ``mem_req_ready`` to a copy of ``u_req_data_gate``
func   FF      hold   +13.0 ps   ``u_xbar.token_bank_oh_q[3]`` to ``token_init_q``
shift  SS      setup  +458.1 ps  ``u_step_fe.s0_payload[28]`` to ``scan_out[6]``
shift  FF      hold   +13.0 ps   as func FF hold
=====  ======  =====  =========  =====================================================

Figures
=======

==========================  ===========  ==========  ==========  ========
figure                      run 09 (A0)  run 12 A0   run 12 B0   limit
==========================  ===========  ==========  ==========  ========
setup slack at SS           +38.1 ps     +35.7 ps    +35.6 ps    0
hold slack at FF            +12.6 ps     +13.0 ps    +13.0 ps    0
port skew at SS (sign-off)  41.5 ps      18.2 ps     18.3 ps     50 ps
clock latency at SS (flow)  348 ps       255 ps      255 ps
clock skew at SS (flow)     65.3 ps      33.0 ps     33.0 ps
static IR drop, VDD         0.77%        0.71%       0.71%       2%
power (workload, TT)        94.6 mW      95.8 mW     94.8 mW
placed cells                63,098       61,532      61,532
cell area                   10,745 um2   10,671 um2  10,671 um2
wire length                 879,528 um   883,182 um  883,753 um
mutants (all, control)      93.3%, 90%   96.7%, 95%  93.3%, 90%  85%, 70%
==========================  ===========  ==========  ==========  ========

The port skew figure is the sign-off command's, and its worst register is
now ``u_evict_fill.req_line_q[5]``, 18.2 ps after the mean, where run 09 had
the fill state register 41.5 ps after it. B0 adds 571 um of wire on M2 to M7
(51 nets). Its workload power reads 1 mW below A0's; the cause was not
looked into.

Both sign-off runs spent most of their time in the two constraint audits
(one thread each, about 65 minutes); the other checks were done after 40
minutes.
