================================
Run 06: first whole sign-off
================================

The first run of the sign-off command over every check was made on the GDS
of run 05 with slew and capacitance margins in the routing repair (setup
+44.5 ps at SS, hold +7.7 ps at FF by the flow's own timing, no router or
checker marker, 65,513 cells, 59.44% utilization). It took 4,580 s and ended
in SIGNOFF FAIL.

Passed: lock, design, size, bench (16 of 16), coverage, placement, lvs,
grid, electrical (13 of 13), corners, macros, drc, routing and goals.
Antenna is N/A on ASAP7.

The failures, with their causes:

========================  ====================================================
check                     cause and fix
========================  ====================================================
rtl, structure,           Yosys stopped on the final netlist: "Cannot add cell
crossings, equiv,         `\spare0_tie' because a signal with the same name
power, ir, gatesim        was already created". The tie net of each spare group
(error); parasitics       had the name of the group's tie cell. The net is now
(fail)                    ``spare<N>_low``.
slack                     hold at FF -0.9 ps on ``mem_rsp_data[81]`` into the
                          fill buffer, 3 of 37,894 endpoints, 1.8 ps in all,
                          where the flow read +7.7 ps. The flow now keeps a
                          hold margin of 10 ps at global routing, and the ECO
                          stage repairs hold below 5 ps.
sdc, exceptions,          "openroad had not finished after 60 minutes" in the
clocks, constrained       constraint audit, which traces each of the 1,031
(error)                   input ports alone at 1.4 to 1.7 s each, twice. The
                          configuration now sets ``patience = 3``.
record (error)            ``runs/signoff.csv`` had no row yet; it is written by
                          a run with ``--record``.
mutants                   83.3% of 30 caught, against 85%. The bench now
                          checks the victim choice, which the specification
                          fixes since, and catches 28 of 30 (93.3%).
========================  ====================================================

Figures of this run: setup slack 55.7 ps, hold slack -0.9 ps, cell area
10,886 um2, core 39,492 um2, wire length 830,160 um, 48,005 synthesized cells.

An experiment on the same placement reordered the scan chains by clock leaf
after the tree. Hold cells at the tree fell from 5,104 to 1,425, and the
shift-mode hold TNS at FF before repair from -6,874 ps to -273 ps, so the
flow now reorders the chains after clock-tree synthesis.
