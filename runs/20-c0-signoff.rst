===================================================
Run 20: first whole sign-off run of revision C0
===================================================

Run 20 ran the sign-off command on run 19's C0 layout with the C0 testbench
(``eco/c0/tb.patch``) in place: ``signoff run signoff/rqc_c0.toml -j 6``,
in the working folder, beside other jobs, in 2,312 s of checks. It was the
first run that judged C0 whole, before its record existed.

Verdict
=======

::

    figures: ... bench_waiting_miss_cycles=11 bench_fill_read_wait_beats=1 bench_aging_slot_latency_cycles=7
      bench_aging_slot_more_latency_cycles=7 bench_fill_write_wait_cycles=1 bench_replay_same_bank_latency_cycles=8
      synth_cells=49526 ... power_mw=95.043 period_ns=1 setup_slack_ns=0.040743 hold_slack_ns=0.005728
    SIGNOFF FAIL rqc_c0 (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

Every check but ``record`` passed. ``record`` failed because
``runs/signoff.csv`` has no row for ``rqc_c0`` yet, which only a run with
``--record`` writes. The layout, bench and figures are otherwise those that a
recording run will meet.

Figures
=======

==================================  ==============  ==============  ==============
figure                              limit           B0 (run 18)     C0
==================================  ==============  ==============  ==============
setup at SS                         >= 0            +33.9 ps        +40.7 ps
hold at FF                          >= 0            +13.1 ps        +5.7 ps
port skew at SS                     50 ps           18.2 ps         24.6 ps
static IR drop (VDD, VSS)           2%              0.71%           0.68%, 0.67%
power at the workload (TT)          reported        94.7 mW         95.0 mW
coverage (lines, branches)          90%             99.7%, 99.6%    99.7%, 99.6%
mutants (all, control)              85%, 70%        96.7%, 95%      93.3%, 95%
waiting miss (bench, worst run)     448 cycles      n/a             194
fill read behind write requests     2               n/a             1
fill write beside updates           1 lost cycle    n/a             1
proceed behind a same-bank replay   8 cycles        n/a             8
aging slots (one, two or three)     7 cycles        7, 8            7, 7
==================================  ==============  ==============  ==============

The bench figures of the bounds are the worst over the twelve runs
(``bench_max_*``), which the goals of ``signoff/rqc_c0.toml`` hold.

Hold at FF is the smallest margin of C0, on ``mem_rsp_data[178]`` into
``fill_stack_q[178]``, an input whose minimum delay is zero from the mean
clock arrival. C0's clock tree is 20 ps longer than A0's on average, which
eats into that margin. It passes, and no fix was made.

Mutants
=======

The mutation run caught 28 of 30 mutants and 19 of 20 in control logic, with
three proved equivalent by the command. Survivors 7 and 13 are the changes of
A0's mutant 7 and B0's mutant 13, and 108 that of A0's mutant 106. An earlier
mutation run alone on this layout (``--only mutants``, before the case
``replay_links_back_to_back`` was added) had left 104 alive too, a link
pointer of one queue entry written in the wrong cycle, which the new case
catches on entries 0 to 29 (``tests/cases/mutants/README.rst``, section
Survivors of the C0 run). 108 is proved unable to change an output on the C0
RTL by ``check_upd_valid.sh``.

Own checks
==========

The project's own checks ran on the same layout afterwards, from ``make
c0-checks`` and ``make c0-equivalence``:

::

    scan shift: all 16 chains passed
    xcheck-rtl: passed in 0 s
    xcheck-netlist: passed on build/pnr_c0/6_final.v in 2 s
    utilization at the floorplan: 56.40% (target 56.0%)
    farthest instance from a spare group: 20.1 um (limit 25.0 um)
    SLVT share: 2.2% of 61590 cells (limit 32.0%)
    equivalence check: exit 0 after 12 s

The final netlist is proved equal to the C0 RTL, with the clock-gate copies
merged first as for A0.
