// Bound into rqc_step_fe: a valid S0 register holds the bank and set decodes of its handle
module rqc_s0_decode_props #(
    parameter int WAYS = 3
) (
    input logic                  clk,
    input logic                  reset,
    input logic                  s0_valid,
    input logic [10:0]           s0_handle,
    input logic [3:0]            s0_bank_oh,
    input logic [WAYS-1:0][15:0] s0_set_oh
);

    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        if (reset) reset_seen <= 1'b1;
    end

    always_comb begin
        if (reset_seen && s0_valid) begin
            assert (s0_bank_oh == 4'b0001 << s0_handle[1:0]);
            for (int w = 0; w < WAYS; w++) assert (s0_set_oh[w] == 16'h0001 << s0_handle[5:2]);
        end
    end

endmodule

bind rqc_step_fe rqc_s0_decode_props #(.WAYS(WAYS)) u_s0_decode_props (.*);
