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
step front end         ``rqc_step_fe``       S0 register and two-entry skid buffer, one-hot   4,000
                                             bank and set decode, step credits, eight-slot
                                             status queue
tag and scoreboard     ``rqc_tag``           4 x 16 x ``WAYS`` tag entries, pseudo-LRU,       14,000
                                             lookup, pin check, way choice, bank grant
bank (x4)              ``rqc_bank``          one state and one stack macro, request,          6,000
                                             write-data and output registers
crossbar               ``rqc_xbar``          read token from S2 to S4, reserved slots,        7,000
                                             write-data select, commit merge, read paths
                                             to the link, the victim buffers and the
                                             status queue
eviction and fill      ``rqc_evict_fill``    32-entry replay queue and replay register,       15,000
                                             three victim buffers, eight-entry fill list,
                                             fill buffer, memory request register
register block         ``rqc_apb_regs``      APB registers, configuration and status copies,  2,500
                                             handshakes to and from ``clk``
top                    ``rqc``               core reset synchronizer, link output buffer,     6,000
                                             two-entry update skid buffer, output gating
=====================  ====================  ===============================================  ==========

The cell figures are estimates from before the RTL. They add up to about
54,000 cells and 16,700 flops at ``WAYS = 4`` and about 51,000 cells at
``WAYS = 3``, before hold buffers, and the count at first synthesis was to fix
``WAYS``. Run 01 gave 53,070 instances at four ways and 47,840 at three, the
eight macros included, against the planned size of about 50,000. ``WAYS`` is
therefore 3, which holds 192 contexts. Macros, clock gates and synchronizers
are only instantiated through ``rqc_sram_64x256``, ``rqc_clock_gate`` and
``rqc_sync``, so that the flow and the simulator see one wrapper for each.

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
S0     0      transfer into the S0 register, or into the skid      transfer into the update skid
              buffer while S0 waits, with a one-hot bank and set   buffer (east)
              decode copied per way (west)
S1     1      tag compare, pin check, way choice, bank grant and   way from the update, legality
              scoreboard write, all in one cycle                   check, grant, scoreboard write
S2     2      bank request and write-data registers drive the      same
              macro pins
S3     3      macro output registered
S4     4      read crossbar into the link output buffer (east)
=====  =====  ===================================================  =================================

A proceed that hits is offered at ``ix_ctx`` in cycle 5, against the limit
of 7. The two spare cycles are kept for timing fixes. The scoreboard is written
at the end of S1 and read at the start of the next S1, so back-to-back steps on
one handle see each other without a bypass. The S0 decode is the only logic
between an input port and its register.

``sh_step_ready`` is a register, worked out from the skid buffer's count and a
count of the steps accepted and not yet resolved, never from the S1 grant. It
lets at most 32 such steps in, so the replay queue cannot overflow. A
resolution is counted a cycle late, which keeps the grant off the ready path
and only overstates the steps in flight. S1 takes a replay from the replay
register ahead of the step in S0.

Bank grant
----------

Per bank, the A0 grant order is:

#. the reserved slot (the write of a commit or of an evicting init),
#. an update,
#. a fill write,
#. a step, with the victim read that it may make.

A step also waits while the second entry of the update skid buffer holds an
update for its bank, so that no step passes an update that arrived with it or
before it. Each bank has a step-priority flop. When it is set, a step goes
before an update. In A0 the flop's D input is tied low, and B0 drives it so
that a step that lost its bank to an update wins it in the next cycle.

The write data of a bank's S2 register is selected from signals that are
registered at the start of S1: which requesters are present, the
step-priority flop and the reserved slot. The grant itself drives only the
enables and the way bits, because the tag compare settles too late in S1 to
steer 512 bits of data. Presence alone is not enough. It would write an
update's data when an aging step wins in B0, an update's data into the row of
an evicting init in its reserved slot, and a waiting step's data into the
merged write of a commit.

A requester that wins the bank but cannot act (a step held behind a commit
write, an update that is dropped) leaves the slot unused. A fill already owns
its way when its data arrives, so its write always acts.

Commit and evicting init
------------------------

A commit is a read-modify-write of the stack row. Its read is granted in S1
slot t, the data is registered at the end of t+2, compared and merged in the
crossbar in t+3, and written at the macro in t+4. Slot t+3 of that bank is
reserved for the merged write at the grant, and the commit's hit travels with
the read token meanwhile. Slots t+1 and t+2 stay open to other contexts of the
bank. The way carries a commit-pending bit from the grant until the write, and
while it is set a step to the handle stalls in S1 (for at most three cycles)
and the way is not chosen as a victim.

An init that needs a victim reads the victim in slot t and writes its own rows
in the reserved slot t+1. It is granted only when the next victim buffer and
slot t+1 are both free, and otherwise it stalls in S1. Slot t+1 is taken when a
commit was granted on the bank two cycles before, since it is that commit's
t+3. A miss
that needs a victim reads it in its own slot too, but writes nothing until its
fill arrives, so it needs no reserved slot.

An update for the bank waits in the update skid buffer only in a reserved
slot. Updates in slots t+1 and t+2 of a commit go ahead. The skid buffer has
two entries, so that ``ix_upd_ready`` comes from a register and updates still
flow at one a cycle.

Buffers and credits
-------------------

Every output has a buffer sized for what is in flight behind it, and every
input one that lets its ready come from a register:

=====================  ==========  ================================================
buffer                 entries     taken
=====================  ==========  ================================================
link output buffer     5           at the S1 grant of a proceed, counting those
                                   still in S2 to S4; the output register and
                                   four entries behind it
status queue           8           at S1 by every step that is resolved there
victim buffers         3, in turn  at the S1 grant of a victim read
fill list              8           at S1 by a miss that takes a way
fill buffer            1           by the first read beat; ``mem_rsp_ready``
                                   falls after the second until the fill write
update skid buffer     2           by each update at the port
step input             S0 and 2    by each step at the port
replay queue           32          at S1 by a queued proceed or commit
=====================  ==========  ================================================

S1 grants a proceed only against a free link slot and any step only against a
free status slot, and otherwise the step stalls there. Status slots are taken
in S1 order, so a done status, whose distance reaches its slot from the row in
S4, still leaves in that order. A ready input may drive its buffer's pop and
clock-gate enable directly, which is the one exception to registered inputs.

