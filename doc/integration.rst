=================
Integration notes
=================

``rqc`` is a flat hard block with eight ``fakeram7_64x256`` macros, placed
once in each shader core. Its die is 189.108 um wide and 218.160 um high. It
abuts the shader on its west edge and the intersection unit on its east edge,
its memory port on the south edge is routed to the L1, and the register bus,
clocks, resets and scan come in on the north edge. This note gives what the
chip team needs to place, connect, time and test the block, and how we
rebuild each revision. The ports and registers themselves are specified in
the interface specification.

Hand-off views
==============

Every view is written by make from the final layout database of a revision.
A0 goes to ``build/views`` and B0 to ``build/b0_views``, with the same file
names. The timing views are written one corner a session, because a session
that loads several corners gives every view the slow corner's clock-to-output.

==========================  ===========================================
file                        contents
==========================  ===========================================
``rqc.gds``                 layout, with the platform's cells merged in
``rqc.lef``                 abstract: pins, supply straps, obstructions
``rqc_slow.lib``            timing model at SS (0.63 V, 100 C)
``rqc_typical.lib``         timing model at TT (0.7 V, 25 C)
``rqc_fast.lib``            timing model at FF (0.77 V, 0 C)
``rqc.v``                   netlist, without fill and tap cells
``rqc_CORNER.spef``         parasitics, one file for each corner
``rqc_MODE_CORNER.sdc``     constraints of ``func`` and ``shift``, one
                            file for each corner
==========================  ===========================================

The A0 abstract and timing models are also committed under ``views/``.
Sign-off checks that they equal the ones built from the current layout, so
after every A0 layout we copy them again with ``make views-commit``.

The kit gives one set of extraction rules, so the three parasitic files are
alike. The SRAM macros have a typical view only, which the constraints derate
by 10% in both directions. Any figure that rests on an SRAM delay is therefore
an estimate at the slow and fast corners, and the second line of each
Liberty file says how far the model depends on them. In the A0 layout of run
09 no port arc passes an SRAM, and the worst register path through one has
484.4 ps of setup slack at SS, so neither the port arcs nor the minimum
period rest on the SRAM model.

Pins
====

Signal pins sit on the die edge in bit order, alternating between two layers
on each edge so that each layer carries every other pin. Positions below are
in um from the die's lower left corner, along the edge, and are read from the
final DEF.

West edge (x = 0), M4 and M6:

=====================  ===  ====  ============
port                   dir  bits  position
=====================  ===  ====  ============
``sh_status_data``     out  64    4.3 to 38.4
``sh_status_valid``    out  1     38.9
``sh_status_ready``    in   1     39.5
``sh_step_valid``      in   1     40.0
``sh_step_ready``      out  1     40.6
``sh_step_cmd``        in   64    41.1 to 75.2
``sh_step_payload``    in   256   75.8 to 213.9
=====================  ===  ====  ============

East edge (x = 189.108), M4 and M6:

=====================  ===  ====  ==============
port                   dir  bits  position
=====================  ===  ====  ==============
``ix_ctx_tag``         out  16    4.1 to 7.6
``ix_ctx_valid``       out  1     7.8
``ix_ctx_ready``       in   1     8.0
``ix_ctx_data``        out  512   8.3 to 125.5
``ix_upd_valid``       in   1     125.7
``ix_upd_ready``       out  1     126.0
``ix_upd_data``        in   384   126.2 to 214.0
=====================  ===  ====  ==============

South edge (y = 0), M5 and M7:

=====================  ===  ====  ==============
port                   dir  bits  position
=====================  ===  ====  ==============
``mem_req_valid``      out  1     4.1
``mem_req_ready``      in   1     4.5
``mem_req_write``      out  1     4.8
``mem_req_addr``       out  40    5.1 to 17.8
``mem_req_data``       out  256   18.1 to 101.1
``mem_rsp_valid``      in   1     101.4
``mem_rsp_ready``      out  1     101.7
``mem_rsp_data``       in   256   102.0 to 185.0
=====================  ===  ====  ==============

North edge (y = 218.160), M5 and M7:

