===============
rqc design plan
===============

``rqc`` keeps the suspended traversal state of inline ray queries for one
shader core. A shader advances a query one step at a time on an 11-bit
handle, and the block holds the ray and a six-entry node stack behind each
handle, sends the context to the intersection unit when the step needs node
fetches, and takes the unit's updates back. Contexts that do not fit are
written to memory and read back when a step needs them again. There is one
instance per shader core, on ASAP7 at 1.0 GHz, with about 50,000 standard
cells and eight ``fakeram7_64x256`` macros, in one flat block.

Everything that is seen at the ports and registers (formats, the step table,
ordering and resets) is in the interface specification. This document says
how the block does it and where it sits on the die.

Units
=====

=====================  ====================  ===============================================  ==========
unit                   module                contents                                         cells
=====================  ====================  ===============================================  ==========
step front end         ``rqc_step_fe``       input skid buffer, one-hot bank and set decode,  4,000
                                             status queue and step credits
tag and scoreboard     ``rqc_tag``           4 x 16 x ``WAYS`` tag entries, LRU, lookup, pin  14,000
                                             check, bank grant, reservations, replay hold
bank (x4)              ``rqc_bank``          one state and one stack macro, request and       6,000
                                             write-data registers, commit merge
crossbar               ``rqc_xbar``          512-bit write paths from steps, updates and      7,000
                                             fills, read paths to the link, the victim
                                             buffers and the status queue
eviction and fill      ``rqc_evict_fill``    three victim buffers, fill buffer, memory        15,000
                                             requests and responses, 32-entry replay queue
register block         ``rqc_apb_regs``      APB registers, configuration and status copies,  2,500
                                             handshakes to and from ``clk``
top                    ``rqc``               link output buffer, two-entry update skid        6,000
                                             buffer, wiring
=====================  ====================  ===============================================  ==========

The cell figures are estimates. They add up to about 54,000 cells and 16,700
flops at ``WAYS = 4`` and about 51,000 at ``WAYS = 3``, before hold buffers,
and the count at first synthesis fixes ``WAYS``. Macros, clock gates and
synchronizers are only instantiated through ``rqc_sram_64x256``,
``rqc_clock_gate`` and ``rqc_sync``, so that the flow and the simulator see
one wrapper for each.

Each bank b owns the rows of every handle whose bits [1:0] equal b. A way is
row {set, way} of both macros of the bank, so a bank makes one access per
cycle to both macros at once.

Pipeline
========

A step passes through five stages. The cycle numbers count from the cycle in
which the step is transferred at ``sh_step``.

=====  =====  ===================================================  =================================
stage  cycle  step path                                            update path
=====  =====  ===================================================  =================================
S0     0      transfer into the input register, with a one-hot     transfer into the update skid
              bank and set decode copied per way (west)            buffer (east)
S1     1      tag compare, pin check, bank grant and scoreboard    way from the update, legality
              write, all in one cycle                              check, grant, scoreboard write
S2     2      bank request and write-data registers drive the      same
              macro pins
S3     3      macro output registered
S4     4      read crossbar into the link output buffer (east)
=====  =====  ===================================================  =================================

A proceed that hits is offered at ``ix_ctx`` in cycle 5, against the limit
of 7. The two spare cycles are kept for timing fixes. The scoreboard is written
at the end of S1 and read at the start of the next S1, so back-to-back steps on
one handle see each other without a bypass. The S0 decode is the only logic
between a port and its register.

Bank grant
----------

Per bank, the A0 grant order is:

#. the reserved slot (the second access of a commit or an evicting init or fill),
#. an update,
#. a fill write,
#. a victim read,
#. a step.

Each bank has a step-priority flop. When it is set, a step goes before an
update. In A0 the flop's D input is tied low, and B0 drives it so that a step
that lost its bank to an update wins it in the next cycle.