The three ready and three valid outputs pass one AND gate with the
synchronized core reset after their registers. They are low from the first
cycle of a core reset, and the update and memory readies, which reset high,
rise in the first cycle after it.

Misses, fills and replay
------------------------

A proceed or commit whose handle is not resident, or already has queued
steps, joins the replay queue at S1. An entry holds 73 bits, which are a
proceed or commit bit, the 5-bit step tag, the 11-bit handle and the 56 hit
bits of a commit. It is linked to the next entry of its handle, so each
handle's entries form a list in arrival order.
Init and abort never join the queue.

S1 finds the entries of a handle by comparing the S0 handle with the handle
of every valid entry at once. A match makes an init or abort busy and links a
proceed or commit behind the matching entry whose tail flag is set. The
compare reads only registers, so it runs beside the set read from the start
of S1, and an entry written at the end of one S1 is seen by the next without
a bypass. The S0 handle is also compared with the three victim buffers and
with the stack beat in the request register, which is how S1 sees a handle in
transit.

A miss takes its way at S1 when it can. It needs a way that may be taken (as
the interface specification defines it in section What each step does), a
free fill slot and, when the way holds a context, a free victim buffer. The
way then goes to the filling state under the new tag, the fill list records
the handle and the way, and the victim is read in the same slot. A miss that lacks any of the three joins the
queue without a way (``entry_alloc_q`` low) instead of holding S1, because
steps to other handles must not wait behind it.

The oldest entry of a handle without a way is retried later. It is loaded into
the replay register with ``replay_alloc`` set and passes S1 like a new miss.
Only a head entry can be without a way. A step that links behind earlier
entries of its handle is entered with ``entry_alloc_q`` high whatever the
head's state, so it is never retried, and the head's retry takes the one way
for the whole list.
Retries go only while a fill slot and a victim buffer are free. A failed retry
holds off all retries for seven cycles and blocks its own entry until every
other waiting head has had a turn, so retries that keep failing take little of
S1. Nothing keeps a freed way for a waiting head, and a new miss or init to
its set can take the way before the head's next retry. With W heads waiting,
each is retried about once in 10 W cycles, so a head whose set keeps getting
such steps can wait without bound (design review, R10).

The fill list sends its reads in order, one request each. A read waits while
any victim buffer still holds its handle. The request register is one deep and
sends victim beats first, so the read leaves only after memory has taken both
write requests of that eviction. A read also waits for as long as a victim
beat is ready in every cycle, which a stream of evicting inits at the rate of
the three buffers keeps up (design review, R11). The fill buffer takes the two
beats, and the fill write then gets its bank after any update and ahead of
steps. It writes both rows and makes the way valid with SP from the row, a
count of zero and the replay hold, and the handle's entries become ready. The
head entry of each ready handle is replayed through the replay register in
arrival order, and the hold is cleared with the last replay, so the way is not
evicted before then. Without the hold, two queued handles of one set can keep
evicting each other's fresh contexts. Ready heads and retries share the replay
register, lowest entry first, so the order between handles is free.

Whether a replay is the last is read from its entry's tail flag at its own
S1, not when the replay register is loaded, so a step that links behind it in
the loading cycle clears the flag in time and keeps the hold. A step that
links after the fill write is ready at once, because its handle is then
resident. Every step in S1 takes part in the bank grant, including one that
only joins the queue, so a step of the handle in the fill write's cycle loses
its bank to the write and links in the next cycle.

A handle is in transit from the cycle its victim read is granted. The victim
buffer takes the handle at the grant, three cycles before its data, so that a
step to the victim in between already sees it in transit. The handle stays in
transit until memory has taken its stack beat, a cycle or more after the
buffer itself is free.

The stack pointer is kept beside the tag and is also written into bits
[250:248] of the stack row on every row write. A fill loads it from there, so
it survives an eviction.

Victim buffers
--------------

An eviction holds a 512-bit victim buffer from its grant until its second
write beat has entered the request register. With memory ready:

=====  ==========================================
cycle  eviction
=====  ==========================================
1      victim read granted, buffer taken
2      macro read
3      data registered at the macro output
4      data into the buffer
5      first beat into the request register
6      second beat into the request register
7      buffer free for the next grant
=====  ==========================================

A buffer thus serves one eviction every six cycles. Two buffers would allow
33 evictions per 100 cycles, below the 50 that the memory port carries at two
requests a context. Three buffers, taken and sent in turn, allow 50, so the
port is the limit.

Revision B0
-----------

A0 carries the two B0 changes as kept flops, so that B0 touches only spare
gates and metal:

* a step-priority flop per bank, D tied low, on an ungated ``clk`` leaf and on
  a scan chain
* the ``EVICT_HIT`` source flop, whose output already reaches STATUS bit 1
  through the synchronized status path

Synthesis is told to keep them. The A0 grant already masks the update and
the fill write of a bank whose flop is set while a step is present, and the
write-data select follows the grant, so B0 drives the two D inputs and changes
nothing else. A structural trace of the A0 final netlist shows that nothing was
folded away: each flop's output reaches its bank's grant, the state and stack
write-data registers and their clock gates, the flag's output reaches
``snapshot_status[1]``, the APB copy and ``apb_prdata[1]``, and
``apb_pwdata[1]`` reaches ``status_clear_q[1]`` through the clear masks of
both sides. In A0 ``status_clear_q[1]`` drives only the scan chain. A0
sign-off times the paths from the flops' outputs, and the ECO layout times the
paths into their D inputs.

In B0 the step-priority flop of a bank is set when a step was present on that
bank in S1 and the update took it (``step_present & bank_update``). In the
next cycle the step goes first: its grant ignores the update, the fill write
and the second skid entry, and the update and the fill are held off. Only the
reserved slot still beats it. A step that wins clears the flop, because the
update did not take the bank in that cycle, so the update wins the cycle after.
A loss to a fill write or to a reserved slot does not set the flop.

A set flop is kept through a cycle in which the step cannot have the bank,
that is a reserved slot of the bank or a cycle in which no step for the bank
is in S1 (a replay holds S1 for another bank, and the waiting step is back in
S0):

    step_priority_q <= (step_present & bank_update)
                     | (step_priority_q & (reserved | ~step_present) & ~reset)

