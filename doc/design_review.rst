=============
Design review
=============

The plan was reviewed before design work from the requirements and the plan
alone, and each fault below was shown with a concrete failing case. The plan
and the interface specification carry every fix, and the last column names
the testbench run or flow run that covers it.

Rows R7 to R14 come from a second review of the miss path by one reviewer who
had only the interface specification and the plan.

.. list-table::
   :header-rows: 1
   :widths: 8 40 8 28 16

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - O1
     - A commit passes S1 on bank 0, and an update for bank 0 wins the next
       cycle and takes the slot of the commit's write, so the write is lost
       after its status said ok. An evicting init loses its write the same way
       and leaves its new tag on the victim's rows.
     - high
     - The second access of a two-access operation is reserved at the grant,
       and an update for that bank waits in the update skid buffer.
     - ``test=hazards``, ``test=cases``
   * - O2, L4, B2
     - In B0 an aging step beats an update, but A0 has no way to hold an
       update, so the next update overwrites it and its context stays pinned
       for good. Spare cells cannot add a 384-bit register, spare flops on a
       gated or ``apb_clk`` leaf would miss cycles, and B0 logic in the grant
       loop has no timing reserve.
     - high
     - The update skid buffer and a droppable ``ix_upd_ready`` are in A0. A
       kept step-priority flop per bank (D tied low, ungated ``clk`` leaf, on
       a chain) and a kept ``EVICT_HIT`` source flop on the synchronized status
       path are in A0, so A0 sign-off times the B0 grant loop.
     - ``test=hazards``, ``test=backpressure,seed=3``, placed timing at the
       slow corner
   * - O3
     - Handle H's idle context is being evicted when init(H) arrives and takes
       a second way, so a later proceed(H) matches two ways, one of them
       stale.
     - high
     - An init whose handle is in transit or has queued steps is busy.
     - ``test=evict_fill``, ``test=cases``
   * - O4
     - A done status needs a code, the step's tag, a 32-bit distance and a
       32-bit primitive index, which is more than 64 bits.
     - medium
     - The primitive index is 24 bits everywhere, and the done status is
       code, tag, distance and primitive index.
     - ``test=random,seed=1``, ``test=random,seed=2``
   * - O5, B4
     - Each miss-driven replacement needs a read request besides two write
       beats on the one request channel, which caps replacements at 25 to 33
       per 100 cycles against the 50 required.
     - medium
     - Init and abort never read memory, a fill is one request of two beats,
       and the eviction rate is measured with inits to absent handles in full
       sets.
     - ``test=workload``
   * - L1
     - Proceeds to four banks pass S1 in a row and ``ix_ctx_ready`` falls for
       50 cycles. The single output register is overwritten, a context never
       reaches the intersection unit, and its way stays pinned for good.
     - high
     - Every output has a buffer sized for what is in flight (five contexts on
       the link, eight statuses), and S1 grants a proceed or a step only
       against a free slot. A ready input may drive its buffer's pop
       directly.
     - ``test=backpressure,seed=3``
   * - L2
     - ``rst_n`` pulses alone while a context and a fill read are out. After
       the reset the old update lands on a reused way, and the old read beats
       are taken by the first new fill.
     - high
     - ``rst_n`` resets the whole ``clk`` domain, and the intersection unit
       and the memory side are reset with the block.
     - ``test=reset_core``
   * - L3
     - After an APB reset alone, APB reads the reset value of CTX_BASE while
       the core keeps the old base. After a core reset alone, the core's copy
       is lost while APB still reads the old base.
     - medium
     - The core holds the live copy and asks for the configuration after its
       reset. The APB side reloads from the core after its own reset.
     - ``test=reset_apb``, ``test=reset_core``
   * - L5
     - A proceed sets the count to 1 and three updates each retire one fetch
       and start two, so the two-bit count wraps to 0 with fetches out, and a
       late update lands on another context.
     - medium
     - The unit keeps at most three fetches per context. An update that would
       leave 0 to 3, or names a way that does not hold its handle, is dropped
       and sets ``UPD_ERR``.
     - ``test=errors``
   * - B1
     - The S1 lookup is about 700 ps in SLVT and over 900 ps with the
       scoreboard write and the write-data steering, against about 835 ps.
     - high
     - S0 registers a one-hot bank and set decode, and the write data is
       selected from registered signals, so the grant drives only enables and
       way bits.
     - placed timing at the slow corner within 5% of the period, SLVT share,
       ``test=workload``
   * - B3
     - Queued commits and inits make a replay entry 320 bits (10,240 flops),
       and the 2,112 macro inputs need about two hold buffers each, so the
       cell, flop and area estimates were low.
     - high
     - Only proceeds and commits are queued, at 73 bits an entry (a proceed
       or commit bit, the step tag, the handle and 56 hit bits). The macros
       are clocked about 40 ps ahead of their drivers. The estimates were
       raised to about 54,000 cells at four ways.
     - cell count at first synthesis, which set ``WAYS`` to 3 in run 01; hold
       buffer count and macro clock arrival after the clock tree
   * - B5
     - A 20 um strip under the 66.5 um of macro columns is 1,650 um2, less
       than the 2,000 um2 of the eviction and fill engine.
     - medium
     - The strip runs along the whole south edge, and the replay queue sits
       in the west region next to S1.
     - placement density map, layout picture
   * - R1
     - A commit's read is granted in slot t and its data is registered at the
       end of t+2, but its write was reserved in slot t+1, before the data to
       merge exists.
     - high
     - Slot t+3 is reserved for the merged write, and steps to the handle wait
       until the write is done.
     - ``test=hazards``, ``test=cases``
   * - R2
     - Write data selected by which requesters are present writes the
       update's data when an aging step wins in B0, and in A0 writes a waiting
       update's data into the row of an evicting init in its reserved slot.
     - high
     - The select also takes the step-priority flop and the reserved slot,
       both registered at the start of S1.
     - ``test=hazards``, ``test=cases``
   * - R3
     - A filled context is evicted before its queued steps are replayed, and
       two queued handles of one set can keep evicting each other's fresh
       contexts.
     - high
     - A filled way is held until its last queued step is replayed, and the
       queue replays by handle, not only from its head.
     - ``test=evict_fill``, ``test=queue_full``, ``test=cases``
   * - R4
     - A context is evicted while its stack pointer is 3 and filled again, and
       the stack pointer kept beside the tag comes back as a reset value.
     - high
     - SP is written into stack row bits [250:248] on every row write and
       loaded on a fill.
     - ``test=evict_fill``, ``test=cases``
   * - R5
     - ``rst_n`` and ``apb_rst_n`` overlap. The core waits for the APB side
       to send the configuration while the APB side waits to reload from the
       core, and no step is ever taken.
     - high
     - Each copy has a valid bit cleared by its own reset. With no valid core
       copy, the APB side loads the reset values, answers at once and sends
       them to the core. Both handshakes wait 40 ``clk`` cycles after a core
       reset, so a short or overlapping reset leaves no stale request.
     - ``test=reset_core``, ``test=reset_apb``
   * - R6
     - With two victim buffers, each held for six cycles from its grant until
       its second write beat enters the request register, evictions reach only
       33 per 100 cycles against 50.
     - medium
     - Three victim buffers, taken in turn, so the memory port's 50 per 100 is
       the limit.
     - ``test=workload``
   * - R7
     - A proceed to H finds no way in its pinned set and waits without one.
       A way is freed, and a second proceed to H arrives before the first is
       retried. Read per entry, both could take a way, and H would be filled
       into two ways.
     - low
     - None in the RTL. Only the head entry of a handle can be without a
       way, and a step that links behind it never takes one. The
       specification and the plan now say so.
     - ``test=cases`` (``review_one_way_per_handle``), which fails on an
       RTL copy whose linked steps retry on their own
   * - R8
     - A step to H links behind H's last queued step in the cycle in which
       that step is loaded into the replay register. Were the last replay
       decided at the load, the hold would be cleared with the new step
       still queued, and the way could be evicted under it.
     - low
     - None in the RTL. The last replay is read from the tail flag at the
       replay's own S1, and a step in the fill write's cycle loses its bank
       and links a cycle later. The plan says so, and the specification
       counts such a step among the queued ones.
     - ``test=cases`` (``review_hold_last_replay``), which met the race three
       times in a traced run and fails on an RTL copy that decides the last
       replay at the load
   * - R9
     - A proceed to H waits without a way, and an init, an abort and a
       proceed to H follow. The documents did not say how S1 finds queued
       steps of a handle that is in no tag, or whether that fits in S1.
     - low
     - None in the RTL. S1 compares the S0 handle with all 32 queue entries
       beside the tag compare, so the init and abort are busy and the proceed
       links behind the waiting entry. The plan describes the compare and its
       place in the S1 budget.
     - ``test=cases`` (``review_waiting_handle_lookup``), placed timing at the
       slow corner
   * - R10
     - A commit waits without a way in a set whose third way is freed by an
       update and taken by a new miss one cycle later, again and again. With
       W heads waiting it is retried about once in 10 W cycles, so its wait
       has no bound. In the bench it waited 1,326 cycles, through 54 fills of
       other handles of its set.
     - medium
     - Open, as the RTL is frozen. A proposed change links the waiting heads
       of a set in arrival order, retries only the oldest, and keeps new
       misses and inits off the set meanwhile, which bounds the wait to about
       10 W cycles after a way of the set may be taken. The plan states the
       present behaviour.
     - ``test=cases`` (``review_waiting_miss_starved``), which passes, since
       the bench bounds no answer time
   * - R11
     - A stream of evicting inits at the rate of the three victim buffers
       keeps a write beat ready in every cycle, and victim beats always go
       first, so a fill read waits until the stream ends. In the bench it
       waited 361 cycles.
     - medium
     - Open, as the RTL is frozen. A proposed change lets a read that has
       waited behind one whole eviction go before the next. The plan states
       the present behaviour.
     - ``test=cases`` (``review_fill_read_behind_victims``), which passes
   * - R12
     - A proceed replayed after a fill pins H while a second proceed is still
       queued, and a third arrives. The step table gave it both the pinned
       column (busy at once) and the queued one (resolved at its replay).
     - low
     - None in the RTL, which queues it. The specification now says that the
       third column applies whenever the handle has queued steps.
     - ``test=cases`` (``review_queued_pinned``), which met the case in a
       traced run. The bench cannot tell the two columns apart, because it
       sends no update to a handle with open steps.
   * - R13
     - H is aborted while pinned, the update that ends its fetch frees the
       way, and a miss on X takes it. Had abort pending survived, X's way
       would be freed when its own count returned to zero, and its context
       lost.
     - low
     - None in the RTL. An init or a miss that takes the way, and the fill
       write, clear abort pending. The specification now says so.
     - ``test=cases`` (``review_abort_way_reuse``), which fails on an RTL
       copy that keeps the bit
   * - R14
     - The protocol models predated the miss path, so queueing without a way,
       retries, the fill list and the shared request register were unchecked
       by them, and R7 to R11 lay outside what they proved.
     - low
     - Both models now take the way, fill slot and victim at lookup, queue a
       miss without a way, retry the oldest step of its handle and keep a fill
       list. They found no fault in the RTL. Six new variants each break one
       of these rules and stop on the named check. What the models still leave
       out is listed in the plan, section Protocol models.
     - ``make model`` (messages 1,417,322 states, pipeline 1,154,718),
       ``make -C model variants``, ``test=cases`` (the six
       ``murphi_*`` cases of the miss path)