The write data of a bank's S2 register is selected from signals that are
registered at the start of S1: which requesters are present, the
step-priority flop and the reserved slot. The grant itself drives only the
enables and the way bits, because the tag compare settles too late in S1 to
steer 512 bits of data. Presence alone is not enough. It would write an
update's data when an aging step wins in B0, an update's data into the row of
an evicting init in its reserved slot, and a waiting step's data into the
merged write of a commit.

A requester that wins the bank but cannot act (a step held behind a commit
write, an update that is dropped) leaves the slot unused. The fill requests
its bank only when it can take a way, so it never takes slots that it cannot
use.

Commit and evicting init
------------------------

A commit is a read-modify-write of the stack row. Its read is granted in S1
slot t, the data is registered at the end of t+2, compared and merged in t+3,
and written at the macro in t+4. Slot t+3 of that bank is reserved for the
merged write at the grant. Slots t+1 and t+2 stay open to other contexts of the
bank, while steps to the commit's handle and any eviction of its way are held
until the write is done. The commit's hit (distance and primitive index) waits
in the bank's merge register meanwhile.

An init that needs a victim reads the victim in slot t and writes its own rows
in the reserved slot t+1. A fill that needs a victim does the same. Such a
victim read is granted only when a victim buffer is free and slot t+1 is not
already reserved, for example by a commit granted two cycles before, and
otherwise it waits. An update for the bank waits in the update skid buffer
through any reserved slot. The skid buffer has two entries, so that
``ix_upd_ready`` comes from a register and updates still flow at one a cycle.

Buffers and credits
-------------------

Every output has a buffer sized for what is in flight behind it. S1 grants a
proceed only against a free slot in the link output buffer, and a step only
against a free status slot. Status slots are taken in S1 order, so a done
status, whose distance is read from the row in S3, still leaves in that order.
``mem_rsp_ready`` follows the fill buffer. A ready input may drive its
buffer's pop and clock-gate enable directly, which is the one exception to
registered inputs.

Misses, fills and replay
------------------------

A proceed or commit whose handle is not resident, is in transit or already has
queued steps joins the replay queue. The front end takes a step only while the
queue has a free entry for every step that it has taken and not yet resolved,
so the 32 entries never overflow. Init and abort never join the queue.

The fill engine reads one queued handle at a time. Its read is sent only after
both write requests of any eviction of that handle were accepted. When the data
is in, the fill writes both rows, and the way gets a replay hold. All queued
steps of that handle are then replayed in arrival order, and a held way is
never chosen as a victim. The hold is cleared with the last replay. The queue
replays by handle, not strictly from its head, so a handle whose steps sit
behind those of another handle does not wait for that handle's fill. The order
between handles is free. Without the hold, two queued handles of one set can
keep evicting each other's fresh contexts.

A handle is in transit from the cycle its victim read is granted. The victim
buffer takes the handle at the grant, three cycles before its data, so
that a step to the victim in between already sees it in transit.

The stack pointer is kept beside the tag and is also written into bits
[250:248] of the stack row on every row write. A fill loads it from there, so
it survives an eviction.

Victim buffers
--------------

An eviction holds a 512-bit victim buffer from its grant until its second
write beat has left.

=====  ==========================================
cycle  eviction
=====  ==========================================
1      victim read granted, buffer taken
2      macro read
3      data registered at the macro output
4      data in the buffer, first beat leaves
5      second beat leaves
6      buffer free for the next grant
=====  ==========================================

A buffer thus serves one eviction every five cycles. Two buffers would allow
40 evictions per 100 cycles, below the 50 that the memory port carries at two
beats a context. Three buffers allow 60, so the port is the limit.

Revision B0 hooks
-----------------

A0 carries the two B0 changes as kept flops, so that B0 touches only spare
gates and metal:

* a step-priority flop per bank, D tied low, on an ungated ``clk`` leaf and on
  a scan chain
* the ``EVICT_HIT`` source flop, whose output already reaches STATUS bit 1
  through the synchronized status path

Synthesis is told to keep them. Because the hooks are in A0, A0 sign-off
already times the B0 grant loop.

Floorplan
=========

Outline
-------