=====================  ===  ====  ==============
port                   dir  bits  position
=====================  ===  ====  ==============
``apb_clk``            in   1     4.3
``apb_rst_n``          in   1     4.9
``apb_psel``           in   1     5.4
``apb_penable``        in   1     6.0
``apb_pwrite``         in   1     6.6
``apb_paddr``          in   12    7.2 to 13.5
``apb_pwdata``         in   32    14.1 to 32.0
``apb_prdata``         out  32    32.6 to 50.5
``apb_pready``         out  1     51.0
``apb_pslverr``        out  1     51.6
``rst_n``              in   1     52.9
``clk``                in   1     54.9
``scan_en``            in   1     134.1
``scan_in``            in   16    135.7 to 159.2
``scan_out``           out  16    160.8 to 184.3
=====================  ===  ====  ==============

A pin is a small rectangle at the edge, 0.024 um wide on M4 and M5 and
0.032 um on M6 and M7, reaching 0.084 um or 0.07 um into the block. The
abutting neighbours must place their pins to match, bit for bit. The
abstract obstructs M1 to M9 over the whole die, so the chip routes nothing
across the block and reaches each pin from outside its edge.

Clocks
======

=============  ==========  ===================================================
clock          period      relation
=============  ==========  ===================================================
``clk``        1.0 ns      core clock, locked 1:16 to the memory pin rate of
                           16 Gb/s, so the memory port is synchronous to it
``apb_clk``    10 ns       asynchronous to ``clk``; only the register block
                           runs on it
=============  ==========  ===================================================

In scan shift both clocks run at 10 ns. No clock is divided or generated
inside the block. Configuration and status cross between the two clocks by a
request and acknowledge handshake, so the chip needs no phase relation
between them. The constraints bound every crossing path to one ``clk``
period and take no hold check across it.

Port budgets count from the mean clock arrival at the block's registers, so
the chip's clock tree should deliver each clock to its neighbours' registers
at that arrival. The timing models carry the insertion delay of each clock
as clock tree path arcs, and the hand-off constraints state the mean arrival
at their corner in their header. Sign-off holds the clock of every register
behind a port within 50 ps of the mean, and run 12 measured 18.2 ps at SS
in A0 (run 14 the same in B0).

Resets
======

Both resets are active low and asynchronous at the port. Each is
synchronized into its own clock domain by two registers, so it acts within
two cycles of that clock and ends two cycles after the port rises. The
constraints only bound the wire from each reset port to its first
synchronizer stage, to one ``clk`` period.

``rst_n`` alone resets the whole ``clk`` domain: tags, counts, the replay
queue and all work in flight, so every resident context is lost. The shader
side, the intersection unit and the L1 port must be reset together with the
block. The three readies and the three valids of the ``clk`` ports stay low
for the whole reset. After it, ``ix_upd_ready`` and ``mem_rsp_ready`` rise at
once, and ``sh_step_ready`` waits until the core has its configuration from
the APB side, at most 88 cycles after ``rst_n`` rises (93 in ``rqc_fast``).
An APB reset that starts before the core has taken its configuration, within
63 cycles after ``rst_n`` rises (66 in ``rqc_fast``), can lose CTX_BASE.

``apb_rst_n`` alone resets the APB side and leaves the core untouched. While
it lasts, ``apb_pready`` is low. When it ends, the APB side reloads its copy
of the configuration from the core before it completes an access. A core
reset that starts before that reload is done, within 9 ``apb_clk`` cycles
after ``apb_rst_n`` rises, can lose CTX_BASE as well. In both cases both
copies then hold the reset values or the old value, and software writes
CTX_BASE again. The interface specification, section Resets, gives these
windows, the conditions that software can observe after which the value is
kept, and the A0 limitation of a write just before an APB reset.

Port budgets
============

The budgets are input and output delays from the mean clock arrival, in the
functional mode. Minimum delays are zero, so the neighbour's hold margin is
its own clock-to-output and wire. The inputs are driven by
``BUFx4_ASAP7_75t_R`` at sign-off.