Surviving mutants
=================

The mutation run of run 09 left four mutants of the RTL alive. Each is now
caught by a test or taken up with a proof, and the design was not changed for
any of them. The patches that reproduce them in the RTL are in
``tests/cases/mutants``.

=======  ==========================================  ===========  =====================================
mutant   change                                      outcome      evidence
=======  ==========================================  ===========  =====================================
11       pseudo-LRU bits of one set written in       caught       scenario case ``plru_other_set``; the
         every cycle                                              bench fails on the mutated RTL and on
                                                                  the mutant of the sign-off run
93       reset value of one commit-pending bit       caught       scenario case ``evict_after_commits``
         inverted                                                 (likewise)
106      a redundant term of the update's way        proved       the equivalence checker gave no
         valid stuck at 1                            unable to    answer (``make prove-mutants``, exit
                                                     change an    2); ``check_upd_valid.sh`` proves by
                                                     output, in   k-induction that a way that is not
                                                     four parts   valid has a zero count, so the update
                                                                  check does not depend on the term, in
                                                                  four parts joined by hand, each seen
                                                                  to fail on a planted fault
7        clock of one replay-queue entry's gate      proved       the equivalence checker gave no answer
         inverted                                    unable to    (exit 2); ``check_entry_gate.sh``
                                                     change an    proves by k-induction on a miter of
                                                     output       ``rqc_evict_fill`` against its mutated
                                                                  copy, with both clock edges modelled,
                                                                  that every output is equal at every
                                                                  step, between edges too; seen to fail
                                                                  on two planted faults. Half-cycle
                                                                  timing and scan shift still change