The kept term closes review finding B0-1, where the first B0 layout cleared
the flop in such a cycle and the step then lost to the update once more. The
flop feeds itself through the kept term, so the term takes the core reset.
A step that wins by aging but cannot act (held behind a commit write, or with
no link or status slot) leaves the slot unused and clears the flop, and the
update takes the bank next.

So with an update waiting for the bank in every cycle, each step on that bank
loses exactly one cycle:

=====  ===================  ========================  ====================
cycle  step-priority flop   S1 grant                  flop after the edge
=====  ===================  ========================  ====================
t      0                    update, step waits        1
t+1    1                    step (aging)              0
t+2    0                    update, next step waits   1
t+3    1                    next step (aging)         0
=====  ===================  ========================  ====================

A proceed that hits then reaches ``ix_ctx`` in cycle 6 instead of 5, within
the limit of 7, and the updates keep at least half of the bank. The B0
workload run checks this on each bank in turn, with a step to the busy bank
every second or third cycle, and every such proceed must take exactly 6
cycles. It prints the worst as ``aging_hit_latency_cycles``, and the share of
cycles in which the bank took an update as ``aging_update_rate_pct`` (6 and
59 in the B0 bench).

The figure of 6 holds for a step with no other step, replay or reserved slot
ahead of it on the bank. A reserved slot or a replay between the lost cycle
and the win adds its own cycle and no more, so a proceed behind one commit
that won the bank by aging, or behind one replay, takes 7 cycles, and behind
two or three such commits 8 (the B0 bench's run ``aging_slots``; the first B0
layout took 8 and 9). Steps sent to the busy bank in every cycle are soon
taken only every second cycle and reach ``ix_ctx`` after 6, 7 and then 8
cycles. While a step that won by aging cannot act, the bank alternates between
the update and the unused slot, so the bank's updates flow at one every second
cycle, and an update for another bank waits as long as it sits behind one for
this bank in the shared skid buffer. With ``ix_ctx_ready`` held low and a
proceed stalled in S1 on bank 0, a directed run took updates that were all for
bank 0 at 50 per 100 cycles, and updates alternating between banks 0 and 1 at
100.

The write data of the bank's S2 register follows the grant, not presence.
``bank_update`` and ``bank_fill`` are both masked by a reserved slot and by the
aging step. The stack row is taken from the commit's merged row in its
reserved slot, then the update, the fill and the init, in that order of the
grant signals, and the state row from the fill when ``bank_fill`` is set and
from the init otherwise. An init that wins by aging therefore writes its own
rows, even while a fill write waits for the bank, and the update that waited
writes its row in the next cycle (design review, R2). An evicting init writes
its own rows in its reserved slot in the same way.

``EVICT_HIT`` is set in the cycle in which S1 takes a new step whose handle
matches a victim buffer or the stack beat in the request register
(``step_take & s0_evicting``). Replays and retries never set it, since their
step was looked up before. The step's outcome does not matter: a busy init or
abort sets it, and so does a proceed or commit that joins the queue. The flag
holds until ``core_status_clear[1]``, the one-cycle pulse that a write of one
to STATUS bit 1 sends from the APB side, and the core reset clears it. A set
in the cycle of the clear wins, as for ``UPD_ERR``, because the step came after
the write that sent the clear. The flag reaches the APB copy of STATUS
through the status snapshot within 11 ``apb_clk`` cycles, and an APB reset
alone reloads it from the core. Only a STATUS write sets bits of the clear
mask, and the mask is emptied at each launch, so a CTX_BASE write or the
re-push after a core reset carries a zero mask unless a STATUS write is still
waiting to be sent. The write loss of section Known limitations remains
in B0, where a lost clear leaves the flag set. ID is the same in both
revisions.

The spare groups were placed with the grid, 9 more around the step-priority
flops (3 x 3 at 10 um) and 4 around the ``EVICT_HIT`` flop (2 x 2), 69 in
all. In the current A0 layout:

================  ======================  ======================  ====================
hook              flop at (um)            groups within 25 um     nearest group
================  ======================  ======================  ====================
step priority     (139.3 to 140.6,        13 (11 for bank 3)      2.0 um (3.5 um for
                  148.5 to 154.4)                                 bank 3)
``EVICT_HIT``     (21.5, 214.7)           5                       3.7 um
================  ======================  ======================  ====================

The aging needs a two-input AND per bank and the kept term, built from the
groups beside the flops. No A0 net carries ``reserved``, so the kept term
rebuilds it from the crossbar's token registers (stage 0 for the init slot,
stage 2 for the commit slot): two NOR2 shared by the four banks, then an
AO22, an OA22 and an AO22 for each bank. The flag needs its set term and an
AND-OR with the flag, the clear and the reset, beside the flop and next to
``status_clear_q[1]``. Its set term comes from S1, about 180 um of Manhattan
distance away across the macro columns, and ``step_take`` settles late in S1,
so that path must be timed in the ECO layout.

The ECO layout uses 31 spare gates, 23 for the aging and 8 for the flag
(run 14; the first B0 layout of runs 10 to 13 used 17, without the kept
term). By the flow's extraction, the flag's set path meets the slow corner
with 4.7 ps of setup slack, the smallest of the block, and about 130 ps of it
is the spare OA22 at (151.3, 162.7) um driving the long wire towards the
flag. The aging D inputs have 304 ps or more, and hold is met with 44 ps or
more at the fast corner on all five hooks. If a later ECO route loses the
margin, a spare scan flop beside S1 can register the set term, which sets the
flag one cycle later.

Floorplan
=========

Outline
-------

Utilization counts every standard cell (spares and taps included) and the
macros, over the core area. We size the core for 56%.

The height is set by a column of four macros, with the gaps between banks
(0.288 um, six M4 tracks, so the macro pins of every bank stay on the track
grid) and a strip of 24 um along the south edge, rounded up to a multiple of
eight rows (2.16 um), so that the core top, and with it the macro pins, lies
on the M4 track grid. The width was taken from the synthesized cell area, with
every flop counted as its scan flop, plus the spare groups and the taps, at
56%. At RTL freeze the outline was fixed from the synthesis of the frozen RTL:

================================  ============================================
macros                            8 x 33.25 x 46.8 um = 12,449 um2
height                            4 x 46.8 + 3 x 0.288 + 24 = 212.1 um,
                                  rounded up to 99 x 2.16 = 213.84 um