=============  =======  ===========  ==========  ==========  ===========
ports          edge     clock        input       output      output load
=============  =======  ===========  ==========  ==========  ===========
``sh_*``       west     ``clk``      450 ps      450 ps      4 fF
``ix_*``       east     ``clk``      400 ps      400 ps      4 fF
``mem_*``      south    ``clk``      550 ps      550 ps      10 fF
``apb_*``      north    ``apb_clk``  5 ns        5 ns        10 fF
=============  =======  ===========  ==========  ==========  ===========

Every data and valid input goes straight to a register, and every output
comes from a register. The ready inputs ``ix_ctx_ready``, ``sh_status_ready``
and ``mem_req_ready`` are the exception: they drive their output buffer's pop
and a clock-gate enable directly, so they carry logic inside the block's
budget.

The resets and the scan ports have no budget in either mode. Each path from
``rst_n``, ``apb_rst_n`` and ``scan_in`` and to ``scan_out`` is bounded to one
``clk`` period instead, and ``scan_out`` drives 10 fF.

In scan shift the neighbours are in test as well, so the functional ports
have no budget either. Their paths are bounded instead, to one ``clk`` period
for the step, link and memory ports and to 5 ns for APB, and every output
drives 10 fF. ``scan_en`` is held low in the functional mode and high in
shift.

Every clock has 30 ps of setup and 8 ps of hold uncertainty, and cell and
wire delays are derated by 5% early and late, the SRAM delays by 10%.

Hand-off constraints
--------------------

The committed constraints name the mean clock arrival through a helper of
the sign-off command, which places a reference pin inside the block. The
hand-off constraints can be read alone instead. Each input delay has the corner's
mean arrival added and each output delay has it taken off, so that both
count from the clock edge at the port. For example, with a mean ``clk``
arrival of 255.5 ps at SS in run 12's layout, the 450 ps input budget of
``sh_step_valid`` becomes a maximum input delay of 705.5 ps and a minimum of
255.5 ps.

On run 09's layout at SS the hand-off constraints gave the same worst slack
as the committed ones on every input group of the functional ``clk`` ports,
and up to 6.1 ps less on the ``clk`` outputs, because without a reference pin
the timer removes no common clock path pessimism between launch and capture.
APB outputs lost up to 21.5 ps against about 4.6 ns of slack.

The drivers are kept on every input but ``clk`` and ``apb_clk``. The timing
models are written with no driver at all, since a driving cell on a port is
counted into every arc of the model and the chip adds its own driver again.
The models are written in the functional mode and leave out path
exceptions named with ``-to`` or ``-through``, so the bounded paths to
``scan_out`` are timed there as ordinary clocked paths, which is tighter than
the block's own constraints.

Power
=====

The supply pins ``VDD`` and ``VSS`` are the M9 straps of the block's mesh: 18
straps for each rail, 1.6 um wide at a 10.8 um pitch, running upright across
the block with the two rails interleaved. M8 carries straps across them, and
straps on M5 to M7 bring the current down to the M1 and M2 rails. The chip
joins its grid to every strap on M9.

The block's share of the static IR-drop budget is 2% of the supply on each
rail, counted from its M9 pins to its cells at the workload's power with
6 mW for each SRAM macro. Sign-off feeds each rail over all of its M9 pins, so
the chip's grid must hold the drop up to those pins within the rest of the
chip's budget. Runs 12 (A0) and 14 (B0) measured 0.71% inside the block, at
95.8 mW and 94.7 mW.

Scan
====

The block is full mux-D scan with 16 chains, split by clock domain. Chains 0
to 14 hold the ``clk`` registers and chain 15 the ``apb_clk`` registers. The
chains are stitched in the layout, and the spare flops join them.

============  =========================  ===========  ======================
chain         ports                      clock        length in run 09
============  =========================  ===========  ======================
0 to 10       ``scan_in[n]``,            ``clk``      1,186
              ``scan_out[n]``
11 to 14      ``scan_in[n]``,            ``clk``      1,185
              ``scan_out[n]``
15            ``scan_in[15]``,           ``apb_clk``  142
              ``scan_out[15]``