Utilization counts every standard cell (spares and taps included) and the
macros, over the core area. We size the outline for 56%:

================================  ============================================
macros                            8 x 33.25 x 46.8 um = 12,449 um2
standard cells                    9,500 um2 (plan estimate)
core area                         (12,449 + 9,500) / 0.56 = 39,195 um2
height                            4 x 46.8 um of macros + 25 um strip = 212.2 um
width                             39,195 / 212.2 = 184.7, so 185 um
================================  ============================================

The core is then 185 x 212.2 um, at 55.9%. This outline rests on the cell
estimate. It is fixed from the first synthesis, where the measured cell area
replaces the 9,500 um2, and joins the limits at RTL freeze.

Macros and regions
------------------

The macros form two columns, back to back, centred in the core and flush with
its north edge. The four state macros sit in the west column in R0, pins
facing west, and the four stack macros in the east column in MY, pins facing
east. Bank b is in row b of both columns, bank 0 at the top. The columns span
66.5 um, which leaves 59.25 um on each side.

The west region holds the step front end, the scoreboard, the replay queue
next to S1 and the state-side bank registers, so ray payloads go straight into
the state macros. The east region holds the link registers, the update skid
buffer and the stack-side bank registers. The strip of 25 um along the whole
south edge (4,625 um2) holds the victim and fill buffers and the memory port
registers, and joins the two regions. The register block sits in the
north-west corner. The crossbar crosses the macro field on M5 to M7 in two
places, the state half of a dispatched context going east and the stack
write data going east, since the macros block only M1 to M4.

Pins
----

Pins are placed by interface on their edges, in bit order matching the
registers behind them. West and east pins are on M4 and north and south pins
on M5, whose tracks have a pitch of 0.048 um. We allow one pin every four
tracks (0.192 um) on a layer:

=====  ==========================================  =====  ============  ===========
edge   ports                                       bits   at 0.192 um   edge
=====  ==========================================  =====  ============  ===========
west   ``sh_``                                     388    74.5 um       212.2 um
east   ``ix_``                                     916    175.9 um      212.2 um
south  ``mem_``                                    557    106.9 um      185.0 um
north  ``apb_`` (83), ``clk``, ``rst_n``,          118    22.7 um       2 x 59.25 um
       ``scan_en``, ``scan_in``, ``scan_out``
=====  ==========================================  =====  ============  ===========

The counts add every bit of the interface specification's port tables, 1,979
in all. On the north edge the macro columns leave a corner of 59.25 um on each
side. The APB pins (15.9 um) go in the north-west corner above the register
block, ``clk`` and ``rst_n`` beside the state column, and the scan pins
(6.3 um) in the north-east corner. Every edge fits on one layer, and the flow
alternates M4 with M6 and M5 with M7 to halve the pin density per layer.

Timing budgets
==============

Budgets are worked at the slow corner (SS, 0.63 V, 100 C) with a period of
1000 ps, 30 ps of setup uncertainty and a 5% OCV derate. We take register
clock-to-Q as about 50 ps and setup as about 30 ps, and count the derate on
the data path and on about 100 ps of clock tree that launch and capture do not
share (10 ps). The macro's 218 ps clock-to-output and its 50 ps setup and hold
come from its Liberty file, which has a single typical-corner table, so the
S2 and S3 figures are estimates until a slow-corner model exists.

=====================  ==================================================  =================
path                   arithmetic                                          left for logic
=====================  ==================================================  =================
S1, register to        (1000 - 30 - 30 - 10) / 1.05 - 50                   about 835 ps
register
S2, register to        (1000 - 40 early macro clock - 50 setup - 30 - 10)  about 778 ps
macro pins             / 1.05 - 50
S3, macro to           (1000 + 40 early macro clock - 30 - 30 - 10)        about 705 ps
register               / 1.05 - 218
=====================  ==================================================  =================

S1 holds the tag compare over the decoded set, the pin check and the grant.
Our estimate is about 700 ps in SLVT, which leaves about 135 ps. That is why
the set and bank decode moved into S0 and the write-data steering out of the
grant. S3 has room for the wire from the macro pins to its register, and S4
(register to register, like S1) carries the read crossbar across the macro
field.

