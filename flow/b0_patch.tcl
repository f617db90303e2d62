# The B0 logic in spare gates, with the A0 nets it starts from

# Signals that a register holds, by the register's RTL name. Each is the register's own value,
# so the reset synchronizer gives rst_n_sync, the complement of the core reset.
set register_roots {
    replay_valid {u_evict_fill.replay_valid_q$*}
    replay_bank_oh_0 {u_evict_fill.replay_bank_oh\[0\]$*}
    replay_bank_oh_1 {u_evict_fill.replay_bank_oh\[1\]$*}
    replay_bank_oh_2 {u_evict_fill.replay_bank_oh\[2\]$*}
    replay_bank_oh_3 {u_evict_fill.replay_bank_oh\[3\]$*}
    s0_valid {u_step_fe.s0_valid$*}
    s0_bank_oh_0 {u_step_fe.s0_bank_oh\[0\]$*}
    s0_bank_oh_1 {u_step_fe.s0_bank_oh\[1\]$*}
    s0_bank_oh_2 {u_step_fe.s0_bank_oh\[2\]$*}
    s0_bank_oh_3 {u_step_fe.s0_bank_oh\[3\]$*}
    rst_n_sync {u_reset_sync.stage2_q$*}
    evict_hit_clear {u_apb_regs.status_clear_q\[1\]$*}
    evict_hit {u_tag.evict_hit_q$*}
    step_priority_0 {u_tag.step_priority_q\[0\]$*}
    step_priority_1 {u_tag.step_priority_q\[1\]$*}
    step_priority_2 {u_tag.step_priority_q\[2\]$*}
    step_priority_3 {u_tag.step_priority_q\[3\]$*}
    token_valid_0 {u_xbar.token_valid_q\[0\]$*}
    token_valid_2 {u_xbar.token_valid_q\[2\]$*}
    token_init {u_xbar.token_init_q$*}
    token_commit_2 {u_xbar.token_commit_q\[2\]$*}
    init_bank_0 {u_xbar.token_bank_oh_q\[0\]$*}
    init_bank_1 {u_xbar.token_bank_oh_q\[1\]$*}
    init_bank_2 {u_xbar.token_bank_oh_q\[2\]$*}
    init_bank_3 {u_xbar.token_bank_oh_q\[3\]$*}
    commit_bank_0 {u_xbar.token_bank_oh_q\[8\]$*}
    commit_bank_1 {u_xbar.token_bank_oh_q\[9\]$*}
    commit_bank_2 {u_xbar.token_bank_oh_q\[10\]$*}
    commit_bank_3 {u_xbar.token_bank_oh_q\[11\]$*}
}

# Signals that no register holds: signal, net, polarity (1 true, 0 complement), A0 driver.
# Flat synthesis named these nets, so they were found by simulating the A0 RTL and the A0 final
# netlist side by side on the bench's random, hazard, eviction and core reset tests, with the
# aging flops driven at random on both sides, and keeping the nets that equal the RTL signal
# or its complement in every cycle.
set combinational_roots {
    bank_update_0 {_025761_ 0 remap14330/Y}
    bank_update_1 {_026901_ 0 _057061_/Y}
    bank_update_2 {_026915_ 0 _057075_/Y}
    bank_update_3 {_026994_ 0 _057154_/Y}
    step_take {_025718_ 1 _055879_/Y}
    victim_match {_023078_ 0 _053240_/Y}
}