============  =========================  ===========  ======================

``scan_en`` selects the scan input of every flop and forces every clock gate
open, so shift reaches every register. It is low in functional mode. The
kit's scan flop has only an inverted output, so the data inverts at every
flop. The tester shifts at 10 ns on both clocks. The scan shift simulation
of the final netlists passed every chain, in run 12 for A0 and in run 14 for
B0.

Revisions A0 and B0
===================

B0 is a metal-only change of A0 made from spare cells. It has the same ports,
pins, outline, power grid and cells in the same places, and changes only M1
to M7 and the vias between them. Before sign-off we compare the two GDS
files on every other layer, and every compared layer must come out empty.

B0 changes the logic in two places, and nothing at the ports:

* A step that lost its bank to an update in one cycle wins it in the next
  cycle in which it can have the bank, by one aging flop for each bank
  (``u_tag.step_priority_q``), which is kept through the bank's reserved write
  slots.
* ``EVICT_HIT``, bit 1 of STATUS, is set when a step names a handle whose
  context is being evicted, and cleared by writing a one. In A0 it reads zero
  (``u_tag.evict_hit_q``).

Both hook flops are already in A0, with their D tied low, on ungated ``clk``
leaves and on the scan chains, so the paths from them into the B0 logic are
timed in A0 already. The spare cells that B0 consumed, with the net each one
now drives and the register it feeds, and the groups that remain for a later
revision, with their distance from the hook flops, are listed in Spare cells
of revision B0, which ``make b0-spares`` writes under ``views/``.

Speed grade at 1.125 GHz
========================

``rqc_fast`` is the block for a chip whose core clock runs at 1.125 GHz
(888.8 ps), locked 1:16 to an 18 Gb/s memory pin rate. It has B0's function
(step aging and ``EVICT_HIT``), laid out anew from the same scripts in the
same outline, so it drops into the same slot for the same neighbours: its
abstract (``views/fast/rqc.lef``) equals the A0 one in every line but the
first, which names the make target and database it came from. Pins, edges,
layers, obstructions and supply straps are the same, and so are the port
budgets in ps, the resets, the scan chains and the cycle behaviour at the
ports. What differs:

==========================  ==================================  =====================================
item                        1.0 GHz (A0, B0)                    1.125 GHz (``rqc_fast``)
==========================  ==================================  =====================================
``clk`` period              1.0 ns                              888.8 ps
logic inside port budgets   south output 370 ps, input 390      south output 259 ps, input 279
bounds of one period        1000 ps (resets, scan ports,        888.8 ps
                            crossings, shift-mode ports)
power at the workload       95.8 mW (A0), 94.7 mW (B0)          106.1 mW (run 17)
IR drop inside the block    0.71%                               1.04% (run 17), limit 2%
SLVT share of the cells     4.3%                                12.6% (run 17), limit 32%
clock latency, port skew    255.5 ps, 18.2 ps (limit 50)        255.9 ps, 19.7 ps (limit 44.4)
timing views                ``views/``, ``build/views``         ``views/fast/``, ``build/fast_views``
==========================  ==================================  =====================================

The timing views of the grade are written the same way, one corner a session,
and their constraints (``rqc_MODE_CORNER.sdc``) carry the 888.8 ps clock. The
grade's port timing differs from A0's and B0's, since its cells and clock tree
are its own: take its arcs from its own models, not from the 1.0 GHz ones.
Since the outline, floorplan and spare grid are A0's, the grade keeps spare
groups within 25 um of every instance and the hook flops on ungated leaves,
and it can take metal-only fixes of its own later.

Revision C0
===========

C0 is a base-layer stepping of B0 at 1.0 GHz for the next tapeout of the
1.0 GHz part. It is laid out anew from the same scripts in the A0 outline, so
it drops into the same slot: its abstract (``views/c0/rqc.lef``) equals the A0
one in every line but the first, which names the make target and database it
came from. Pins, edges, layers, obstructions, supply straps, port budgets,
resets and scan chains are A0's. What differs at the ports and registers, all
of it in the interface specification, section Revision C0:

* ID reads ``0x52514302`` (``0x52514301`` in A0 and B0), so software can tell
  C0 apart.
* An init to an absent handle is busy while a proceed or commit miss of its
  set waits for a way. Software that retries busy inits needs no change, but
  the busy rate rises in sets that miss often.
* Misses that wait for a way are served per set in arrival order, and fill
  reads no longer wait behind a whole stream of evictions. Both change only
  the time of a status, never its outcome.
* Each bank's requesters age, so an update, a fill write or a step gets its
  bank within a few cycles whatever the other traffic. Updates no longer keep
  every second cycle of a bank behind a stream of commits: the head update
  loses its bank in at most 7 cycles instead.

The C0 sign-off run of run 24, whose figures are C0's record, gives these
figures against B0's of run 18:

==========================  ==================================  =====================================
item                        B0 (run 18)                         C0 (run 24)
==========================  ==================================  =====================================
setup at SS, hold at FF     +33.9 ps, +13.1 ps                  +46.5 ps, +12.9 ps
port skew at SS             18.2 ps (limit 50)                  12.3 ps (limit 50)
clock latency at SS, mean   255 ps                              259 ps
power at the workload       94.7 mW                             95.2 mW
IR drop inside the block    0.71%                               0.71%, limit 2%
cells after synthesis       48,102 (A0's netlist)               48,816
cells placed and routed     61,532                              62,297
timing views                ``views/``, ``build/b0_views``      ``views/c0/``, ``build/c0_views``
==========================  ==================================  =====================================

The port timing differs from B0's, since C0's cells and clock tree are its
own: take its arcs from its own models. Its worst setup path starts at
``ix_ctx_ready`` and ends at a clock-gate enable of the link, through the
port's input buffer, so a top should time that input from C0's model and not
from B0's. C0's spare grid is A0's and its focus groups follow its own hook flops,
so C0 can take metal-only fixes of its own; B0's spare list does not apply to
it. The speed grade keeps B0's function in this release.

Rebuilding
==========

Each target runs what it needs before it, and each layout stage runs again
only when its inputs changed. The tools behind each step are named in the
Tools notes of the ``tools`` folder.

==========================  ==================================================
target                      result
==========================  ==================================================
``make``                    the hand-off views of A0, B0, the 1.125 GHz
                            grade and C0, each built as the rows below say
``make gds``                A0 layout and GDS in ``build/pnr``
``make views``              A0 hand-off views in ``build/views``
``make views-commit``       the A0 abstract and timing models copied to
                            ``views/``
``make signoff``            the four layouts and their views, the sign-off
                            of A0, then of B0, then of the 1.125 GHz grade,
                            then of C0, and the own checks (base-layer
                            comparison, equivalence proofs of the four final
                            netlists, scan shift, reset checks, targets,
                            spare list);
                            one sign-off run peaks near 24 GB, so they do
                            not run side by side on a 48 GB machine
``make b0-gds``             B0 layout and GDS in ``build/pnr_b0``, made from
                            the A0 database by the metal-only ECO
``make b0-views``           B0 hand-off views in ``build/b0_views``
``make b0-spares``          the B0 spare list in ``views/``, from the B0 and A0
                            databases
``make gds-compare``        the base-layer comparison of the A0 and B0 GDS
``make test-gds-compare``   the comparison run on bad inputs, each of which
                            it must fail
``make fast-gds``           the 1.125 GHz grade's layout and GDS in
                            ``build/pnr_fast``, from its own synthesis
``make fast-views``         its hand-off views in ``build/fast_views``
``make fast-views-commit``  its abstract and timing models copied to
                            ``views/fast/``
``make signoff-fast``       its sign-off run, equivalence proof and own checks
``make c0-gds``             revision C0's layout and GDS in ``build/pnr_c0``,
                            from its own synthesis of the C0 sources
``make c0-views``           its hand-off views in ``build/c0_views``
``make c0-views-commit``    its abstract and timing models copied to
                            ``views/c0/``
``make signoff-c0``         its sign-off run, equivalence proof and own checks
==========================  ==================================================
