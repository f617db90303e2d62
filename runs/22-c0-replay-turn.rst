============================================
Run 22: C0 with the replay turn (C0-8)
============================================

The C0 bench measured 8 cycles for a proceed beside a replay for its own bank
(``test=hazards``, the replay released 11 cycles before the proceed), one
over the hit-latency target of 7 (design review, C0-8). The change of commit
92c74fa ages the step in S0 in a cycle in which a replay for its bank holds
S1 and loses the bank, and lends the S0 step's turn to the first replay ahead
of it, once in its wait (``step_lent_q``). A first try that lent the turn to
every such replay was rejected by the grant search before any layout: it let
an update lose its bank in 8 cycles and a fill write in 7. The run then
checked the change in the bench, the models and a layout, in the working
folder. The sign-off command did not run on it here.

Bench and models
================

::

    make c0-bound-check            12 of 12 runs passed; waiting miss 279 of 448,
                                   fill read 2 of 2, update 6 of 7, fill write 4 of 6,
                                   replay 2 of 5, lost step 0 passed by an update
    make test-c0-bound-check       5 passed, 0 failed
    replay trial on its own bank   7 7 7 6 6 6 6 6 6 6 6 6 6 6 6 6 6 (releases -12 to 4),
                                   7 8 7 6 ... before the change
    make -C model grant            every bound holds: update 7, fill 6, replay 5, proceed 4
    make -C model grant-break      fails as it must
    make -C model pipeline_c0      No error found, 2,990,704 states in 168 s (4 threads)
    pipeline_c0.1 to .3            each stops on its named check

Layout in the working folder
============================

Built with ``make c0-views`` on 8 threads in 756 s, from synthesis to the
views. The views under ``views/c0/`` and the picture come from this build.
Flow figures, against run 21:

=========================================  ==============  ==============
figure (flow)                              run 21          run 22
=========================================  ==============  ==============
cells after synthesis                      49,437          48,816
registers after synthesis                  18,060          18,061
cell area at the floorplan                 9,748.9 um2     9,750.9 um2
utilization at the floorplan               56.37%          56.38%
setup at SS, placement (tag class)         +65.9 ps        +61.7 ps
setup at SS, final                         +53.2 ps        +46.8 ps
hold at FF, final                          +13.4 ps        +13.2 ps
cells, final                               62,681          62,296
gcells over the derated capacity           295             229
router violations                          0               0
clock latency at SS, mean                  242.7 ps        259.0 ps
clock skew at SS                           39.7 ps         30.5 ps
=========================================  ==============  ==============

The S1 loop was read at placement at the slow corner before the layout went
on: +61.7 ps after repair (-298.4 ps before it), on the path from
``replay_valid_q`` to ``s0_valid``, as before. After the clock tree, four
clock-gate enables behind ``mem_req_ready`` missed by up to 14.8 ps; routing's
repair closed them, and the worst final path is the memory request address
(``fill_issue_q`` to ``req_line_q``, +46.8 ps), with the S1 loop at +68.3
ps. The ECO stage repaired one endpoint and added 388 cells. The target
check passed: 56.38% at the floorplan, spare groups within 20.1 um, SLVT 8.3%
of 62,296 cells.

The sign-off command did not run on this build. Run 23 built the same layout
again from a clean checkout, and its sign-off failed on the input buffer of
``ix_ctx_ready``, which this layout's placement had taken out; run 24 laid out
C0 with the buffer put back by the ECO stage.
