// Bound into the C0 rqc_tag: mutant 29 of C0 resets step_lent_q to 1 instead of 0. A shadow
// of the flop with the mutant's reset value and the same next state gives the same lend
// term in every cycle. The lend term is the only reader of step_lent_q besides its own
// next state, so the mutant's state stays the design's but for that flop, and no output
// can change. Assumption: s0_valid is low in the cycle after a core reset, which the reset
// of the s0_valid register of rqc_step_fe by the same core reset gives.
module rqc_tag_lent_props (
    input logic       clk,
    input logic       reset,
    input logic       s0_valid,
    input logic       replay_valid,
    input logic       s0_same_bank,
    input logic [1:0] step_priority_q,
    input logic       step_lent_q,
    input logic       s0_priority_next,
    input logic       replay_inherits
);

    // First cycle in reset
    logic started = 1'b0;
    logic after_reset = 1'b0;
    logic lent_mutant;

    always_ff @(posedge clk) begin
        started     <= 1'b1;
        after_reset <= reset;
        if (reset) begin
            lent_mutant <= 1'b1;
        end else begin
            lent_mutant <= s0_priority_next
                         & (lent_mutant | (replay_valid & step_priority_q[0] & s0_same_bank));
        end
    end

    always_comb begin
        if (!started) assume (reset);
        if (after_reset && !reset) assume (!s0_valid);  // s0_valid reset
    end

    logic replay_inherits_mutant;
    assign replay_inherits_mutant = step_priority_q[0] & ~lent_mutant & s0_same_bank;

    always_comb begin
        if (started) begin
            assert (replay_inherits_mutant == replay_inherits);
            assert (lent_mutant == step_lent_q || (after_reset && !step_priority_q[0]));
        end
    end

endmodule

bind rqc_tag rqc_tag_lent_props u_lent_props (.*);
