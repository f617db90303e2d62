=====================================
rqc interface and register reference
=====================================

The ray-query context cache ``rqc`` holds the suspended state of inline ray
queries for one shader core. A shader sends a step on a handle, the cache sends
the handle's context to the intersection unit, and the unit writes the node
stack back with updates. Contexts that do not fit are written to memory and
read back when a later step needs them. This document gives what is seen at the
ports and registers, fully enough to build a testbench from.

All of the block's ports except the APB group are synchronous to ``clk``. The
APB group is synchronous to ``apb_clk``, which is asynchronous to ``clk``.
Every transfer on a valid/ready port happens in a cycle in which both valid and
ready are high at the rising edge. Once valid is raised it stays high, with its
data unchanged, until the transfer. Ready may rise and fall at any time.

Handles and storage
===================

A handle is 11 bits. Bits [1:0] select one of four banks, bits [5:2] one of 16
sets in the bank, and bits [10:6] are the tag. Each set has ``WAYS`` ways,
fixed at synthesis. The block is built with three ways, which hold 192
contexts, and every rule below also holds for four. A way holds one context,
which is two 256-bit rows: the state row (the ray) and the stack row (the node
stack and the closest hit).

State row:

=========  ============================================
bits       field
=========  ============================================
[31:0]     origin x
[63:32]    origin y
[95:64]    origin z
[127:96]   t-min
[159:128]  direction x
[191:160]  direction y
[223:192]  direction z
[255:224]  t-max
=========  ============================================

The block never interprets the state row. It stores it as the init step gave
it.

Stack row:

=========  ============================================
bits       field
=========  ============================================
[191:0]    node entries 0 to 5, entry i in [32i+31:32i]
[223:192]  closest-hit distance
[247:224]  primitive index (24 bits)
[250:248]  stack pointer (SP, 0 to 6)
[255:251]  reserved, written as zero
=========  ============================================

Entries 0 to SP-1 are the live nodes. The SP field of the row always equals the
SP that the block keeps beside the tag, because SP only changes when the row is
written. A distance is an IEEE-754 single that is never negative, and
distances are compared as unsigned 32-bit integers, which orders such floats
correctly. An init writes the distance as +infinity (``0x7F800000``) and the
primitive index as ``0xFFFFFF``. An init writes entries 1 to 5 as zero.

Each way also has a count of outstanding node fetches (0 to 3). A context with
a nonzero count is pinned: the intersection unit owns its stack, it is never
chosen for eviction, and steps that would change it return busy.

Steps and status
================

Step port (west edge)
---------------------

=====================  ===  =====  ================================================
port                   dir  width  meaning
=====================  ===  =====  ================================================
``sh_step_valid``      in   1      a step is offered
``sh_step_ready``      out  1      the block takes the step
``sh_step_cmd``        in   64     step command, below
``sh_step_payload``    in   256    init: the state row; commit: the hit; else unused
``sh_status_valid``    out  1      a status is offered
``sh_status_ready``    in   1      the shader takes the status
``sh_status_data``     out  64     status, below
=====================  ===  =====  ================================================

Step command:

=========  ===========  ===================================================
bits       field        meaning
=========  ===========  ===================================================
[1:0]      opcode       0 init, 1 proceed, 2 commit, 3 abort
[12:2]     handle       11-bit handle
[17:13]    step tag     returned in the step's status
[31:18]    reserved     ignored
[63:32]    root node    init only: written to stack entry 0
=========  ===========  ===================================================

For a commit, ``sh_step_payload[31:0]`` is the hit distance and
``sh_step_payload[55:32]`` the primitive index. Payload bits that a step does
not use are ignored.

Status:

=========  ==================  =============================================
bits       field               meaning
=========  ==================  =============================================
[2:0]      code                0 ok, 1 sent, 2 done, 3 busy, 4 to 7 unused
[7:3]      step tag            the step tag of the step that this answers
[39:8]     distance            done only, else zero
[63:40]    primitive index     done only, else zero
=========  ==================  =============================================

Every accepted step gets exactly one status.

What each step does
-------------------

Every step is looked up once when it leaves the front end, and a queued step
again when it is replayed or retried. A handle is *resident* when a way holds
its context in the valid state. It *has queued steps* while the replay queue
holds a step for it. It is *in transit* while its context is being written to
memory (evicting), from the lookup that chose it as a victim until memory has
accepted its second write request, or read back (filling), from the lookup that
took a way for it until the fill is written. A filling handle always has queued
steps.