# Gates in the order they are built: name, spare kind, inputs (signal:polarity or an earlier
# gate), and the cells whose centre the nearest free spare is sought around.
#
# Aging, step_priority_q[b] <= step_present[b] & bank_update[b]
#                          | step_priority_q[b] & (reserved[b] | ~step_present[b]) & ~reset.
# No A0 net carries step_present, so it comes from the registers behind the S1 select (replay
# first), and reserved comes from the crossbar's token registers (token stage 0 for the init
# slot, stage 2 for the commit slot; bank b of stage s is token_bank_oh_q[4s + b] once flat):
#   step_present[b] = replay_valid ? replay_bank_oh[b] : s0_valid & s0_bank_oh[b]
#   step_absent[b]  = (~replay_valid | ~replay_bank_oh[b]) & (replay_valid | ~s0_valid | ~s0_bank_oh[b])
#   reserved[b]     = token_valid[0] & token_init & init_bank[b] | token_valid[2] & token_commit[2] & commit_bank[b]
# The kept term is built after the gates of the first B0 layout, so that those take the same
# spares as before.
#
# EVICT_HIT, evict_hit_q <= ~reset & (step_take & s0_evicting | evict_hit_q & ~evict_hit_clear),
# with s0_evicting = victim_match & ~replay_valid, so a set wins over a clear in the same cycle.
# The flag sits in the north-west corner and step_take comes late from a small gate east of the
# SRAM columns, so step_take crosses on the OA22 beside its driver, its strongest spare, wired as
# a buffer with two inputs left on the tie net, and then passes two NAND2 beside the flag. An
# OA22 with its pairs joined is an OR2.
#   evict_next = ~(~(step_take & evict_ready) & evict_kept_n)
#   evict_ready = s0_evicting & ~reset
#   evict_kept_n = ~evict_hit_q | evict_hit_clear | reset
set patch_gates {
    s0_waiting_n nand2 {replay_valid:0 s0_valid:1} {{u_tag.step_priority_q\[0\]$*} {u_tag.step_priority_q\[3\]$*}}
    step_absent_0 oa22 {replay_valid:0 replay_bank_oh_0:0 s0_waiting_n s0_bank_oh_0:0} {{u_tag.step_priority_q\[0\]$*}}
    step_absent_1 oa22 {replay_valid:0 replay_bank_oh_1:0 s0_waiting_n s0_bank_oh_1:0} {{u_tag.step_priority_q\[1\]$*}}
    step_absent_2 oa22 {replay_valid:0 replay_bank_oh_2:0 s0_waiting_n s0_bank_oh_2:0} {{u_tag.step_priority_q\[2\]$*}}
    step_absent_3 oa22 {replay_valid:0 replay_bank_oh_3:0 s0_waiting_n s0_bank_oh_3:0} {{u_tag.step_priority_q\[3\]$*}}
    step_aged_0 nor2 {step_absent_0 bank_update_0:0} {{u_tag.step_priority_q\[0\]$*}}
    step_aged_1 nor2 {step_absent_1 bank_update_1:0} {{u_tag.step_priority_q\[1\]$*}}
    step_aged_2 nor2 {step_absent_2 bank_update_2:0} {{u_tag.step_priority_q\[2\]$*}}
    step_aged_3 nor2 {step_absent_3 bank_update_3:0} {{u_tag.step_priority_q\[3\]$*}}

    evict_stop nand2 {evict_hit_clear:0 rst_n_sync:1} {{u_apb_regs.status_clear_q\[1\]$*}}
    evict_kept_n oa22 {evict_hit:0 evict_stop evict_hit:0 evict_stop} {{u_tag.evict_hit_q$*}}
    s0_evicting nor2 {victim_match:0 replay_valid:1} {_053240_}
    s0_evicting_n inv {s0_evicting} {_053240_}
    evict_ready nor2 {s0_evicting_n rst_n_sync:0} {_053240_}
    step_take_west oa22 {step_take:1 low step_take:1 low} {_055879_}
    evict_taken_n nand2 {step_take_west evict_ready} {{u_tag.evict_hit_q$*}}
    evict_next nand2 {evict_taken_n evict_kept_n} {{u_tag.evict_hit_q$*}}

    init_live nor2 {token_valid_0:0 token_init:0} {{u_tag.step_priority_q\[0\]$*} {u_tag.step_priority_q\[3\]$*}}
    commit_live nor2 {token_valid_2:0 token_commit_2:0} {{u_tag.step_priority_q\[0\]$*} {u_tag.step_priority_q\[3\]$*}}
    reserved_0 ao22 {init_live init_bank_0:1 commit_live commit_bank_0:1} {{u_tag.step_priority_q\[0\]$*}}
    step_kept_0 oa22 {reserved_0 step_absent_0 rst_n_sync:1 rst_n_sync:1} {{u_tag.step_priority_q\[0\]$*}}
    step_next_0 ao22 {step_priority_0:1 step_kept_0 step_aged_0 step_aged_0} {{u_tag.step_priority_q\[0\]$*}}
    reserved_1 ao22 {init_live init_bank_1:1 commit_live commit_bank_1:1} {{u_tag.step_priority_q\[1\]$*}}
    step_kept_1 oa22 {reserved_1 step_absent_1 rst_n_sync:1 rst_n_sync:1} {{u_tag.step_priority_q\[1\]$*}}
    step_next_1 ao22 {step_priority_1:1 step_kept_1 step_aged_1 step_aged_1} {{u_tag.step_priority_q\[1\]$*}}
    reserved_2 ao22 {init_live init_bank_2:1 commit_live commit_bank_2:1} {{u_tag.step_priority_q\[2\]$*}}
    step_kept_2 oa22 {reserved_2 step_absent_2 rst_n_sync:1 rst_n_sync:1} {{u_tag.step_priority_q\[2\]$*}}
    step_next_2 ao22 {step_priority_2:1 step_kept_2 step_aged_2 step_aged_2} {{u_tag.step_priority_q\[2\]$*}}
    reserved_3 ao22 {init_live init_bank_3:1 commit_live commit_bank_3:1} {{u_tag.step_priority_q\[3\]$*}}
    step_kept_3 oa22 {reserved_3 step_absent_3 rst_n_sync:1 rst_n_sync:1} {{u_tag.step_priority_q\[3\]$*}}
    step_next_3 ao22 {step_priority_3:1 step_kept_3 step_aged_3 step_aged_3} {{u_tag.step_priority_q\[3\]$*}}
}

# Hook flops and the gate that drives each D
set patch_hooks {
    {u_tag.step_priority_q\[0\]$*} step_next_0
    {u_tag.step_priority_q\[1\]$*} step_next_1
    {u_tag.step_priority_q\[2\]$*} step_next_2
    {u_tag.step_priority_q\[3\]$*} step_next_3
    {u_tag.evict_hit_q$*} evict_next
}
