================================
B0 ECO: the runs that decided it
================================

Every run starts from a routed A0 database, reads the B0 function from
``flow/b0_patch.tcl`` and wires spare gates only, with extraction by the
router's rules for timing. The first runs used the A0 layout of run 09; the
last one, made by ``make signoff`` in run 11, used the A0 layout with the
clock gate copies.

Finding the nets. Flat synthesis renamed the nets of the grant logic, so the
A0 RTL and the A0 final netlist were simulated side by side under the bench
(random, hazards, evict_fill and reset_core, 17,486 cycles, with the aging
flops driven at random on both sides), and every netlist wire was compared with
the RTL signals. ``bank_update[b]``, ``step_take`` and ``victim_match`` have
nets of their own; ``step_present`` and ``s0_evicting`` have none and are
rebuilt from the registers behind the S1 select. The outputs of the two
agreed in every cycle.

=========  ====================================================  ===========================
run        what changed                                          result (SS setup, flow)
=========  ====================================================  ===========================
dev1       ``step_take`` crosses the macro columns through an     -128.7 ps: an INVx1 drives
           inverter pair, NAND2 and NOR2 at the flag              110 um (slew 244 ps)
dev2       the AND of ``step_take`` in an OA22 beside its         -84.7 ps: the NOR2 that
           driver, the other term sent east                       sends it east is slower
dev3       an OA22x2 with its pairs joined as a strong buffer     -1.9 ps: the two NAND2 of
           for ``step_take``, two NAND2 at the flag               the flag 10 um apart
dev4       both NAND2 in one group                                +17.1 ps
dev4       the set-wins function of the adopted patch             +17.2 ps
run 11     the same script on the A0 layout with the gate         +5.5 ps by the flow, +36.7 ps
           copies                                                 by the sign-off command
=========  ====================================================  ===========================

The equivalence checker found one fault on the way: the first netlist took the
synchronized reset with the wrong polarity, and the check answered
NOT-EQUIVALENT at ``apb_prdata[1]``. A side-by-side simulation showed the flag
never set; the root was renamed ``rst_n_sync`` and the fault is gone.

Each final ECO used 17 spare gates in 11 groups (9 for aging, 8 for
``EVICT_HIT``), rerouted 51 nets (the sign-off command counts 53, with the tie
nets), added, removed, moved and resized no cell, and left no router marker.
On the B0 built from run 09's A0, the sign-off command passed frozen (10 of
10), equiv, rtl, routing, slack (33 of 33), electrical, parasitics and
corners; on run 11's B0 it passed frozen, equiv and slack. In every setting
tried (plain, with both resets held, with either synthesis as hints), the
equivalence checker's own proof of the B0 layout against the B0 RTL ended
without an answer.

Run 14 (``14-b0-aging-hold.rst``) adds the kept term of the step-priority flag
(review finding B0-1) to the same script on the same A0 layout: 31 spare gates
in all, 89 nets rerouted, no cell added, removed, moved or resized, and the
flag's set path at +4.7 ps by the flow and +33.9 ps by the sign-off command.