core                              184.788 x 213.840 um = 39,515 um2
die                               189.108 x 218.160 um, a margin of 2.16 um
standard cells, spares and taps   0.56 x 39,515 - 12,449 = about 9,680 um2
================================  ============================================

The floorplan of the frozen RTL reports 55.99% (9,597 um2 of cells and taps,
78 um2 of spares), with bank 0 at the top. The flow fails a floorplan outside
55 to 57%. Run 02, before the bank gaps, had a core of 186.1 x 211.7 um. The
outline is ready to join the limits.

Macros and regions
------------------

The macros form two columns, back to back, centred in the core and flush with
its north edge. The four state macros sit in the west column in R0, pins
facing west, and the four stack macros in the east column in MY, pins facing
east. Bank b is in row b of both columns, bank 0 at the top. The columns span
66.5 um, which leaves about 59.8 um on each side.

The west region holds the step front end, the scoreboard, the replay queue
next to S1 and the state-side bank registers, so ray payloads go straight into
the state macros. The east region holds the link registers, the update skid
buffer and the stack-side bank registers. The strip of about 24.5 um along the
whole south edge (about 4,560 um2) holds the victim and fill buffers and the
memory port registers, and joins the two regions. The register block sits in
the north-west corner. The crossbar crosses the macro field on M5 to M7 in two
places, the state half of a dispatched context going east and the stack
write data going east, since the macros block only M1 to M4. No fence holds
the regions. In run 02 the placer put the tag unit east of the macros, and
the S1 loop still met timing with ideal clocks.

Pins
----

Pins are placed by interface on their edges, in bit order matching the
registers behind them. West and east pins are on M4 and north and south pins
on M5, whose tracks have a pitch of 0.048 um. We allow one pin every four
tracks (0.192 um) on a layer:

=====  ==========================================  =====  ============  ===========
edge   ports                                       bits   at 0.192 um   edge
=====  ==========================================  =====  ============  ===========
west   ``sh_``                                     388    74.5 um       211.7 um
east   ``ix_``                                     916    175.9 um      211.7 um
south  ``mem_``                                    557    106.9 um      186.1 um
north  ``apb_`` (83), ``clk``, ``rst_n``,          118    22.7 um       2 x 59.8 um
       ``scan_en``, ``scan_in``, ``scan_out``
=====  ==========================================  =====  ============  ===========

The counts add every bit of the interface specification's port tables, 1,979
in all. On the north edge the macro columns leave a corner on each side. The
APB pins (15.9 um) go in the north-west corner above the register block,
``clk`` and ``rst_n`` beside the state column, and the scan pins (6.3 um) in
the north-east corner. Every edge fits on one layer, and the flow alternates
M4 with M6 and M5 with M7 to halve the pin density per layer.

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

The handle compare over the 32 queue entries also sits in S1. It starts from
registers beside the tag compare, and its result enters the step decision
next to the hit signals. In run 09 the worst setup path at the slow corner
was not in S1 but ran from ``mem_req_ready`` to the request data clock gate,
at +38.1 ps.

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
flops, and ``rst_n`` is synchronized into ``apb_clk`` as well, so that the APB
side knows when the core is down. ``rst_n`` resets the whole ``clk`` domain,
neighbours included, as the interface specification describes.

Configuration crosses from ``apb_clk`` to ``clk``, and status back, by a
four-phase request and acknowledge handshake in each direction, with the data
held stable by the sender. The APB side pushes its copy of CTX_BASE and the
write-one-to-clear mask after each write. The core sends a snapshot of its
copy, its valid bit and the status bits again and again. Each side keeps a
copy of the configuration with a valid bit that only its own reset clears.

After a core reset, both handshakes wait 40 ``clk`` cycles. That is longer than
three ``apb_clk`` periods, so the APB side has seen the snapshot request fall
even after a very short reset, and an APB reset that overlapped it has
withdrawn any push it launched. The snapshot then reports an invalid copy, the
APB side pushes its own, and the core takes no step until it has arrived, at
most 88 ``clk`` cycles after ``rst_n`` rises. After an APB reset, the APB
side takes its copy from a fresh snapshot. If the core has no valid copy at
that time (it is in reset, or its copy is invalid), the APB side loads the
reset values, answers accesses at once and sends those values to the core. So
overlapping resets cannot leave each side waiting for the other. In normal
operation a write reaches the core within three ``apb_clk`` cycles, and STATUS
follows the core within 11. The status register that carries ``EVICT_HIT``
keeps its spare bits on the synchronized path, and synthesis must keep those
registers.

``apb_prdata`` and ``apb_pslverr`` are registered in the setup phase and in any
wait state, because the 5 ns input and output budgets leave no time for the
read multiplexer. In run 01 the combinational read path missed by about
200 ps. ``apb_pready`` follows the valid copy one cycle late, so that the read
register has sampled the valid copy before an access can complete.

Known limitations
-----------------

A write that completes less than about four ``apb_clk`` cycles before an APB
reset can be lost. A write that finds the push handshake
busy with an earlier write stays pending on the APB side until that handshake
is done, which takes about five cycles. An APB reset in that time clears the
pending push, the core never sees the write, and the reload then brings back
the core's older value. The two copies agree again, but on the older values,
and the write (a new CTX_BASE or a clear of a STATUS bit) is gone without an
error. A write on an idle handshake is pushed
in the next cycle and reaches the core even when the reset follows at once.
Software that resets the APB side alone must wait four ``apb_clk`` cycles after
its last write.

A reset of one domain while the other is still leaving its own reset can set
CTX_BASE to zero in both copies. After a core reset the APB side holds the
only copy until the core has taken it, and after an APB reset the core holds
the only copy until the APB side has reloaded it. A reset of the side that
holds the only copy leaves neither if it stops that copy's crossing to the
other side, and the reload then takes the reset values. A crossing that is far
enough along is not stopped, and both copies keep the old value. The crossings
move at ``apb_clk`` edges, so near the end of each window the outcome depends
on the phase of ``apb_clk``. Since that second reset comes while a core reset
has already lost every context, software can write CTX_BASE again. We keep the
design as it is. The interface specification states both limitations, with
their windows, in section Resets.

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
the step skid buffer and S0 register, the status hit slots, the link output
buffer, the victim and fill buffers, the memory write-data register, the
update skid buffer, the bank write-data registers, the replay register and the
replay queue entries. The step-priority and ``EVICT_HIT`` flops are on ungated
leaves.