=========  ================================  =====================  ===========================================
step       resident, count 0                 resident, pinned       not resident, or in transit, or queued
=========  ================================  =====================  ===========================================
init       rows overwritten, SP = 1; ok      busy                   a way is taken and written, SP = 1; ok.
                                                                    Busy if the handle is in transit or has
                                                                    queued steps, or if no way of the set may
                                                                    be taken
proceed    SP > 0: context sent, count + 1;  busy                   queued, then replayed as if resident
           sent. SP = 0: done, with the
           row's distance and primitive
           index, nothing changes
commit     if the hit's distance is below    busy                   queued, then replayed as if resident
           the row's, both hit fields are
           written; ok in every case
abort      the way is freed; ok              abort pending is set;  not resident and not in transit or queued:
                                             ok. The way is freed   ok, nothing changes. Otherwise busy
                                             when the count
                                             returns to zero
=========  ================================  =====================  ===========================================

The third column applies whenever the handle has queued steps, even when it
is resident and pinned. A proceed or commit then joins the queue behind those
steps and is resolved when it is replayed, against the count at that time.
For example, a proceed that waited for a fill is replayed and pins the
handle, and a second proceed is still queued when a third arrives. The third
is queued too, and it is busy only if the handle is still pinned at its
replay. If an update has returned the count to zero by then, it is resolved
as in the first column.

A busy step changes nothing but the pseudo-LRU bits of Victim choice. An init
to a resident, unpinned handle also clears abort pending. Abort pending
belongs to the context in the way, so a way that an init or a miss takes for
another handle starts with it clear.

A commit's merged row is written three cycles after its lookup. A step to a
resident handle whose commit write is still pending waits until the write is
done (at most three cycles) and is then resolved on the merged row as in the
table. It is never busy for that reason.

A way *may be taken* when it is neither valid nor filling, or when it *may be
evicted*: it is valid, its count is zero, its handle has no queued steps, and
no commit write is pending on it. An init that finds its handle absent takes
the lowest-numbered way that is neither valid nor filling. If there is none,
it evicts a way chosen as in Victim choice. An init that must evict waits while
no victim buffer is free, or while a commit looked up two cycles before on its
bank holds the cycle that the init's own write needs. It is not busy.

A proceed or commit miss joins the replay queue. If its handle has no queued
steps yet, the handle starts filling at once when a way may be taken (by the
same rule as an init), a fill slot is free and, when it must evict, a victim
buffer is free. Otherwise the miss waits in the queue without a way, and the
oldest queued step of its handle is retried later until it takes a way. A step
whose handle already has queued steps joins the queue behind them and never
takes a way of its own, so a handle is filled into one way at most. A miss is
never busy.

Victim choice
-------------

Each set keeps ``WAYS`` - 1 pseudo-LRU bits, cleared by a core reset. A lookup
touches the handle's way whenever the handle is resident, whatever the outcome,
so a busy step, a step that joins the queue behind earlier steps of its handle
and every replay touch it. An init touches the way it writes, and a miss the
way it takes for its fill. A step touches nothing while it waits, and neither
does a miss that finds no way, an update or a fill.

=========  ==========================================  ===========================================
WAYS       touching way w                              victim
=========  ==========================================  ===========================================
3          w = 0: bit 0 set. w = 1: bit 0 cleared,     bit 0 clear: way 0. Bit 0 set: way 2 if
           bit 1 set. w = 2: bits 0 and 1 cleared      bit 1 is set, else way 1
4          w = 0: bits 0 and 1 set. w = 1: bit 0 set,  bit 0 set: way 3 if bit 2 is set, else
           bit 1 cleared. w = 2: bit 0 cleared, bit 2  way 2. Bit 0 clear: way 1 if bit 1 is set,
           set. w = 3: bits 0 and 2 cleared            else way 0
=========  ==========================================  ===========================================

The bits are read at the lookup that evicts. If the way so chosen may not be
evicted, the victim is the lowest-numbered way that may. For example, with
three ways filled by inits in the order way 0, way 1, way 2, both bits are
clear, so the next init to that set evicts way 0.

