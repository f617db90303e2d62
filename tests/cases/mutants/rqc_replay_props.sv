// Bound into rqc_evict_fill: while the replay register is valid, its bank and set
// selects have at most one bit set, and every way's copy of the set select is the same

module rqc_replay_select_props #(
    parameter int WAYS = 3
) (
    input logic                  clk,
    input logic                  reset,
    input logic                  replay_valid_q,
    input logic [3:0]            replay_bank_oh,
    input logic [WAYS-1:0][15:0] replay_set_oh
);

    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        if (reset) reset_seen <= 1'b1;
    end

    always_comb begin
        if (reset_seen && replay_valid_q) begin
            assert ((replay_bank_oh & (replay_bank_oh - 4'd1)) == 4'd0);
            for (int w = 0; w < WAYS; w++) assert ((replay_set_oh[w] & (replay_set_oh[w] - 16'd1)) == 16'd0);
            for (int w = 1; w < WAYS; w++) assert (replay_set_oh[w] == replay_set_oh[0]);
        end
    end

endmodule

bind rqc_evict_fill rqc_replay_select_props #(.WAYS(WAYS)) u_replay_select_props (.*);