Many of these registers are spread over the core. The fill state register,
for example, feeds the state macros of all four banks, so its 292 flops lie
along the whole state column (123 x 194 um). With one gate, the tree builder
hung the gate near the root and built a deep branch of small buffers and long
wires below it. It balanced that branch on estimated wires, and routing made
it up to 45 ps slower, so those flops set the port skew (41.5 ps of 50 at SS in
run 09). Before the tree is built, the flow therefore splits the registers of
each gate into clusters of at most 80 um (halving the longer side at the
median) and gives each cluster its own copy of the gate at its centre. The
copies share the enable and test enable. In run 10, 24 gates got 89 copies,
and the worst port register lies within 17 ps of the mean at SS by the
flow's extraction. The clock latency fell by about 90 ps, because no branch
needs deep buffering any more.

Scan and spares
===============

Scan is full mux-D. There are 16 chains, stitched by placement: chains 0 to 14
hold the ``clk`` registers and chain 15 the ``apb_clk`` registers, and the
``clk`` chains are balanced in length. In run 02 the ``clk`` chains held 1,179
or 1,180 flops each and the ``apb_clk`` chain 94. The kit's scan flop has only
an inverted output, so the chains invert at every flop, and the chain report
gives each chain's length and whether it inverts as a whole. ``scan_en`` gets
its own buffer tree.

A spare group (two NAND2, two NOR2, two inverters, an AO22, an OA22, a scan
flop and a tie-low cell, about 4 um long) must lie within 25 um of every
instance. On a square grid of pitch p with a group at the centre of each
square, the farthest point is p/sqrt(2) away. Counting from the far end of the
group:

    p = (25 - 4) x sqrt(2) = 29.7 um

On 186.1 x 211.7 um that is a grid of 7 x 8 = 56 groups. A group whose point
falls on a macro column is placed beside it, where the instances are. B0
needs about 20 gates for the four aging flops next to S1 and six for the sticky
flag at the core side of the status register, so 9 more groups go around the
step-priority flops and 4 around the ``EVICT_HIT`` flop, 69 in all. The spare
flops hang on the ungated ``clk`` net and join the chains. Run 02 placed the
69 groups with no cell farther than 20.0 um from one.

Speed grade at 1.125 GHz
========================

A derivative chip runs the core clock at 1.125 GHz (888.8 ps), still locked
1:16 to the memory pin rate, which is then 18 Gb/s. The speed grade
``rqc_fast`` is revision B0's function (the A0 RTL with the B0 patch) laid out
anew in the A0 outline, with the same ports, pins by edge, pipeline and
floorplan. It builds from the same scripts in folders of its own
(``make fast-gds fast-views``, ``grade/fast.mk``), with its constraints in
``constraints/fast/`` (the 1.0 GHz files at a core period of 888.8 ps) and its
settings in ``grade/fast/settings.tcl``. It has no RTL patch of its own, and
A0 and B0 build exactly as released.

Budgets
-------

The figures of the timing budgets above, at 888.8 ps:

=====================  ==================================================  =================
path                   arithmetic                                          left for logic
=====================  ==================================================  =================
S1, register to        (888.8 - 30 - 30 - 10) / 1.05 - 50                  about 730 ps
register                                                                   (835 at 1.0 GHz)
S2, register to        (888.8 - 40 - 50 - 30 - 10) / 1.05 - 50             about 675 ps
macro pins                                                                 (778)
S3, macro to           (888.8 + 40 - 30 - 30 - 10) / 1.05 - 218            about 600 ps
register                                                                   (705)
=====================  ==================================================  =================

The port budgets are absolute, because the wires to the neighbours and to the
L1 do not shrink with the period, so the whole cut of 111 ps falls on the
logic inside:

=====  =======  ============================  =============================
edge   budget   input, pin to register        output, register to pin
=====  =======  ============================  =============================
west   450 ps   888.8 - 450 - 30 - 30 = 379   888.8 - 450 - 30 - 50 = 359
east   400 ps   429                           409
south  550 ps   279                           259
=====  =======  ============================  =============================

The register-to-register stages lose 13 to 15% of their logic budget, the
south edge 28 to 30%.

First read
----------

Run 16 took the B0 RTL through synthesis and placement at 888.8 ps with the
A0 floorplan and settings. ``flow/path_classes.tcl`` groups the setup
endpoints at SS by loop (port paths by interface; the eviction and request
path; the stack push and pop, ending at a stack row or a stack pointer; the
crossbar and link buffers, with every path through a macro; the tag compare,
pin check, bank grant and step front end), and each stage now writes the
table. Worst slack in ps and failing endpoints, at placement after the design
rule repair and before the setup repair:

=================  ===================  ===================
class              1.0 GHz netlist      grade's netlist
=================  ===================  ===================
tag and grant      -23.4 (61)           -101.0 (2,167)
stack              -9.4 (5)             -79.3 (547)
crossbar           -24.3 (2)            -56.0 (9)
evict and request  -3.9 (1)             -84.3 (177)
ports, west        -129.8 (1)           -18.1 (1)
ports, east        +63.3                +52.7
ports, south       -124.0 (1)           -8.6 (1)
=================  ===================  ===================

The 1.0 GHz netlist is B0's synthesis at 1000 ps; the grade's netlist is the
same RTL synthesized at 888.8 ps, which takes 12.6% SLVT cells. Its port
paths read far better: the 1.0 GHz netlist's worst runs from the core reset
synchronizer through the reset qualification of a valid output (-129.8 ps at
the west edge, against -18.1). Its register-to-register loops read
worse before repair, because synthesis leaves the wide fan-outs of the replay
and issue registers (``replay_valid_q`` to every slot and queue entry) to
layout, where they are long wires across the core. The setup repair at
placement (sizing, buffering, and the flavour that repair chooses) closes
every class in both netlists: +26.4 and +17.4 ps. Through the clock tree and
routing, the grade's netlist finished at +11.9 ps by the flow's extraction
and the 1.0 GHz netlist at -0.5 ps, so the grade is built from its own
synthesis.

No loop needs an RTL change: the worst register-to-register class after
routing is the eviction and request path at +36.4 ps (``fill_issue_q`` to
``req_line_q``, the A0 worst path), then the tag and grant loop at +25.9 ps.
What binds is the port paths of the south edge, which lost the largest share
of their budget:

