// Bound into rqc_tag: a way that is not valid holds a fetch count of zero
module rqc_tag_upd_props #(
    parameter int WAYS = 3
) (
    input logic                  clk,
    input logic                  reset,
    input logic                  s0_valid,
    input logic [3:0]            s0_bank_oh,
    input logic [WAYS-1:0][15:0] s0_set_oh,
    input logic                  replay_valid,
    input logic [3:0]            replay_bank_oh,
    input logic [WAYS-1:0][15:0] replay_set_oh,
    input logic                  upd_valid,
    input logic [3:0]            upd_bank_oh,
    input logic [15:0]           upd_set_oh,
    input logic [WAYS-1:0]       upd_way_oh,
    input logic                  valid_q [4][16][WAYS],
    input logic [1:0]            count_q [4][16][WAYS],
    input logic                  upd_entry_valid,
    input logic [1:0]            upd_entry_count
);

    function automatic logic at_most_one(input logic [15:0] bits);
        return (bits & (bits - 16'd1)) == 16'd0;
    endfunction

    // First cycle in reset
    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    always_comb begin
        if (!started) assume (reset);
    end

    // The top registers these selects from decoders, together with their valid bits
    always_comb begin
        if (s0_valid) begin
            assume (at_most_one(16'(s0_bank_oh)));
            for (int w = 0; w < WAYS; w++) assume (at_most_one(s0_set_oh[w]));
        end
        if (replay_valid) begin
            assume (at_most_one(16'(replay_bank_oh)));
            for (int w = 0; w < WAYS; w++) assume (at_most_one(replay_set_oh[w]));
        end
        if (upd_valid) begin
            assume (at_most_one(16'(upd_bank_oh)));
            assume (at_most_one(upd_set_oh));
            assume (at_most_one(16'(upd_way_oh)));
        end
    end

    // With no valid way under the update, its count is zero and so is upd_ok
    always_comb begin
        if (started && !reset) begin
            for (int b = 0; b < 4; b++) begin
                for (int s = 0; s < 16; s++) begin
                    for (int w = 0; w < WAYS; w++) begin
                        assert (valid_q[b][s][w] || count_q[b][s][w] == 2'd0);
                    end
                end
            end
            assert (upd_entry_valid || upd_entry_count == 2'd0);
        end
    end

endmodule

bind rqc_tag rqc_tag_upd_props #(.WAYS(WAYS)) u_upd_props (.*);