At the macro inputs the 40 ps early clock eases hold to 50 + 8 - 40 = 18 ps,
which the driving register's clock-to-Q and wire cover at the fast corner, so
the 2,112 macro input pins need no hold buffers of their own.

Port budgets are input and output delays from the mean clock arrival at the
registers, with minimum delays of zero:

=====  =======  ============================  =============================
edge   budget   input, pin to register        output, register to pin
=====  =======  ============================  =============================
west   450 ps   1000 - 450 - 30 - 30 = 490    1000 - 450 - 30 - 50 = 470
east   400 ps   540                           520
south  550 ps   390                           370
north  5 ns     of a 10 ns ``apb_clk``        same
=====  =======  ============================  =============================

The figures are before the 5% derate.

Clocks, resets and crossings
============================

============  =========  ===========  ==========================================
clock         period     mode         source
============  =========  ===========  ==========================================
``clk``       1.0 ns     functional   core clock, locked 1:16 to the memory pin
                                      rate, so the memory port is synchronous
``apb_clk``   10 ns      functional   asynchronous to ``clk``
both          10 ns      scan shift   every clock shifts at 100 MHz
============  =========  ===========  ==========================================

Uncertainty is 30 ps for setup and 8 ps for hold on every clock. No clock is
divided. The design is flat, so flat timing across a hierarchy does not apply
to it.

Every flop has a synchronous reset or none, because the ASAP7 scan flops have
no asynchronous pins. Each reset is synchronized into its own domain by two
flops. ``rst_n`` resets the whole ``clk`` domain, neighbours included, as the
interface specification describes.

Configuration crosses from ``apb_clk`` to ``clk``, and status back, by a
request and acknowledge handshake with the data held stable by the sender.
Each side keeps a copy of the configuration with a valid bit that only its own
reset clears. After a core reset, the core asks for the configuration and takes
no step until it has arrived. After an APB reset, the APB side reloads its copy
from the core. If the core has no valid copy at that time (it is in reset, or
its copy is invalid), the APB side loads the reset values, answers accesses at
once and sends those values to the core. So overlapping resets cannot leave
each side waiting for the other. The status register that carries
``EVICT_HIT`` keeps its spare bits on the synchronized path, and synthesis must
keep those registers.

Power grid
==========

Signals route on M2 to M7. M8 and M9 carry a VDD and VSS mesh at a 10.8 um
pitch, with the block's supply pins on the M9 straps, so current enters over
the whole block. Straps on M5, M6 and M7 bring it down to the M1 and M2 rails,
and the macros are fed by M5 straps across their M4 rails.

The static drop must stay within 2% per rail, at the workload's power. At the
0.7 V of the typical corner that is 14 mV on VDD and 14 mV on VSS. The block
is flat, so no share of the budget goes to another level. The load is 48 mW for
the eight macros at 6 mW each and, by our estimate until the workload's power
run, about 30 mW of standard cells, or about 110 mA per rail. Each macro draws
8.6 mA over its 1,556 um2, about three times the cells' average current
density, so the M5 straps over the macros are twice as dense (2.7 um pitch)
as over the cells (5.4 um).

Clock tree
==========

``clk`` enters at the north edge beside the state column and is buffered to
the centre of the core before the tree. The eight macro clock pins hang on
their own branch, built to arrive about 40 ps before the mean arrival at the
registers that drive them. Their input paths have most of a cycle to spare,
and the read path into S3 gains the same 40 ps. The clock-tree run reports the
macro clock arrival and the hold buffers that remain.

Clock gates (ICG, test enable tied to ``scan_en``) sit on the wide registers:
the link output buffer, the victim and fill buffers, the update skid buffer,
the bank write-data registers and the replay queue entries. The step-priority
and ``EVICT_HIT`` flops are on ungated leaves.

Scan and spares
===============