Init and abort never read memory and never join the replay queue. A queued
proceed or commit waits until its context has been read back into a way. All
queued steps of one handle are then replayed in arrival order, before any newer
step to that handle, and the way is not evicted until the last of them has been
replayed. A step that joins the queue behind them while they are being
replayed counts among them, so the way is also kept until it has been
replayed. A step counts as queued from its lookup, not from its transfer at
the port. A step that still waits in the front end when the last queued step
of its handle has been replayed does not hold the way, so the context may be
evicted and filled again before that step is looked up. Replays go ahead of
new steps, and the order between handles is free. A proceed or commit to a handle that has never been initialized, or
whose context was aborted, reads whatever memory holds at the handle's address.
Its outcome is undefined, and software must not send one.

The front end accepts a step only while the replay queue has a free entry for
every step it has accepted and not yet resolved, so the 32-entry queue never
overflows.

Order of statuses
-----------------

Statuses of one handle leave in the order in which their steps were accepted,
except that a busy status may overtake earlier steps of its handle. Statuses of
different handles may leave in any order, because a miss on one handle does not
hold back steps to others.

Intersection-unit link (east edge)
==================================

=====================  ===  =====  ================================================
port                   dir  width  meaning
=====================  ===  =====  ================================================
``ix_ctx_valid``       out  1      a context is offered
``ix_ctx_ready``       in   1      the intersection unit takes it
``ix_ctx_data``        out  512    [255:0] state row, [511:256] stack row
``ix_ctx_tag``         out  16     [10:0] handle, [12:11] way, [15:13] SP
``ix_upd_valid``       in   1      an update is offered
``ix_upd_ready``       out  1      the block takes the update
``ix_upd_data``        in   384    update, below
=====================  ===  =====  ================================================

Update:

=========  ===========  ===================================================
bits       field        meaning
=========  ===========  ===================================================
[255:0]    stack row    the new stack row; bits [255:248] are ignored
[266:256]  handle       the context's handle
[268:267]  way          the way that ``ix_ctx_tag`` gave
[271:269]  SP           the new stack pointer, 0 to 6
[273:272]  retire       node fetches that this update completes
[275:274]  start        node fetches that this update starts
[383:276]  reserved     ignored
=========  ===========  ===================================================

An update is applied when the way that it names (bank and set from the handle)
is valid, holds the handle's tag and has a count C of at least one, and when
retire is at most C and C - retire + start is at most 3. It then writes the
stack row whole, with the new SP in [250:248] and zero in [255:251], and sets
the count to C - retire + start. If the new count is zero and abort pending is
set, the way is freed. An update that breaks any of these rules, or whose SP
is above 6, is dropped: nothing changes, and ``UPD_ERR`` is set in STATUS. The
unit keeps at most three node fetches outstanding for a context. Updates take
effect in the order of their transfer.

A proceed that hits is offered at ``ix_ctx`` five cycles after its step
transfer, when ``ix_ctx_ready`` is high and nothing else waits for its bank or
ahead of it. With proceeds that hit and updates on different banks in every
cycle, the limit is seven cycles (``hit_latency_cycles``).

Memory port (south edge)
========================

=====================  ===  =====  ================================================
port                   dir  width  meaning
=====================  ===  =====  ================================================
``mem_req_valid``      out  1      a request is offered
``mem_req_ready``      in   1      memory takes it
``mem_req_write``      out  1      1 write, 0 read
``mem_req_addr``       out  40     byte address
``mem_req_data``       out  256    write data
``mem_rsp_valid``      in   1      a read response beat is offered
``mem_rsp_ready``      out  1      the block takes the beat
``mem_rsp_data``       in   256    read data
=====================  ===  =====  ================================================

A context lives in memory at ``CTX_BASE + handle * 64``: the state row in the
first 32 bytes and the stack row in the next 32, bit 0 of a row at the lowest
byte. The sum wraps at 40 bits. An eviction sends two write requests, the
state row at that address and then the stack row at the address plus 32. A
fill sends one read request at the context's address, and memory answers with
two beats, the state row and then the stack row. Memory answers reads in
request order, and a read returns the data of every write that it accepted
before it. The block reads a handle
only after both write requests of any eviction of that handle have been
accepted, so a fill always returns the last context written. Apart from that,
the order of requests for different handles is free.

Register block (north edge)
===========================

APB ports:

