// Bound into rqc_step_fe: while S0 is valid, its bank and set selects have at most one
// bit set, and every way's copy of the set select is the same

module rqc_s0_select_props #(
    parameter int WAYS = 3
) (
    input logic                  clk,
    input logic                  reset,
    input logic                  s0_valid,
    input logic [3:0]            s0_bank_oh,
    input logic [WAYS-1:0][15:0] s0_set_oh
);

    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        if (reset) reset_seen <= 1'b1;
    end

    always_comb begin
        if (reset_seen && s0_valid) begin
            assert ((s0_bank_oh & (s0_bank_oh - 4'd1)) == 4'd0);
            for (int w = 0; w < WAYS; w++) assert ((s0_set_oh[w] & (s0_set_oh[w] - 16'd1)) == 16'd0);
            for (int w = 1; w < WAYS; w++) assert (s0_set_oh[w] == s0_set_oh[0]);
        end
    end

endmodule

bind rqc_step_fe rqc_s0_select_props #(.WAYS(WAYS)) u_s0_select_props (.*);