Scan is full mux-D. Chains 0 to 14 hold the ``clk`` registers and chain 15 the
``apb_clk`` registers, balanced in length and stitched by placement.
``scan_en`` gets its own buffer tree.

A spare group (two NAND2, two NOR2, two inverters, an AO22, an OA22, a scan
flop and a tie-low cell, about 4 um long) must lie within 25 um of every
instance. On a square grid of pitch p with a group at the centre of each
square, the farthest point is p/sqrt(2) away. Counting from the far end of the
group:

    p = (25 - 4) x sqrt(2) = 29.7 um

On 185 x 212.2 um that is a grid of 7 x 8 = 56 groups. A group whose point
falls on a macro column is placed beside it, where the instances are. B0
needs about 20 gates for the four aging flops next to S1 and six for the sticky
flag at the core side of the status register, so 9 more groups go around the
step-priority flops and 4 around the ``EVICT_HIT`` flop, 69 in all. The spare
flops hang on the ungated ``clk`` net and join the chains.

Protocol models
===============

Two Murphi models under ``model/`` were written from this plan before the
scoreboard RTL, and ``make model`` runs them (outside CI). Both check
ownership (a handle in at most one way, no pinned context evicted or reused),
data (a fill returns the last context written, a read returns the last
context written, including the committed hit), order (statuses of one handle
in arrival order, replays in arrival order) and deadlock.

* The message model covers steps, updates, evictions, fills, replays and the
  memory port as atomic messages, on one set of two ways, three handles, a
  queue of two entries, one victim buffer and one fill. It also proves that
  every accepted step can still be answered from every state.
* The pipeline model runs S0 to S3 of one bank cycle by cycle, with the tags,
  counts, replay holds, reservations, the commit merge, the link and victim
  buffers and the queue, and only the stalls and bypasses stated here. The
  step-priority flop may be set after any step that lost to an update, which
  covers A0 and B0.

The pipeline model found one fault in the first version of this plan. A commit
was granted in slot t, an update unpinned another way of the bank in t+1, and
a fill whose data was waiting for a victim took that way with a victim read in
t+2. Its fill write then went into t+3, the slot reserved for the commit's
merged write, and the committed hit was lost. A victim read now needs slot t+1
to be free. The model also showed
that write data selected by presence alone loses a commit's merged write to a
proceed of the same handle waiting behind it, not only to updates.

Writing the models also fixed these points, which the sections above state:

* the victim buffer takes its handle at the grant, so the victim is in transit
  from then
* the fill requests its bank only when a way can be taken
* an init or abort to a resident handle that still has queued steps is busy
* status slots are taken in S1 order
* the update skid buffer has two entries

The cuts keep each run under five minutes. Both models keep at most one node
fetch outstanding per context and give the data as two bits (closest hit and SP), with the
state row folded into the stack row, so only the order of the two write beats
is kept. Update errors, resets, APB and the status queue's backpressure are
left out. The message model's queue has two entries. With three it reached
23,178,225 states and no error, but took 12 minutes with its progress check.
The pipeline model's memory is always ready and answers a read in one cycle,
a commit always carries a hit closer than an init's, aborts go only to live
handles, and its progress is checked as freedom from deadlock, because the
stronger check took over five minutes there.

Verification
============

The self-checking testbench is written from the interface specification, apart
from the RTL, and carries its own reference model. Its runs are
``test=workload`` (sustained traffic, which prints the throughput and latency
figures and gives the activity for power), ``test=random,seed=1``,
``test=random,seed=2``, ``test=backpressure,seed=3``, ``test=queue_full``,
``test=pinned``, ``test=evict_fill``, ``test=hazards``, ``test=errors``,
``test=reset_core``, ``test=reset_apb`` and ``test=cases``, which plays the
scenario files in ``tests/cases/``, among them one for each counterexample of
the protocol models. The flow reports placed timing at the slow corner, the
SLVT share, the cell count at first synthesis, the hold buffers and macro clock
arrival after the clock tree, and the placement density map and layout
picture. The design review lists which of these covers each fault found in
this plan.