13       reset write of one set's pseudo-LRU bits    proved       ``check_plru_reset.sh`` on ``rqc_tag``
         sent to another bank (B0, run 14)           unable to    of A0 and B0, under the fill-target
                                                     change an    assumption, which ``check_fill_list.sh``
                                                     output,      proves on ``rqc_tag`` with
                                                     given the    ``rqc_evict_fill``; each seen to fail
                                                     memory's     on planted faults
                                                     protocol
=======  ==========================================  ===========  =====================================

The checker of the proofs is seen to fail on mutant 3, which it finds not
equivalent at the stack macro's ``wd_in[48]``. Mutant 13 was set aside in run
09 and survives in later draws, among them run 14 on the B0 RTL. A set's bits
are read for a victim only when every way of the set is in use, and every way
is touched when a step takes it, so both bits are rewritten before they are
read. ``check_plru_reset.sh`` proves this by k-induction on ``rqc_tag``,
assuming that a fill writes a way that is filling. ``check_fill_list.sh``
proves that assumption by k-induction on ``rqc_tag`` and ``rqc_evict_fill``
joined as in ``rqc``, for A0 and B0, at full size, with the fill list and the
fill buffer tied to the ways they name. It assumes that the S0 register holds
the decodes of its handle, which its part ``s0`` proves, that the update's
selects have at most one bit set, which ``check_upd_valid.sh`` proves, and that
memory answers each read with two beats in order and sends no other beat, the
memory port's contract, which no proof covers. Each script is seen to fail on
planted faults, and ``make check-fill-target`` still asserts the same target
in the bench runs (Mutants, sections Mutant 013 and Fill target).

