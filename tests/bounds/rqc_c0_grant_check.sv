// Bank-order bounds of revision C0, bound into rqc_tag through signals that B0 also has
module rqc_c0_grant_check
  import rqc_c0_bounds_pkg::*;
(
  input logic       clk,
  input logic       reset,
  input logic       s0_valid,
  input logic [3:0] s0_bank_oh,
  input logic       replay_valid,
  input logic [3:0] replay_bank_oh,
  input logic       upd_valid,
  input logic [3:0] upd_bank_oh,
  input logic       fill_valid,
  input logic [3:0] fill_bank_oh,
  input logic [3:0] reserved,
  input logic [3:0] bank_update,
  input logic [3:0] bank_fill,
  input logic [3:0] bank_step
);

  longint unsigned cycle = 0;
  int unsigned     update_lost [4];
  int unsigned     fill_lost [4];
  int unsigned     replay_lost [4];

  // Step in S0 after a lost bank
  bit              step_lost;
  int              step_bank;
  longint unsigned step_first_loss;
  longint unsigned step_last_loss;
  string           step_lost_to;
  int unsigned     step_replay_wins;

  function automatic string winner(int b);
    if (reserved[b]) return "a reserved slot";
    if (bank_update[b]) return "an update";
    if (bank_fill[b]) return "a fill write";
    if (bank_step[b]) return "the replay";
    return "no requester";
  endfunction

  function automatic void clear();
    update_lost = '{default: 0};
    fill_lost   = '{default: 0};
    replay_lost = '{default: 0};
    step_lost   = 1'b0;
  endfunction

  // Step in S0 after a lost bank. In its next cycle in S1 with the bank not reserved, an
  // update may take the bank only when it has lost UPDATE_AGE cycles running, or a fill write
  // for the bank FILL_AGE, because the grant lets either pass an aged step then.
  function automatic void follow_step();
    int b;
    if (s0_valid !== 1'b1) begin
      step_lost = 1'b0;
      return;
    end
    if (replay_valid) begin
      if (step_lost && replay_bank_oh[step_bank] && bank_step[step_bank]) step_replay_wins++;
      return;
    end
    b = 0;
    for (int bank = 0; bank < 4; bank++) if (s0_bank_oh[bank]) b = bank;
    if (step_lost && b != step_bank) step_lost = 1'b0;
    if (step_lost && !reserved[b]) begin
      if (step_replay_wins != 0) step_after_replay.events++;
      else step_after_loss.events++;
      if (bank_update[b]) begin
        if (update_lost[b] >= UPDATE_AGE || (fill_valid && fill_bank_oh[b] && fill_lost[b] >= FILL_AGE))
          step_update_passes++;
        else if (step_replay_wins != 0)
          fail(step_after_replay, cycle,
               $sformatf("B0-13: the step in S0 for bank %0d lost its bank in cycle %0d to %s (first in cycle %0d), %0d replays for bank %0d won the bank after that, and in this cycle, its next in S1 with the bank not reserved, an update took the bank",
                         b, step_last_loss, step_lost_to, step_first_loss, step_replay_wins, b));
        else
          fail(step_after_loss, cycle,
               $sformatf("B0-13: the step in S0 for bank %0d lost its bank in cycle %0d to %s (first in cycle %0d), and in this cycle, its next in S1 with the bank not reserved, an update took the bank",
                         b, step_last_loss, step_lost_to, step_first_loss));
      end
    end
    if (bank_step[b]) begin
      step_lost = 1'b0;
    end else begin
      if (!step_lost) begin
        step_first_loss  = cycle;
        step_replay_wins = 0;
      end
      step_lost      = 1'b1;
      step_bank      = b;
      step_last_loss = cycle;
      step_lost_to   = winner(b);
    end
  endfunction

  // Runs of lost cycles, one requester of each kind a bank
  function automatic void count_lost(ref figure_t figure, ref int unsigned lost[4], input int b, input bit present,
                                     input bit granted, input int unsigned limit, input string name);
    if (present && !granted) begin
      lost[b]++;
      if (lost[b] > figure.worst) figure.worst = lost[b];
      if (lost[b] == limit + 1)
        fail(figure, cycle, $sformatf("%s for bank %0d has lost its bank in %0d cycles running, the limit is %0d, this time to %s",
                                      name, b, lost[b], limit, winner(b)));
    end else begin
      if (granted && lost[b] != 0) figure.events++;
      lost[b] = 0;
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (reset !== 1'b0) begin
      clear();
    end else if ($isunknown({s0_valid, replay_valid, upd_valid, fill_valid, reserved, bank_update, bank_fill, bank_step})) begin
      fail(unknown_inputs, cycle, $sformatf("unknown grant inputs: valid %b%b%b%b, reserved %b, update %b, fill %b, step %b",
                                            s0_valid, replay_valid, upd_valid, fill_valid, reserved, bank_update, bank_fill, bank_step));
      clear();
    end else begin
      follow_step();
      for (int b = 0; b < 4; b++) begin
        count_lost(update_wait, update_lost, b, upd_valid && upd_bank_oh[b], bank_update[b], UPDATE_LIMIT, "the head update");
        count_lost(fill_write_wait, fill_lost, b, fill_valid && fill_bank_oh[b], bank_fill[b], FILL_WRITE_LIMIT, "the fill write");
        count_lost(replay_wait, replay_lost, b, replay_valid && replay_bank_oh[b], bank_step[b], REPLAY_LIMIT, "the replay");
      end
    end
  end

  final report();

endmodule

bind rqc_tag rqc_c0_grant_check u_c0_grant_check (.*);