=====================  ===  =====  ================================================
port                   dir  width  meaning
=====================  ===  =====  ================================================
``apb_clk``            in   1      100 MHz APB clock
``apb_rst_n``          in   1      APB reset, active low, asynchronous at the port
``apb_psel``           in   1      APB select
``apb_penable``        in   1      APB enable
``apb_pwrite``         in   1      1 write, 0 read
``apb_paddr``          in   12     byte address
``apb_pwdata``         in   32     write data
``apb_prdata``         out  32     read data, valid with ``apb_pready``
``apb_pready``         out  1      access completes
``apb_pslverr``        out  1      access to an unmapped address
=====================  ===  =====  ================================================

An access completes in its first access cycle (no wait state) whenever the APB
side has held a valid copy of the configuration since the cycle before. It
waits only after an APB reset, until the copy is reloaded, and then completes
at the latest at the 13th rising edge of ``apb_clk`` after ``apb_rst_n``
rises. ``apb_prdata`` and ``apb_pslverr`` are registered, so a read returns
the register's value in the setup phase, or in the last wait state if there
is one. ``apb_paddr[1:0]`` is ignored.

Registers:

=======  ===============  ======  ==========  ======================================
offset   name             access  reset       meaning
=======  ===============  ======  ==========  ======================================
0x000    ID               RO      0x52514301  block identifier (0x52514302 in C0)
0x004    CTX_BASE_LO      RW      0           [31:6] CTX_BASE bits 31:6; [5:0] read 0
0x008    CTX_BASE_HI      RW      0           [7:0] CTX_BASE bits 39:32; [31:8] read 0
0x00C    STATUS           RO/W1C  0           [0] UPD_ERR, [1] EVICT_HIT, [7:2] zero,
                                              [8] CORE_READY, [31:9] zero
=======  ===============  ======  ==========  ======================================

Any other offset reads zero, ignores writes and answers with ``apb_pslverr``
high. Writing a one to ``UPD_ERR`` or ``EVICT_HIT`` clears that bit in the
core. ``UPD_ERR`` is set by a dropped update. ``EVICT_HIT`` is set by a step
that names a context while it is being evicted. It belongs to revision B0 and
reads zero in A0. ``CORE_READY`` is high while the core holds a valid copy of
the configuration.

The core keeps the live copy of the configuration and all status. The APB side
keeps a copy of each, and the two are kept equal by a request and acknowledge
handshake in each direction, with the data held stable by the sender. A write
to CTX_BASE completes at once in the APB copy. A write to CTX_BASE or STATUS
reaches the core within three ``apb_clk`` cycles, or about six when it follows
another directly and waits for its handshake. STATUS reads the APB copy,
which follows the core within 11 ``apb_clk`` cycles, so a cleared bit reads
zero once the clear has reached the core and STATUS has followed. Software
changes CTX_BASE only while no context is resident or in transit, for example
before the first init after a core reset.

The APB copy of STATUS is cleared when the APB side sees the core reset
through its own synchronizer. A read whose setup phase falls within about
three ``apb_clk`` cycles after ``rst_n`` falls can therefore still return the
old bits. A core reset shorter than two ``apb_clk`` periods may not be seen by
the APB side at all, and STATUS then keeps its old bits until the core's first
report, at most 73 ns after ``rst_n`` rises for any phase of a 100 MHz
``apb_clk``.

Scan and clock ports (north edge)
=================================

