=========================================================
Run 16: first read of the speed grade at 1.125 GHz
=========================================================

The speed grade ``rqc_fast`` runs B0's function at 888.8 ps in the A0 outline
(``doc/plan.rst``, section Speed grade at 1.125 GHz). This run read what the
shorter period does to the block before anything was changed for it, judged
one threshold-voltage plan at placement and after routing, and screened the
chosen layouts with the sign-off command.

Every layout of this run was built in the working folder while the scripts
that landed in f4a59f5 were written: the grade's constraints, synthesis and
build folders, and ``flow/path_classes.tcl``. The layouts without a plan came
from the same scripts with ``port_cone_flavour`` left empty, as it is for A0.
All ran on 8 threads, except the 1.0 GHz netlist's layout from the clock tree
on (6 threads, beside a sign-off run). Flow figures come from the flow's
reports, which time both modes at both corners in one session; the class
tables from ``scripts/path_classes.tcl``, which loads the slow corner and the
functional mode alone, as the sign-off command does.

Synthesis at 888.8 ps
=====================

B0's RTL synthesized at the grade's period gave 48,521 cells (48,102 for A0
at 1000 ps), 17,859 registers, and 12.6% SLVT, 8.5% LVT and 78.9% RVT cells.
The synthesis estimate missed the clock by 7 ps on the path from the core
reset synchronizer to ``sh_step_ready``, within the 3% by which layouts part
from its estimate, so the netlist went on to layout as it was.

Two netlists at placement
=========================

B0's 1.0 GHz synthesis (the netlist of release 1.1) and the grade's own went
through the A0 floorplan and placement at 888.8 ps. Worst setup slack at SS in
ps, with failing endpoints, after the design rule repair and before the setup
repair (``3_place_classes_unrepaired.rpt``), then after it:

=================  =================  =================  =========  =========
class              1.0 GHz, before    grade's, before    1.0 GHz    grade's
=================  =================  =================  =========  =========
tag and grant      -23.4 (61)         -101.0 (2,167)     +46.9      +41.5
stack              -9.4 (5)           -79.3 (547)        +47.7      +53.9
crossbar           -24.3 (2)          -56.0 (9)          +64.5      +55.0
evict and request  -3.9 (1)           -84.3 (177)        +53.9      +50.7
ports, west        -129.8 (1)         -18.1 (1)          +26.4      +17.4
ports, east        +63.3              +52.7              +91.8      +82.2
ports, south       -124.0 (1)         -8.6 (1)           +40.2      +28.2
whole block        -129.8             -101.0             +26.4      +17.4
SLVT share         n/a                n/a                7.9%       10.6%
=================  =================  =================  =========  =========

The worst paths before repair:

- 1.0 GHz netlist: ``u_reset_sync.stage2_q`` to ``sh_status_valid`` and
  ``mem_req_valid`` through the reset qualification of the valid outputs;
  ``state_rdata_q`` to ``link_out_q`` in the crossbar; ``replay_valid_q`` to
  the status slots in the tag and grant class.
- grade's netlist: ``replay_valid_q`` to ``used_q``, ``slot_full_q``,
  ``sp_q``, ``entry_blocked_q`` and ``link_used_q``. Synthesis left the wide
  fan-out of the replay valid register to layout (its note FLOW-045), where
  it crosses the core; repair buffers and sizes it.
- ports, both: ``sh_step_valid`` to ``pending_q``, a six-bit count through a
  ripple of five full-adder cells (290 ps), and ``mem_req_ready`` to the
  victim send and fill issue registers.

Through routing
===============

Worst setup slack at SS in ps by the flow; hold at FF:

=======================  ============  ============  ===========  ==========  ==========
layout                   placement     clock tree    route        ECO         final
=======================  ============  ============  ===========  ==========  ==========
1.0 GHz netlist          +26.4         +5.4          +10.2        +10.5       -0.5
grade's, no plan         +17.4         +6.9          +18.8        +15.6       +11.9
grade's, all cones SLVT  +10.3         +20.1         +26.1        +30.6       +12.3
grade's, output cones    +12.2         +1.3          +13.5        +20.2       +18.0
=======================  ============  ============  ===========  ==========  ==========