- outputs, register to pin: ``req_line_q`` to ``mem_req_addr`` at +11.9 ps
  after routing. The path is the register, its drive and the wire to the
  south pins; only faster cells and shorter wires help it.
- inputs, pin to register: ``mem_rsp_data`` to ``fill_state_q`` and
  ``fill_stack_q``. The input has a minimum delay of zero from the mean clock
  arrival, so these paths carry hold cells, and their setup slack is what the
  hold repair leaves of the 279 ps.

Threshold voltage
-----------------

The specification allows SLVT on up to 32% of the cells. A0 used 4.3% after
layout, from synthesis and repair alone. The grade spends the allowance by
plan, in this order:

1. Synthesis maps for 888.8 ps with all three flavours and chooses SLVT on
   the paths that its estimate puts within the period: 12.6% of its cells.
2. The cells between the last registers and the output ports of the shader,
   link and memory interfaces take SLVT at placement, before repair
   (``flow/vt_plan.tcl``, set by the grade's settings): 972 cells. These
   output cones lost 30% of their budget at the south edge and have no hold
   cells, so a faster cell there is pure gain.
3. The input cones keep the flavour that synthesis chose. Their worst paths
   are set by the hold cells that the zero minimum input delay calls for,
   and a faster cell there only calls for more of them. In run 16 a variant
   with the input cones in SLVT as well (2,390 cells) finished at +12.3 ps,
   with three hold cells on its worst input path.
4. Repair after placement and the clock tree chooses among all flavours as
   in A0.

Run 16's layouts: no plan, +11.9 ps after routing (flow) and +19.3 ps at
sign-off; output cones in SLVT, +18.0 ps after routing (flow) and +24.6 ps at
sign-off (run 17), the worst path now an input of ``mem_rsp_data``. The SLVT
share of the final cells, measured by ``make fast-checks``
(``check-targets``), is 12.6% of 63,237 cells in run 17.

Placement, clock tree and floorplan
-----------------------------------

The floorplan, macro columns, pins by edge and spare grid are A0's, and the
same scripts place the spare groups, stitch the scan chains and set the 13
groups around the hook flops, so the grade can take metal-only fixes of its
own later. In run 17, 560 of the 690 spare cells lie within 4 um of their
place in A0; the rest belong to the groups around the hook flops, which
follow the flops: in the grade the step-priority and ``EVICT_HIT`` flops
drive B0's logic and the placer puts them beside it, up to 135 um from
where A0 has them. Every instance lies within 20.1 um of a spare group. The tag and grant logic
already sits between the columns and the west pins, and no loop asked to move
it. The clock tree is A0's: trunk, gate copies per cluster of 80 um, a skew
bound of 20 ps and the macro clocks 40 ps early. The port-skew rule of the
sign-off command is 5% of the period, 44.4 ps at 888.8 ps; the layout of
run 17 reads 19.7 ps. Since neither the pipeline nor the floorplan changes, the speed
grade adds no review case of its own.

Power and IR drop scale with the clock: run 17's layout drew 106.1 mW (94.7
for B0 at 1.0 GHz), with 1.04% IR drop, against a limit of 2% at 6.75 mW a
macro.

Revision C0
===========

C0 is B0 with every layer free, built from ``eco/c0/rtl.patch`` on top of the
B0 patch and laid out anew in the A0 outline at 1.0 GHz. It closes four waits
that B0 leaves without a bound or with a loose one (design review, R10, R11,
B0-12 and B0-13) and brings the aging cases of the hit latency back to seven
cycles. The interface specification, section Revision C0, gives every bound
as a number. Here we say how each is built and where the numbers come from.

Waiting misses
--------------

Each queue entry gains a set-first flag, a set-tail flag and a 5-bit pointer
to the next waiting head of its set, so the heads that wait without a way form
one list per set in arrival order (224 flops for 32 entries). S1 compares the
set of the S0 handle with every entry beside the handle compare it already
makes, and ``set_waiting`` tells the tag unit that the set has a waiting head.
Only the first of a set's list is a retry candidate. When its retry takes a
way, the entry it points to becomes the first. A new miss joins the end of
the list, and an init that would take a way of the set is busy, so the way
that the retry finds free cannot be taken by anyone else.

Other sets can still take the fill slots and victim buffers that a retry
needs, so ``retry_due`` is raised while a candidate waits and the back-off has
run out. A new miss then joins the queue without a way, and an init that must
evict stalls while a fill slot is free as well, since only then can the retry
go and need the victim buffer. Both last only until the retry is loaded, which
happens as soon as a fill slot and a victim buffer are free.

A retry that may go is loaded into the replay register ahead of every ready
head, and retries are picked round robin: a 5-bit pointer names the entry after
the last one retried, and the first candidate at or above it goes next. Both
replace A0's order, in which the lowest entry of all candidates went first and
a failed retry blocked its entry until every waiting head had had a turn. Under
that order a waiting miss could be held off without bound by ready heads,
which keep coming with low entry numbers while steps link behind a resident
handle, or by misses of other sets that keep taking the fill slots through
their own retries at lower entries while none of them fails, so that nothing
is ever blocked (design review, C0-1). The pointer costs five flops and the 32
blocked flops go.

The bound counts the cycles after a way of the set may be taken. Once the
head's set has such a way, the head's retry is the next thing that can take
it, and the pointer passes every other entry at most once before it reaches
the head's. One retry costs at most 14 cycles: a cycle to load the replay
register, up to six cycles in S1 (a replay loses its bank in at most five, see
below), and the seven cycles of back-off after a failure. A ready head that
already holds the replay register when the head's turn comes costs at most 9
cycles (three behind a pending commit write and six in S1), and it is one of
the 32 entries as well. So with 32 entries the head takes its way within
32 x 14 = 448 counted cycles. Cycles in which the retry waits for a fill slot
or a victim buffer, or S1 waits for the status queue or the link, are not
counted, because memory and the neighbours set their length. Back-off cycles
are counted. The figure is an upper bound and far above what the testbench
sees.

The count starts again when the set has no way that may be taken. A context
that is pinned again by its own proceed in the cycle after the update that
unpinned it therefore holds a waiting miss off for as long as that pattern
lasts, since a retry comes only every few cycles (design review, C0-3). The
bound covers new misses and inits, not the steps of contexts already in the
set.