=====================  ===  =====  ================================================
port                   dir  width  meaning
=====================  ===  =====  ================================================
``clk``                in   1      core clock, 1.0 GHz (1.125 GHz in the speed
                                   grade ``rqc_fast``, with B0's function)
``rst_n``              in   1      core reset, active low, asynchronous at the port
``scan_en``            in   1      scan shift enable, low in functional mode
``scan_in``            in   16     scan chain inputs
``scan_out``           out  16     scan chain outputs
=====================  ===  =====  ================================================

Chains 0 to 14 hold the ``clk`` registers and chain 15 the ``apb_clk``
registers. In the RTL the scan outputs are tied low. The chains are stitched
in the layout. The kit's scan flop has only an inverted output, so the data
is inverted at every flop, and whether a whole chain inverts depends on its
length and stitching. The layout's chain report gives the length and the
inversion of each chain.

Resets
======

Each reset is asynchronous at its port, and is synchronized into its own clock
domain by two registers, so it acts within two cycles of that clock and ends
two cycles after the port rises. Every register inside has a synchronous reset
or none.

A core reset (``rst_n``) resets the whole ``clk`` domain: the shader logic,
the intersection unit and the memory port on the other side of the block are
reset with it, and a testbench resets its models of them too. It clears the
tags, the counts, the replay queue and all work in flight, so every resident
context is lost. A context already written to memory is kept, and a later
proceed or commit fills it back. The three readies (``sh_step_ready``,
``ix_upd_ready``, ``mem_rsp_ready``) and the three valids
(``sh_status_valid``, ``ix_ctx_valid``, ``mem_req_valid``) are gated with the
synchronized reset after their registers, so they are low from the first
cycle in which the reset acts until it ends. CTX_BASE keeps its value, except
in the windows below, and STATUS reads zero while the core is in reset,
because its bits belong to the core. ``ix_upd_ready`` and ``mem_rsp_ready``
rise in the first cycle after the reset ends. Memory sends a beat only in
answer to a read, so no beat comes before the block's first read after the
reset. The core then waits 40 cycles, asks the APB side for the
configuration, and keeps ``sh_step_ready`` low until its copy has arrived.
With no APB write or reset in that time, ``sh_step_ready`` rises at the latest
88 cycles after ``rst_n`` rises (93 in ``rqc_fast``). ``CORE_READY`` in
STATUS follows as above.

An APB reset (``apb_rst_n``) alone leaves the core untouched. While it lasts,
``apb_pready`` is low. When it ends, the APB side reloads its copy from the
core before it completes any access, so CTX_BASE then reads the core's value.
If the core has no valid copy at that time, for example because it is in reset
itself, the APB side loads the reset values, completes accesses at once, and
sends those values to the core. So no APB access ever waits on a core in
reset, and after both resets in any overlap both copies hold the reset values.

A reset of one side while the other is still leaving its own reset can lose
CTX_BASE, because one side then holds the only copy. There are two windows:

* an APB reset that starts within 63 ``clk`` cycles after ``rst_n`` rises
  (66 in ``rqc_fast``), before the core has taken its copy from the APB side
* a core reset that starts within 9 ``apb_clk`` cycles after ``apb_rst_n``
  rises, before the APB side has reloaded its copy from the core

A reset early in either window loses the value. Near the end of the window it
may keep it, depending on the phase of ``apb_clk``. After a reset in either
window both copies hold the same value, either the old one or the reset
values. In the second case STATUS still reads ``CORE_READY`` = 1, and
evictions and fills use address ``handle * 64``. The value is kept by an APB
reset that starts once ``sh_step_ready`` has been high after the core reset,
or once a STATUS read that completes more than 73 ns after ``rst_n`` rises
has returned ``CORE_READY`` = 1. It is kept by a core reset that starts once
the first APB access after the APB reset has completed. Otherwise software
writes CTX_BASE again, which it may do because the core reset has lost every
resident context.

In A0 a write can be lost to an APB reset. A write that waits behind the
handshake of an earlier write, and completes less than about four ``apb_clk``
cycles before ``apb_rst_n`` falls, may never reach the core. The APB side then
reloads the core's older value, so both copies still agree. A write on an idle
handshake reaches the core even when the reset follows at once. Software that
resets the APB side alone waits four ``apb_clk`` cycles after its last write.

Requests that meet
==================

================================================  =================================================
case                                              outcome
================================================  =================================================
two steps on one handle back to back              the second sees every effect of the first; a
                                                  proceed after a commit returns the committed hit
a step to a handle whose commit write is pending  the step waits until the write is done (at most
                                                  three cycles) and is resolved on the merged row;
                                                  it is not busy
a step and an update on one bank                  the update goes first, and the step waits while
                                                  an update or a fill write for its bank waits in
                                                  the block (A0); in B0 a step that lost once goes
                                                  first
a step and an update on one handle                as above: one handle is one bank, and the step
                                                  sees the update's count and stack
a commit or an evicting init, then an update on   the update waits only in the cycle in which the
its bank                                          commit's or the init's write takes the bank
                                                  (three cycles after the commit's lookup, one
                                                  after the init's), and both take effect
an init that must evict, and a commit on its      the init waits a cycle, so that its write does
bank looked up two cycles before                  not meet the commit's; it is not busy
a step to a handle in transit                     init and abort are busy; a proceed or commit is
                                                  queued and replayed after the fill, in arrival
                                                  order
an eviction, then a fill of one handle            the read is sent only after both write requests
                                                  were accepted; the fill returns the evicted data
misses to more handles than the set has ways      each miss that finds none waits in the queue
that may be taken, or than fill slots or victim   without a way and is retried; none is busy, and
buffers                                           the order of their fills is free
two queued handles that need the same way         each is replayed in turn; a filled way is kept
                                                  until its queued steps are replayed
a core reset with traffic in flight               every resident context and every transfer in
                                                  flight is lost; the neighbours are reset with the
                                                  block
an APB access in the first cycle after an APB     waits (``apb_pready`` low) until the reload from
reset                                             the core, or the reset values, are in place, at
                                                  most as section Register block states
an APB access in the first cycle after a core     completes at once from the APB copy; STATUS reads
reset                                             zero until the core reports
an APB write, then an APB reset                   see Resets: a write that waited behind another
                                                  can be lost (A0)
a step in the first cycle after a core reset      not accepted until the core has its configuration
an update in the first cycle after a core reset   accepted
================================================  =================================================

Revision B0
===========

B0 changes two things, and nothing else at the ports or in the registers. A
step that lost its bank to an update in one cycle wins it in the next cycle
in which it can have the bank (one aging bit per bank). A cycle in which the
bank's write slot is reserved for an init or a commit, or in which a replay
holds the lookup stage for another bank, does not count, and the step keeps
its turn through it. ``EVICT_HIT`` in STATUS is set when a step names a handle
whose context is being evicted.

With an update waiting for a bank in every cycle, a proceed that hits on that
bank with no other step ahead of it loses the bank once and is offered at
``ix_ctx`` six cycles after its transfer, and one cycle later for each
reserved slot or replay that comes between. Steps sent to that bank in every
cycle are soon taken only every second cycle, and each proceed among them is
then offered after eight cycles. The updates keep at least every second cycle
of the bank. The limit of seven cycles in section Intersection-unit link is for
updates on other banks, as in A0.

A step that goes first by aging is resolved before every update still waiting
in the block, including one to its own handle that arrived with it or before
it. For example, a proceed to a handle whose count is 1 is then busy, although
the waiting update would have returned the count to zero.

``EVICT_HIT`` is set when the first lookup of a step finds its handle
evicting, that is from the lookup that chose the context as a victim until
memory has accepted its second write request. The time of the step's transfer
does not count, and neither do replays and retries. The step's outcome does
not matter: a busy init or abort sets it, and so does a proceed or commit that
joins the queue. A write of one to bit 1 clears it, but a step that sets it in
the cycle in which the clear reaches the core wins. A core reset clears it.
The write loss of section Resets remains in B0, and a lost clear leaves
``EVICT_HIT`` set.

ID reads ``0x52514301`` in both revisions. The block gives software no way to
tell A0 from B0, so the revision must come from the identification of the
chip.

Revision C0
===========

C0 is a base-layer stepping of B0. It keeps B0's ports, pins, register map and
step table, and bounds the waits that B0 leaves open. Each bound below is
given once, as the number that verification checks. A0 and B0 behave as the
sections above state.

ID reads ``0x52514302`` in C0. Bits [7:0] give the base-layer revision, 1 in
A0 and B0 and 2 in C0, so software can tell C0 from the earlier revisions.

Misses that wait for a way
--------------------------

A miss that joins the queue without a way waits in a list of its set, in
arrival order, and only the oldest waiting miss of a set is retried. While a
set has a waiting miss, no new step takes a way of that set:

* an init to an absent handle of the set is busy, whatever the ways hold
* a proceed or commit miss of the set joins the queue without a way, and joins
  the end of the set's list

Both are decided at the step's lookup, not at its transfer. An init that waits
in the front end while replays or retries hold the lookup stage can therefore
find the set free again and take a way.

A miss whose set has none waiting may also join the queue without a way while
the retry of an older miss is due, and an init that must evict then waits if a
fill slot is free, since the retry can then go. In
both cases the outcome is as in section What each step does, and only the time
changes.

The oldest waiting miss of a set takes a way within 448 cycles of the first
cycle in which a way of its set may be taken, as long as the way can still be
taken. Cycles in which no fill slot or no victim buffer is free, or in which
the status queue or the link output buffer is full, are not counted, because
the block then waits on its memory port or on its neighbours. If the way stops
being one that may be taken (a proceed that hits pins it, or a commit to it is
pending), the count starts again when a way may be taken again. New misses and
inits, to the same set or to others, never lengthen the wait.

Order at the memory port
------------------------

Victim write requests still go ahead of fill reads, but a fill read that is
ready to go waits behind at most 2 write requests, one eviction's pair. A read
is ready once memory has accepted both write requests of its own handle's
eviction and every read ahead of it in the fill list has been sent. So a
stream of evictions can delay a fill read by one eviction and no more.

Bank order
----------

Each bank takes one requester a cycle. A requester that does not get its bank
gains priority, so every one gets its bank within a bounded number of cycles.
A cycle that is reserved for a write counts as lost for every requester that
waits in it.
In a cycle that is not reserved for a commit's or an init's write, the bank
goes to the first of these that is present:

#. an update that has lost its bank in 5 cycles
#. a fill write that has lost its bank in 3 cycles
#. a step that has lost its bank at least once, or the first replay of that
   step's wait that holds the lookup stage for the same bank while the step
   waits in the front end
#. a fill write that has lost its bank at least once
#. an update
#. a fill write
#. a step, which also waits while a second update for its bank waits behind
   the first

A step's priority belongs to that step. The step in the front end and the
replayed step each keep their own, so a replay for the same bank never takes
the turn of a step that lost the bank, and the step keeps its turn while the
replay holds the lookup. The step lends its turn once in a wait, to the first
replay for its bank that holds the lookup while it waits, and a cycle in which
a replay for its bank holds the lookup and does not get the bank counts as
lost for the step in the front end too. A step that wins its bank but cannot act (behind a
commit write, with no link or status slot, or an init that must evict and
waits for a victim buffer, for its write slot or for a due retry) loses its
priority and competes afresh in the next cycle.

The bounds, counted from the first cycle in which the requester waits for its
bank, are:

=========================================  =====================================
requester                                  cycles in which it loses its bank
=========================================  =====================================
update at the head of the update buffer    at most 7
fill write                                 at most 6, whatever the other traffic
=========================================  =====================================

With an update offered to a bank in every cycle, and no step or reserved slot
on that bank while the fill write waits, the fill write loses its bank once and
is written in the next cycle.

Hit latency
-----------

A proceed that hits is offered at ``ix_ctx`` five cycles after its transfer
when nothing waits for its bank. Every cycle that it waits adds one: a cycle
in the front end behind an earlier step that has not yet left the lookup
stage, or a cycle in the lookup stage in which its bank goes to another
requester. With an update offered to its bank in every cycle, a proceed loses
its bank once to the update and goes first after that, unless a reserved
slot, an update or fill write at its limit, or a replay comes first. A replay
for the proceed's own bank that takes the lookup stage while the proceed waits
costs it one cycle: if the proceed has already lost its bank, the first such
replay of its wait goes with the proceed's turn, and if the replay loses the
bank, the proceed counts that cycle as lost. Either way the proceed keeps its
turn and goes next.

The testbench measures these cases, with an update offered to the bank in
every cycle:

=================================================  ================
case                                               cycles, at most
=================================================  ================
the proceed alone on the bank                      6
behind one, two or three commits to other handles  7
of its bank, each sent once the one before was
accepted, the proceed sent 0 to 8 cycles after
the last
with one replay of a miss on another bank around   7
its transfer
with a replay for its own bank while it waits      7
=================================================  ================

Other traffic takes longer. A proceed sent right behind a commit to its own
handle waits for the commit's write and then for the reserved slot (9
cycles). Commits transferred in back-to-back cycles hold the proceed in the
front end behind them (8 cycles behind two, 9 behind three). A replay of a
miss on another bank that itself loses its bank to a reserved slot holds the
lookup stage for those cycles (8, or 9 with two slots). With no update
waiting, two commits can win a bank in back-to-back cycles, and a proceed that
arrives with an update then loses the bank to the update, to both reserved
writes and to a fill write that has reached its limit (9 cycles, the most for
a proceed with no step ahead of it). Each replay that holds the lookup stage
before a step adds its own cycles, since replays go ahead of new steps.

Resets during a wait
--------------------

A core reset ends every wait. The lists of waiting misses, the priorities and
the wait counts are cleared with the rest of the ``clk`` domain, and the steps,
updates and fills that waited are lost as section Resets states. Counting for
every bound starts again after the reset. An APB reset alone changes no wait
in the core.
