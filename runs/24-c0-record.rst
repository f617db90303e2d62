=================================================================
Run 24: C0 with its port buffer, the record from a clean checkout
=================================================================

A fresh clone of commit 1946ca6, with an empty build folder, ran ``make
signoff-c0 SIGNOFF_FLAGS=--record``, as run 23 had at 0db52da. 1946ca6 adds
the ECO stage's mend of input ports that lost their buffer (run 23). The
stages up to routing came out as run 23's; the ECO stage put a buffer back in
front of ``ix_ctx_ready``'s two logic loads::

    port buffer: ix_ctx_ready put back in front of _076287_/B, _058024_/A

and the final stage's ``check_port_buffers`` passed. Builds of A0 and of the
speed grade with the same commit, in the working folder, printed no such line
and drew layout pictures equal to the committed ones, so their layouts are
as released (release 1.3 rebuilt all three and compared them by the record,
run 25).

Verdict
=======

::

    SIGNOFF FAIL rqc_c0 (not signed off): 28 passed; failed: rebuilt;
      not applicable: frozen, antenna, levels, faults, record
    FAIL  rebuilt      1 of 4 items passed
            fail views/c0/rqc_fast.lib: 9 entries differ from build/c0_views/rqc_fast.lib:
            rqc/ix_ctx_ready/capacitance (12.3797 against 12.5776) ... (slow and typical alike)
    PASS  electrical   13 of 13 items passed
    PASS  goals        12 of 12 items passed
    PASS  mutants      2 of 2 items passed: 90% (27 of 30), 95% in control logic
            (19 of 20); survivors 7, 13, 29 and 108

``rebuilt`` compared the views committed from run 22's layout, which had no
buffer on ``ix_ctx_ready``, with this build's: the port's input capacitance is
the buffer's now. The views and the layout picture of this build were
committed (2b1eec6), and this run's figures are C0's record (65c0a9c). Every
other check passed.

Figures
=======

Read from the sign-off command's report of this run.

==================================  ==============  ==============  ==============
figure                              limit           run 23          run 24
==================================  ==============  ==============  ==============
setup at SS                         >= 0            +59.6 ps        +46.5 ps
worst setup path                                    (not read)      ix_ctx_ready to
                                                                    a link clock-gate
                                                                    enable
hold at FF                          >= 0            +12.9 ps        +12.9 ps
port skew at SS (clk)               50 ps           (not read)      12.3 ps
clock skew, latency at SS                           (not read)      28.3 ps, 258.8 ps
static IR drop                      2%              (not read)      0.71%
power at the workload (TT)          reported        95.2 mW         95.2 mW
coverage (lines, branches)          90%             (not read)      99.5%, 99.3%
cells after synthesis               reported        48,816          48,816
cell area                           reported        10,812.6 um2    10,812.7 um2
wire length                         reported        866,863 um      866,913 um
waiting miss (bench, worst run)     448 cycles      11              11
fill read behind write requests     2               1               1
fill write beside updates           1 lost cycle    1               1
proceed beside a same-bank replay   7 cycles        7               7
aging slots (one, two or three)     7 cycles        7, 7            7, 7
==================================  ==============  ==============  ==============

The buffer costs 13 ps on the port's paths into the link's clock-gate enables,
which became the worst setup path; by the flow's extraction the final setup
slack is +45.8 ps and hold +13.2 ps, and the ECO stage repaired one endpoint
and added 389 cells.

Own checks
==========

::

    equivalence of the final netlist: 92 clock-gate copies merged, exit 0 after 30 s
    scan shift: all 16 chains passed
    xcheck-rtl: passed; xcheck-netlist: passed on build/pnr_c0/6_final.v
    utilization at the floorplan: 56.38% (target 56.0%)
    farthest instance from a spare group: 20.1 um (limit 25.0 um)
    SLVT share: 8.3% of 62297 cells (limit 32.0%)
    c0-bound-check: 12 of 12 runs passed; worst waiting miss 279 of 448,
      fill read 2 of 2, update 6 of 7, fill write 4 of 6, replay 2 of 5,
      lost step 0 passed by an update (3,131 checks)
    test-c0-bound-check: 5 passed, 0 failed
    test-c0-bench-on-b0: 11 passed, 0 failed