Read turn
---------

``read_turn_q`` is set when the second beat of an eviction enters the request
register while a fill read is ready, and cleared when a read is sent. While it
is set, the ready read goes ahead of the next eviction's first beat, though
never between the two beats of one eviction. A ready read therefore waits for
the eviction whose first beat has already gone, or for the next one, and
never behind more than two write requests. One flop and five gates.

Bank aging
----------

B0's four step-priority flops, one a bank, become two flags, one for the step
in S0 and one for the replay register, since each source holds one step for
one bank at a time. A flag is set by any cycle in which its step is in S1 and
does not get its bank, whether it lost to an update, a fill write, a reserved
slot or the second skid entry, and cleared when the step gets the bank. The
S0 flag is kept while a replay holds S1, which closes B0-13. A proceed beside
a replay for its own bank took 8 cycles with these rules alone, since the
proceed and the replay each lost the bank once to the update (design review,
C0-8). Two more rules take it to 7. A cycle in which a replay for the S0
step's bank holds S1 and does not get the bank sets the S0 flag too. And the
first replay that holds S1 ahead of an aged S0 step on the same bank goes
with that step's priority, once in the step's wait: a flop,
``step_lent_q``, marks the turn as lent until the S0 step gets its bank.
Lending more than once would let three steps win a bank in a row (an aged
replay, a replay with the lent turn and the S0 step), and the grant search
then finds an update that loses its bank in 8 cycles and a fill write in 7,
one over each bound; with one lend per wait both bounds hold. Setting the flag
on a lost reserved slot is what takes the proceed behind two or three commits
from 8 cycles to 7. In B0 that proceed lost to a reserved slot, then to an
update, then to the second reserved slot. In C0 it goes first after the
first reserved slot.

A step that goes first after every lost slot could starve the updates behind
a stream of commits, each of which reserves a slot three cycles after its win.
So the head update counts the cycles in which it loses its bank, and after 5
it goes ahead of everything but a reserved slot. The fill write counts the
same way, goes ahead of an update after one lost cycle (which closes B0-12)
and ahead of an aged step after three. The update's limit of 5 is the smallest
that keeps a proceed behind commits at 7 cycles. For example, with an update offered in every cycle, three commits win
the bank in cycles 4 and 6 after losing it once, and reserve cycles 5, 7 and 9
(the first commit won in cycle 2). A proceed transferred in cycle 6 is looked up
in cycle 7:

=====  ==========================  ==============  ===========================
cycle  bank goes to                update count    proceed
=====  ==========================  ==============  ===========================
4      second commit (aged)        0
5      reserved (first commit)     1
6      third commit (aged)         2
7      reserved (second commit)    3               first lookup, loses
8      proceed (aged)              4               wins, 6 cycles in all
9      reserved (third commit)     5, first
10     update                      5, first
=====  ==========================  ==============  ===========================

The update count is the value that the grant reads in that cycle. With a limit
of 4 the update would be first in cycle 8, and the proceed would lose again in
cycles 8 and 9 and take 8 cycles. The fill's limit of 3 is the smallest at
which a proceed with no replay ahead of it loses its bank in at most 4 cycles
of any traffic (with limits of 2 and 1 it loses 5 and 6), and a larger limit
only lengthens the fill's wait. These figures come from an exhaustive search
of one bank's grant, ``model/grant.py``, which ``make -C model grant`` runs.

The bounds follow from the order. While an update or a fill waits, at most two
steps can win the bank in a row, an aged replay (aged by its own loss or by
the one lent turn) and then the aged step in S0 that it held back, because a
new step in S1 has no priority yet. So at most two
reserved slots are pending when the update reaches its limit, and the update
loses its bank in at most 5 + 2 = 7 cycles. The fill write becomes first after
3 lost cycles, and then loses only to those two reserved slots and once to an
update at its limit, at most 6 cycles in all. A step in S1 that has lost once
loses again only to a reserved slot, an update at its limit or a fill at its
limit. A replay loses its bank in at most 5 cycles in a row, not counting a
cycle in which it wins the bank and cannot act, which clears its flag. The pipeline model checks
these bounds as invariants on wait counters (section Protocol models).

The write data select still sees only signals that are registered at the
start of S1. The two flags, both counts, the presence bits and the token
registers all are, so the grant keeps its place in the S1 budget.

Size and timing
---------------

Run 22 is the layout of the C0 RTL after its review and the change of design
review row C0-8 (run 19 was the first RTL's, with 49,526 cells and 56.40%, and
run 21 the reviewed RTL's before C0-8, with 49,437 cells and 56.37%):

==============================  ==============  ==============
figure                          A0              C0
==============================  ==============  ==============
cells after synthesis           48,102          48,816
registers after synthesis       17,859          18,061
cell area at the floorplan      9,596.9 um2     9,750.9 um2
utilization at the floorplan    55.99%          56.38%
setup slack at placement (SS)   +78.1 ps        +61.7 ps
S1 loop (tag class) at SS       +78.1 ps        +61.7 ps
==============================  ==============  ==============

C0 adds 714 cells and 154 um2, of which 202 registers: the set lists (224),
the retry pointer (5), the read turn (1) and the aging state (8, where B0 had
4), less the 32 blocked flops. Synthesis maps the same RTL to a few hundred
cells more or fewer from one change to the next (run 21 had 621 more cells for
2 um2 less), so the area, not the count, is the figure that the outline
holds. They fit the outline at 56%, since the target check
(``scripts/check_targets.py``) allows 55.5 to 56.5% and C0 reads 56.38%, 0.12
points inside the band. The floorplan check of continuous integration has the
wider band of 55 to 57% of section Outline. A change that adds more than about
45 um2 of cells would need a wider core, which would move the outline fixed at
RTL freeze. The S1 loop loses about 16 ps at placement, from the set compare
and the wider grant. After routing, C0's worst setup path by the flow is the
memory request address at +46.8 ps (A0 +24.7 ps on the same path), through
the read-turn gates, and the S1 loop has +68.3 ps.

Placement's repair took the input buffer of ``ix_ctx_ready`` out on C0 (run
23), which sign-off's electrical check fails. The ECO stage puts such a buffer
back and its setup repair then removes none (run 24). The buffer costs about
13 ps on the port's paths into the link's clock-gate enables, which are then
C0's worst setup paths: +46.5 ps at SS by the sign-off command, against +59.6
ps without the buffer.