Review of revision B0
=====================

Rows B0-1 to B0-11 come from a review of revision B0 by one reviewer who had
only the interface specification and the plan. The figures were measured on
the B0 RTL with the B0 bench and with a directed run outside the bench, on the
A0 final netlist, and in the timing reports of the ECO layout of run 10.
B0-12 came from a directed run of the B0 RTL, and B0-13 from the step-priority
checker that was written for B0-1.

.. list-table::
   :header-rows: 1
   :widths: 8 40 8 28 16

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - B0-1
     - Bank 0 has an update waiting in every cycle. A commit wins the bank by
       aging, which reserves the cycle three later, and a proceed is
       transferred one cycle after that win. The proceed loses to an update,
       then to the reserved slot, which also clears the step-priority flop,
       then to an update again, and reaches ``ix_ctx`` after 8 cycles instead
       of 6. A replay that takes S1 for bank 1 while the proceed waits clears
       the flop the same way (8 cycles).
     - low
     - Fixed in B0 from run 14 on, by the ECO. A kept term, D = (``step_present &
       bank_update``) | (``step_priority_q`` & (``reserved`` |
       ~``step_present``) & ~``reset``), holds the flop through such a cycle.
       No A0 net carries ``reserved``, so the ECO rebuilds it from the
       crossbar's token registers: 14 more spare gates (two NOR2 shared, then
       an AO22, an OA22 and an AO22 for each bank), 31 in all. The case now
       takes 7 cycles with one commit ahead or a replay (8 in the first B0
       layout of runs 10 to 13) and 8 with two or three (9 before). The cycle
       of the reserved slot or replay itself cannot be given back, and the
       interface specification states the bound so.
     - B0 bench: the aging-slot trials at the end of ``test=hazards`` (also
       ``+test=aging_slots``), which sweep the proceed's send time behind one
       to three commits and a replay, with limits of 7 and 8 cycles, FIGUREs
       ``aging_slot_latency_cycles`` and ``aging_slot_more_latency_cycles``;
       and ``make b0-aging-check``, the twelve B0 runs with a step-priority
       checker bound into ``rqc_tag``. On the first layout's RTL the trials
       give 8 and 9 and fail, and the checker reports a second loss to an
       update in 7 of the 12 runs (``make test-b0-aging-check``). The B0
       layout against the B0 RTL is proved equal, and the first B0 layout
       against it is not (run 14).
   * - B0-2
     - A fill write and an update wait for bank 0, and an init wins it by
       aging. The plan named only the update as masked in the write-data
       select, so the fill's rows could be read as written into the init's
       way.
     - low
     - None in the RTL. The select is steered by the grant signals, and the
       A0 grant masks the update and the fill write with the aging step and
       with the reserved slot. The plan now gives the select of both rows and
       the spare gates that the ECO used.
     - directed run (two inits won by aging with a fill waiting read back
       their own rows, and the filled context the memory's, a check seen to
       fail on a wrong expected row); trace of the A0 netlist
   * - B0-3
     - An update to handle H waits in the second skid entry when a proceed to
       H, transferred in the same cycle, first reaches S1 and loses to the
       update ahead. The proceed then wins by aging before the update to H and
       is busy on count 1, where the update first would have made it sent.
     - low
     - None in the RTL, because honouring the second entry would defeat aging
       while the skid buffer is full. The specification's section Revision B0
       now states the order.
     - reading of the grant only; 34 directed trials that offered the update
       just before or with the proceed did not meet the case
   * - B0-4
     - The ``EVICT_HIT`` set path runs from the late S1 grant across the macro
       columns to the flag, and A0 sign-off times neither it nor the aging D
       inputs, so a failure would show only in the ECO layout.
     - low
     - None needed. The ECO layout meets the set path with 5.5 ps of setup
       slack at the slow corner, the smallest of the block, the aging D
       inputs with 405 ps or more, and hold on all five hooks with 23 ps or
       more. A spare scan flop that registers the set term is the fallback.
       The plan gives the figures.
     - hook setup and hold paths of the ECO layout of run 10, both corners
   * - B0-5
     - Keeping the hook flops does not by itself keep their fan-out. Had
       synthesis folded their constant outputs, or removed the unread
       clear-mask bit 1, spare cells could not restore them, since every spare
       flop is on ``clk``.
     - low
     - None needed. In the A0 final netlist each aging flop reaches its
       bank's write-data registers and their clock gates, the flag reaches
       ``snapshot_status[1]``, ``status_copy[1]`` and ``apb_prdata[1]``, and
       ``apb_pwdata[1]`` reaches ``status_clear_q[1]`` through
       ``clear_pending[1]`` and ``push_clear[1]``. The plan states this, and
       that a push other than a STATUS write carries a zero clear mask.
     - structural trace (passes on the A0 netlist, fails on a copy with two
       connections cut); gate-level simulation with the hooks forced to 1 was
       not run
   * - B0-6
     - STATUS is read with a flag set around a core reset. A read that began
       as ``rst_n`` fell returned the old value (0x101), and the next, 30 ns
       later, read zero. A 3 ns pulse of ``rst_n`` was missed by the APB
       side's synchronizer at 7 of 10 phases, and reads that began up to 57 ns
       after it returned the old bits.
     - low
     - None in the RTL, whose APB side is frozen. The APB copy is cleared by
       the synchronized core reset. The specification now gives the window
       and the shortest core reset that STATUS follows.
     - directed run, with ``UPD_ERR`` on the same snapshot path standing in
       for ``EVICT_HIT``; ``test=reset_core`` (60 ns reset)
   * - B0-7
     - A step transferred while its handle is evicting but looked up after the
       eviction ended, a retry during a second eviction, and a step that
       waits in S1 across the end of an eviction. The specification did not
       say whether these set ``EVICT_HIT``.
     - low
     - None in the RTL, which sets the flag at the first lookup of a new step
       (``step_take & s0_evicting``), so none of the three sets it. The
       specification now says so.
     - ``test=hazards`` (busy init and abort, queued proceed, the stack row
       alone at the memory port, the clear against ``UPD_ERR``); the three
       cases were not run
   * - B0-8
     - Proceeds are sent in every cycle to a bank with an update waiting in
       every cycle. The plan gave 6 cycles within the limit of 7, and the
       specification gave no figure for B0.
     - low
     - None in the RTL. They take 6, 7 and then 8 cycles, as the front end
       soon takes one every second cycle. Both documents give the figures and
       the conditions for 6. The reviewer's case of updates alternating
       between two banks (7 cycles) was not met, with 5 or 6 in 12 trials.
     - ``test=workload`` (``aging_hit_latency_cycles`` 6, steps every second
       or third cycle), directed run
   * - B0-9
     - A proceed stalled in S1 on bank 0 with the link full wins by aging every
       second cycle without acting, so the bank's updates, and those queued
       behind them for other banks, move at one every second cycle. The plan
       said that updates flow at one a cycle.
     - low
     - None in the RTL, because a flop held for a stalled step would starve
       the updates. The plan states the halving.
     - directed run (updates all for bank 0: 50 per 100 cycles, alternating
       between banks 0 and 1: 100); ``test=workload`` reports
       ``aging_update_rate_pct`` (59)
   * - B0-10
     - A clear of ``EVICT_HIT`` that waits behind an earlier APB write is lost
       to an APB reset, and the reload brings the flag back. The documents
       marked the write loss as A0 only.
     - low
     - None, as the APB side is frozen. Both documents now say that the loss
       remains in B0 and leaves the flag set.
     - not run
   * - B0-11
     - Software cannot tell B0 from A0 at the registers, and ``EVICT_HIT``
       reads 0 in A0.
     - low
     - None, as ID lies in the frozen read path and the B0 patch leaves it.
       The specification states that ID is the same in both revisions and
       that the revision comes from the identification of the chip.
     - reading of the register block
   * - B0-12
     - Bank 0 is offered an update in every cycle and a fill for bank 0 is
       ready. A fill write takes its bank only in a cycle without an update
       for it, and fills have no aging, so in a directed run the fill had not
       been written after about 50 cycles (A0 and B0 alike).
     - low
     - Open. Seen with one update repeated to a pinned handle; whether the
       intersection unit can keep updates to one bank coming in every cycle
       with real traffic was not checked. Aging for fills, as for steps, would
       bound it, and needs a flop a bank (a base-layer change, or spare flops).
     - directed run on the B0 RTL, outside the bench
   * - B0-13
     - Bank 0 is offered an update in every cycle. A step in S0 loses the
       bank to an update and sets the flop, and in the next cycle a replay for
       bank 0 takes S1 and wins the bank with that flop. The flop is kept per
       bank, not per step, so the step in S0 then loses to an update a second
       time before it wins.
     - low
     - Open. Each replay for the bank can cost a waiting step one more cycle
       lost to an update, and replays of one handle are few, so the wait stays
       bounded. A flag for each source would need a second flop a bank. In
       the twelve runs of ``make b0-aging-check`` on the B0 RTL, 1,934 steps
       in S0 lost their bank to an update; 124 of them waited while a replay
       for the same bank took the flop, and these lost 26 more cycles to
       updates in all, at most 4 in one wait (``test=reset_apb``; 2 in
       ``test=workload``). No step lost twice without such a replay.
     - the step-priority checker of ``make b0-aging-check`` counts these
       hand-overs and lets them pass (17 to 49 a run in the workload, random
       and reset runs), and reports at the end of each run the losses after
       the first that they cost