Every layout routed with no router violation. The grade's netlist was kept,
since the 1.0 GHz netlist ended 12 ps below it.

The class tables of the final databases (``scripts/path_classes.tcl``), worst
setup slack at SS in ps, none failing:

=================  ==========  ==============
class              no plan     output cones
=================  ==========  ==============
tag and grant      +25.9       +34.7
stack              +41.1       +40.3
crossbar           +58.5       +61.1
evict and request  +36.4       +37.0
ports, west        +26.7       +25.3
ports, east        +46.8       +53.7
ports, south       +11.9       +18.0
=================  ==========  ==============

Without a plan the worst path was an output of the south edge,
``req_line_q[14]`` to ``mem_req_addr[19]``: the register, its drive and the
wire to the pin, in 259 ps. With the output cones in SLVT it moved to an
input, ``mem_rsp_data[98]`` to ``fill_state_q[98]``.

Threshold-voltage variants
==========================

- All cones: the cells between the shader, link and memory ports and their
  registers, both directions, 2,390 cells set to SLVT at placement. The
  clock tree and routing stages read better, but the final worst path,
  ``mem_rsp_data[41]`` to ``fill_stack_q[41]``, carried three hold cells
  behind its input buffer (150 ps at SS), and the input of the link port
  (``ix_ctx_ready`` to ``link_count_q``) fell from +46.8 to +29.1 ps. Faster
  cells on an input path call for more hold cells, since the input's minimum
  delay is zero from the mean clock arrival.
- Output cones: only the cones from the last registers to the output ports,
  972 cells. Taken for the grade (``grade/fast/settings.tcl``); the plan gives
  the reasons.

Sign-off screens
================

``signoff run signoff/rqc_fast.toml`` on the layout without a plan, before any
record existed (35 min 48 s, 8 threads): SIGNOFF FAIL on the record alone (no
row for ``rqc_fast`` yet), 29 checks passed.

::

    setup slack    +19.3 ps  SS, mem_rsp_data[107] to fill_state_q[107]
    hold slack     +12.0 ps  FF
    port skew      12.2 ps   (limit 5% of 888.8 ps)
    IR drop        0.77%     (limit 2%)
    power          106.6 mW
    mutants        96.7% all, 95.0% control; coverage 99.7% lines, 99.6% branches
    bench          16 of 16; hit latency 5 cycles, step and update rate 100%,
                   eviction rate 50%
    drc            0 violations

``signoff run signoff/rqc_fast.toml --only slack,electrical`` on the layout
with the output cones in SLVT: setup +24.6 ps, hold +11.9 ps, both checks
passed. ``make fast-checks`` on it: scan shift through all 16 chains, the
four-state reset check of the grade's RTL and final netlist, utilization
56.07% at the floorplan, farthest instance 20.1 um from a spare group, SLVT
12.6% of 63,237 cells. ``make fast-equivalence``: the final netlist equal to
the grade's RTL, exit 0 after 31 s, once the gate-copy merge could prove
rebuilt enables (below).

Found on the way
================

- Setup repair rebuilt the enable logic of 17 of the 84 clock gate copies, so
  their enables no longer traced to the original's net, and the gate-copy
  merge before the final equivalence proof refused them. The merge now
  proves such an enable the same function as the original's over the nets
  where both cones start (2 to 5 nets here); 295aff2.
- The input paths of the south edge carry hold cells that the final timing
  does not need. On the layout without a plan, ``mem_rsp_data[107]`` to
  ``fill_stack_q[107]`` had +42.7 ps of hold slack at FF (one corner loaded)
  with two hold cells on it, each about 30 ps at SS. Which hold repair
  added them (at the clock tree on estimated wires, or after global routing)
  was not traced. Left alone: the grade passes with them, and a cleanup would
  be an ECO of its own.
- The flow's two-corner sessions read some port paths differently from a
  one-corner session: the routed database of the layout without a plan read
  +18.8 ps in the route stage and +11.9 ps with the slow corner alone. The
  class tables use one corner for that reason.
