====================================================================
Run 23: C0 record run from a clean checkout, failed on a port buffer
====================================================================

A fresh clone of commit 0db52da, with an empty build folder, ran ``make
signoff-c0 SIGNOFF_FLAGS=--record``: the C0 source tree, its synthesis at
1000 ps, the layout in ``build/pnr_c0`` and the views, the sign-off command
with ``--record``, the equivalence proof of the final netlist beside it and
C0's own checks after it. The build took about 10 minutes on 8 threads and
came out equal to run 22's: the same flow figures, and views equal to those
committed under ``views/c0/`` (``rebuilt`` 4 of 4).

Verdict
=======

::

    SIGNOFF FAIL rqc_c0 (not signed off): 28 passed; failed: electrical;
      not applicable: frozen, antenna, levels, faults, record
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: ix_ctx_ready
    PASS  goals        12 of 12 items passed
    PASS  mutants      2 of 2 items passed: 27 of 30 caught, 19 of 20 in
            control logic; survivors 7, 13, 29 and 108

The run wrote C0's rows into ``runs/signoff.csv`` of the clone in spite of its
verdict; they were not committed.

Cause
=====

The input port ``ix_ctx_ready`` reached an AND3 and an OR2 of the link's
control directly. ``buffer_ports`` put a buffer behind it at placement, and
the placement's repair (design rules, then setup) took that buffer out again,
on the port's paths into the link's clock-gate enables: the placed netlist
(``3_place.v``) already had the port on the two gates. The hold repair after
the clock tree put a hold cell in front of a third load, and the two gates
stayed on the port. Run 20's layout of the earlier C0 RTL had kept the buffer.

A probe of the final database with the same rule as the check (every load of
a data input a buffer or an inverter, clock ports left out) found
``ix_ctx_ready`` alone. On A0's placed database the same probe finds
``mem_rsp_data[229]``, whose buffer placement also took out; the clock tree's
hold cells put one in front of its flop, and A0's final netlist passes.

Fix
===

Commits 50c58ec and 1946ca6: the ECO stage puts a buffer back between such a
port and its other loads (``mend_port_buffers`` in ``flow/checks.tcl``),
inside its incremental routing, and its setup repair then removes no buffer;
the final stage stops on any such port (``check_port_buffers``). Where every
data input keeps its buffer at the ECO stage, nothing changes, so A0, B0 and
the speed grade build as released. A first version of 50c58ec mended after
every repair; on the placed databases it put buffers on ``clk`` and
``apb_clk`` before the clock tree and on ``scan_en``, and was stopped within
minutes and replaced by 1946ca6 before any run used it. The flow case
``unbuffered_input`` of ``make test-flow-checks`` moves the loads of
``ix_ctx_ready``'s buffer onto the port and must stop the check (commit
9c869d9).

Figures
=======

Read from the sign-off command's report of this run; run 24 lays out the
same design with the buffer put back and records C0.

==================================  ==============  ==============
figure                              limit           C0 (run 23)
==================================  ==============  ==============
setup at SS                         >= 0            +59.6 ps
hold at FF                          >= 0            +12.9 ps
power at the workload (TT)          reported        95.2 mW
cells after synthesis               reported        48,816
cell area                           reported        10,812.6 um2
wire length                         reported        866,863 um
waiting miss (bench, worst run)     448 cycles      11
fill read behind write requests     2               1
fill write beside updates           1 lost cycle    1
proceed beside a same-bank replay   7 cycles        7
aging slots (one, two or three)     7 cycles        7, 7
==================================  ==============  ==============

Own checks
==========

Every own check of C0 passed in this clone:

::

    equivalence of the final netlist: 92 clock-gate copies merged, exit 0 after 29 s
    scan shift: all 16 chains passed
    xcheck-rtl: passed; xcheck-netlist: passed on build/pnr_c0/6_final.v
    utilization at the floorplan: 56.38% (target 56.0%)
    farthest instance from a spare group: 20.1 um (limit 25.0 um)
    SLVT share: 8.3% of 62296 cells (limit 32.0%)
    c0-bound-check: 12 of 12 runs passed; worst waiting miss 279 of 448,
      fill read 2 of 2, update 6 of 7, fill write 4 of 6, replay 2 of 5,
      lost step 0 passed by an update
    test-c0-bound-check: 5 passed, 0 failed
    test-c0-bench-on-b0: 11 passed, 0 failed

Mutant 29
=========

Survivor 29 inverts the reset value of ``step_lent_q``, the flop that C0-8
added. The flop is read only where ``step_priority_q[0]`` is set (the lend
term) and in its own next state, which ``s0_valid`` gates. Both are cleared
by the same core reset, so in the first cycle after a reset the inverted value
meets a cleared flag and a clear ``s0_valid`` and is overwritten with zero.
That was a reading of the RTL in this run; ``check_lent_reset.sh`` proves it
since (``tests/cases/mutants/README.rst``, section Mutant 29 of C0).
