=============================================
Run 07: make signoff from a clean checkout
=============================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
2f3524e: synthesis, floorplan, power grid, placement, clock tree, routing,
ECO, fill and GDS, then the sign-off command over every check in both modes
at the slow, typical and fast corners, then the scan shift simulation and the
four-state reset checks on the final netlist. It took 5,920 s, of which the
sign-off command took about 95 minutes, most of it the constraint audit.
``signoff.csv`` in this folder holds the figures that the run recorded.

The layout: core 184.68 x 213.84 um, 60,211 cells (taps and fill left out),
10,547 um2 of cells, 58.58% utilization, no router violation and no checker
marker. By the flow's own timing, setup +36.0 ps at SS and hold +10.8 ps at FF.

Verdict and report lines
========================

::

    PASS  lock, size, design, placement, grid, lvs, macros, bench, coverage,
          parasitics, electrical, slack (33 of 33), corners, routing, drc,
          mutants, exceptions, clocks, sdc, constrained, goals
    FAIL  structure    5 constant outputs not listed ... mem_req_addr[0] ... [4]
                       132 unread inputs not listed ... apb_paddr[0], apb_paddr[1],
                       ix_upd_data[248] ... and 127 more
    FAIL  crossings    120 crossings with no [[crossing]] entry
    ERROR power        the workload test=workload fails on the final netlist:
                       ... state row 0x...7b47e335..., expected 0x...7b476335...
    ERROR ir           (the same)
    FAIL  equiv        1 of 2120 macro inputs differ from the synthesised netlist:
                       g_bank[0].u_bank.u_state_ram.u_ram/wd_in[143]
    FAIL  gatesim      13 of 24 items passed: every run fails on the final netlist
    FAIL  rtl          1 of 2120 macro inputs differ from the RTL (the same pin)
    N/A   frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL rqc (not signed off): 21 passed; failed: gatesim, equiv, rtl,
    structure, crossings, power, ir

    scan-sim: passed on build/pnr/6_final.v (all 16 chains)
    xcheck-netlist: passed; xcheck-rtl: passed

Figures: setup slack 46.7 ps, hold slack 6.1 ps, clock latency 318 ps, clock
skew 38.3 ps, port skew 17.7 ps, 47,896 logic cells, wire 848,701 um.
Mutation testing caught 28 of 30 mutants overall and 18 of 20 in control
logic, and coverage was 99.7% of lines and 99.6% of branches.

Worst paths by mode and corner
==============================

=====  ======  =====  ==========  ==============================================
mode   corner  check  slack       path
=====  ======  =====  ==========  ==============================================
func   SS      setup  +46.7 ps    ``u_evict_fill.fill_retire_q[0]`` to
                                  ``u_evict_fill.replay_hit[34]``
func   SS      hold   +15.4 ps    ``sh_step_cmd[5]`` to the step skid buffer
func   FF      setup  +209.4 ps   ``mem_req_ready`` to ``u_evict_fill.req_line_q[18]``
func   FF      hold   +6.1 ps     ``mem_rsp_data[189]`` to the fill buffer
shift  SS      setup  +476.7 ps   ``u_evict_fill.fill_state_q[141]`` to ``scan_out[1]``
shift  SS      hold   +27.9 ps    a scan shift path into ``u_xbar.token_hit_q[118]``
shift  FF      setup  +723.7 ps   ``link_out_q[237]`` to ``ix_ctx_data[237]``
shift  FF      hold   +10.9 ps    a scan shift path between two victim buffers
=====  ======  =====  ==========  ==============================================

Diagnosis and fixes
===================

One flipped bit explains equiv, rtl, gatesim, power and ir. Placement's repair
had removed the buffer in front of ``scan_out[13]`` and shared an inverter
between that port and ``wd_in[143]`` of bank 0's state macro. After the clock
tree, the flow reorders each scan chain by clock leaf and moves the chain's end
to its new last flop, and it moved that shared inverter's input with it, so
bit 143 of bank 0's state row took a scan flop's value. The equivalence
checker found the same pin on a final netlist built from the same commit
(NOT-EQUIVALENT). The
flow now moves a chain's end only at a pin whose path to ``scan_out`` serves
the port alone (commit c7b61fd), and the final netlist of the next layout is
proved equal to the synthesized one. A whole sign-off run on it has not been
made yet.

The structure and crossings failures were missing configuration. The
constant and unread ports that the specification defines are now under
``[[allow]]``, with reasons. The two handshakes and the two reset
synchronizers are listed as crossings, and ``signoff run --only crossings`` on
this run's layout then passed 7 of 7 items. The structure check has not been
run again.

Static IR drop and power were not measured, since the workload did not pass on
the final netlist.

The crossings report of this run also showed only bit 0 of the STATUS clear
path: synthesis had removed the clear pulse registers 7:1, which nothing reads
in A0, while B0 needs bit 1 to clear EVICT_HIT from spare cells. They are now
kept (commit de295a6, +14 flops), which widened the frozen core to
184.788 um.