Protocol models
===============

Two Murphi models under ``model/`` were written from the first version of this
plan, before the scoreboard RTL, and were later brought up to the RTL's miss
path. Revision C0 has a copy of each, below. ``make model`` runs all four
(outside CI).
Both check ownership (a handle in at most one way, no pinned context evicted
or reused), data (a fill returns the last context written, a read returns the
last context written, including the committed hit), order (statuses of one
handle in arrival order, replays in arrival order) and deadlock.

* The message model covers steps, updates, evictions, fills, replays and the
  memory port as atomic messages, on one set of two ways, three handles, a
  queue of two entries, one victim buffer and a fill list of two entries. It
  also proves that every accepted step can still be answered from every
  state.
* The pipeline model runs S0 to S3 of one bank cycle by cycle, with the tags,
  counts, replay holds, reservations, the commit merge, the link and victim
  buffers, the queue with its replay register and the fill list, and only the
  stalls and bypasses of that plan. The
  step-priority flop may be set after any step that lost to an update, which
  covers A0 and B0.

The pipeline model found one fault in the first version of this plan. A commit
was granted in slot t, an update unpinned another way of the bank in t+1, and
a fill whose data was waiting for a victim took that way with a victim read in
t+2. Its fill write then went into t+3, the slot reserved for the commit's
merged write, and the committed hit was lost. The model also showed that write
data selected by presence alone loses a commit's merged write to a proceed of
the same handle waiting behind it, not only to updates.

Writing the models also fixed these points, which the sections above state:

* the victim buffer takes its handle at the grant, so the victim is in transit
  from then
* an init that needs a victim waits while its bank's next slot is already
  reserved, not only while no victim buffer is free
* only an update that meets a reserved slot waits, and updates in slots t+1
  and t+2 of a commit go ahead
* a step to a handle with a commit write pending stalls and is not answered
  busy, and a way with a commit write pending is not a victim
* an init or abort to a resident handle that still has queued steps is busy
* status slots are taken in S1 order
* the update skid buffer has two entries

The RTL then changed how a miss gets its way. In the first plan the fill
engine took a way only when its data was in, and a fill that needed a victim
read it with slot t+1 reserved for its write. The RTL takes the way, the fill
slot and the victim at S1, and writes the fill later in a slot of its own, so
the fault above cannot arise there. The models now follow the RTL. A miss
takes a way that may be taken, a fill slot and, when it evicts, the victim
buffer at its lookup, and the way waits in the filling state under the new
tag. A miss that lacks any of them joins the queue without a way, and the
oldest queued step of its handle is retried later (in the pipeline model
through the replay register, ahead of new steps). The fill list sends its
reads in list order, each after the eviction of its own handle, and writes its
oldest fill into the way taken for it. With two ways a set cannot fill its own
list, so in the message model a miss may also wait while a way, a fill slot
and the victim buffer are free, as when other sets hold them.

The new checks are that no way is given twice (a filling way counts), that
each fill waits in a way of its own and each filling way holds exactly one
fill slot, that a filling handle has queued steps, that a queued step is ready
exactly when its context is resident, that the oldest queued step of a handle
without a way waits for a retry, that fill data goes to the way of its own
handle, and in the pipeline model that the replay register holds the oldest
queued step of one handle. Neither model found a fault in the RTL's miss path
at these sizes. Each new variant's trace became a scenario, and the
testbench passes all of them.

The cuts keep each run under five minutes. Both models keep at most one node
fetch outstanding per context and give the data as two bits (closest hit and
SP), with the state row folded into the stack row, so only the order of the
two write beats is kept. Update errors, resets, APB and the status queue's
backpressure are left out. The pipeline model's memory is always ready and
answers a read in one cycle, a commit always carries a hit closer than an
init's, aborts go only to live handles, and its progress is checked as freedom
from deadlock, because the stronger check took over five minutes there.

On the miss path both models have one victim buffer where the RTL has three,
and a fill list of two entries for one set where the RTL has eight for all
sets, so a full fill list appears only as the other sets' share in the
message model. The pipeline model holds a retry back for any number of cycles
in place of the seven-cycle back-off and the blocked entries, loads the
replay register in arrival order where the RTL takes the lowest queue entry,
and takes the first way that may be taken where the RTL reads the pseudo-LRU
bits. The message model lets a miss or an init evict any way that may be
taken.

Revision C0 has its own copies of the two models, ``messages_c0.m`` and
``pipeline_c0.m``, which ``make model`` runs after the others. In both, the
heads that wait without a way form their set's list in arrival order, only
the oldest is retried, and while the set has one a new miss joins the list and
an init to an absent handle is busy. The message model adds the read turn at
the memory port. It checks that a way of a set with a waiting miss goes only
to that set's oldest waiting miss, that the heads of a set are served in
arrival order, and that a ready fill read waits behind at most 2 write
requests. The pipeline model adds the seven-cycle back-off after a failed
retry, the C0 grant with a flag for the step in S0 and one for the replay
register and the counts of the update and the fill write, and an input that
marks the retry of another set as due. On counters of its own it checks that
the oldest waiting miss takes a way within 28 counted cycles, which is 2
queue entries at 14 cycles as 448 is 32 at 14, that the head update loses its
bank in at most 7 cycles, a fill write in at most 6 and a replay in at most
5, and that a step that has lost its bank loses it again only to the reserved
slot or to a requester at its limit, so a replay never takes the turn of the
step in S0. The longest waits that the search reaches are 8, 6, 3 and 2
cycles.

Three handles in two ways leave at most one live context absent, so both C0
models also start with every context in memory, which is the only way two
misses of one set come to wait at once. Updates of other sets of the bank
come only after a start state that uses two handles, because with three the
search took nearly five minutes at a light load. That part has no eviction
and no waiting miss, so the wait of the oldest miss is checked under the
model's own updates alone. Other sets' misses, the blocking of failed
retries, the replay register's lowest-entry order and resets are left out,
and the pipeline model keeps one victim buffer, with which no read waits
behind a write request. A reset would only return a model to its start state,
and a reset rule in every state would let every state reach it, which would
empty the answer and deadlock checks.

Neither C0 model found a fault in the C0 design at these sizes. Each of their
seven variants stops on its check, and each trace became a scenario for the
C0 testbench.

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