Review of revision C0
=====================

Row C0-8 comes from the C0 bench's figures read against the hit-latency
target after that review. Rows C0-1 to C0-7 come from a review of revision C0 by one reviewer who had
only the interface specification and the plan, each with its C0 section, and
the results of the protocol models, including ``model/grant.py``. The
reviewer worked each case by hand and with copies of ``model/grant.py``
outside the project. B0-12 and B0-13 above, and R10 and R11, are closed in C0
by the changes that the plan's section Revision C0 describes; their cases
fail on the B0 RTL under the C0 testbench (``make test-c0-bench-on-b0``,
``make test-c0-bound-check``) and pass on C0.

.. list-table::
   :header-rows: 1
   :widths: 8 40 8 28 16

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - C0-1
     - A miss W waits in queue entry 31 while every fill slot is busy, and
       misses of other sets keep arriving. Each lacks a fill slot, joins the
       queue without a way in a low entry, and becomes the first of its own
       set. When a fill frees a slot, the lowest candidate is retried and
       takes it, and since no retry fails no entry is ever blocked. W waits as
       long as the stream lasts, beyond the stated 448 cycles.
     - high
     - Fixed in the C0 RTL. Retries are picked round robin from a pointer
       that moves past each retried entry, which replaces the blocked bits,
       and a retry that may go is loaded ahead of every ready head (ready
       heads of a handle that keeps linking steps were a second way to hold
       a retry off). The plan derives the 448 cycles anew.
     - the bound checkers in every C0 run (``make c0-bound-check``, worst
       279 of 448 in run 23); the checkers fail on a C0 copy whose retries never go
       (``make test-c0-bound-check``); the round-robin stream itself was not
       run
   * - C0-2
     - The plan said that a failed retry blocks its entry until every other
       waiting head has had a turn, but only the first of a set's list is a
       candidate. Two misses of one fully pinned set would then block each
       other, and the set would freeze.
     - high as written
     - None in the RTL as it was: its blocked entries were released when no
       unblocked candidate was left, and only set-firsts were candidates.
       The blocked bits are gone with the fix of C0-1, and the plan now
       states the round-robin order.
     - ``murphi_c0_set_order`` and ``murphi_c0_miss_behind_waiting_*``
       (two waiting misses of one set, both answered); the bench's pinned
       runs
   * - C0-3
     - A set's ways are pinned, and each context is pinned again by its own
       proceed in the cycle after the update that unpins it. A way may be
       taken for one cycle at a time, the waiting miss's retry comes every
       few cycles and misses the windows, and the count of the bound starts
       again at each window, so the miss can wait without a bound that the
       specification states.
     - medium
     - Open. The bound covers new misses and inits, as asked of C0, not the
       steps of contexts already in the set. Holding S1 for such a step while
       a retry waits would close it, at the cost of the S1 loop. The plan and
       the specification now say where the count restarts.
     - reading of the grant and the retry order; not run
   * - C0-4
     - Some traffic that the specification listed under the seven-cycle
       limit takes longer: a proceed right behind a commit to its own handle
       (9), behind commits transferred in back-to-back cycles (8 with two, 9
       with three), and beside a replay on another bank that loses its bank
       to a reserved slot (8 or 9).
     - medium
     - The specification now gives the limit of 7 for the cases that the
       testbench measures, with their spacing, and the figures of these
       other cases.
     - C0 bench, ``test=hazards`` aging-slot trials (7 and 7) and the replay
       trial on the same bank (8); the cases of this row were worked by hand
       and not run
   * - C0-5
     - A waiting miss whose retry is due but cannot go, because every fill
       slot is busy, made every evicting init stall in S1 until a fill
       completed, though the init needs no fill slot, and every step behind
       it waited too.
     - medium
     - Fixed in the C0 RTL. An evicting init waits for a due retry only while
       a fill slot is free, so that the retry can go.
     - C0 bench (the workload run keeps an eviction rate of 50 per 100
       cycles); the pinned-set case was not run
   * - C0-6
     - The plan gave the utilization band as 55 to 57% in section Outline and
       55.5 to 56.5% in section Revision C0. The new worst path of C0 at
       placement, the memory request address, lost 17 ps against A0's worst
       with no reason given.
     - low
     - The plan now names both checks and their bands. The request path
       holds the read-turn gates; after routing every path into the request
       register had +59.5 ps or more by the flow in run 21, and +46.8 ps in
       run 22 (after C0-8), against A0's +24.7 ps on the request address.
     - ``make check-targets`` and the floorplan check; the timing of runs 21
       and 22
   * - C0-7
     - A replay loses its bank in at most 5 cycles only if a cycle in which
       it wins and cannot act is not counted; with a full link it can win and
       stall without end. The list of steps that cannot act left out an init
       that must evict and waits.
     - low
     - The plan and the specification now say so.
     - the bound checkers count lost cycles in a row
   * - C0-8
     - A commit that missed on bank B is replayed around the transfer of a
       proceed that hits on B, with an update offered to B in every cycle.
       The replay takes the lookup stage ahead of the proceed and loses B
       once to the update, and the proceed then loses B once more on its own
       first lookup: 8 cycles from the step port to the intersection-unit
       port, one over the hit-latency target of 7, in a case that the C0
       bench measures (``test=hazards``, release 11 cycles before the
       proceed). The specification had listed the case at 8.
     - medium
     - Fixed in the C0 RTL. A cycle in which a replay for the S0 step's bank
       holds S1 and loses the bank counts as lost for the S0 step too, and
       the first replay ahead of an aged S0 step on its bank goes with that
       step's priority, once in the step's wait (``step_lent_q``, one flop).
       A first try lent the turn to every such replay: the grant search then
       found an update that loses its bank in 8 cycles and a fill write in 7,
       so the lend is once a wait. The bench goal is 7, and the
       specification's table gives 7.
     - C0 bench, the replay trial on the same bank at 17 release offsets
       (worst 7, and 8 on the earlier C0 RTL); ``model/grant.py`` and the
       C0 pipeline model with the new rules
