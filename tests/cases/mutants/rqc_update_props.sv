// Bound into rqc: while the update's main or skid register is valid, its bank, set and
// way selects have at most one bit set

module rqc_update_select_props #(
    parameter int WAYS = 3
) (
    input logic            clk,
    input logic            core_reset,
    input logic            upd_main_valid_q,
    input logic [3:0]      upd_bank_oh_q,
    input logic [15:0]     upd_set_oh_q,
    input logic [WAYS-1:0] upd_way_oh_q,
    input logic            upd_skid_valid_q,
    input logic [3:0]      upd_skid_bank_oh_q,
    input logic [15:0]     upd_skid_set_oh_q,
    input logic [WAYS-1:0] upd_skid_way_oh_q
);

    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        if (core_reset) reset_seen <= 1'b1;
    end

    always_comb begin
        if (reset_seen && upd_main_valid_q) begin
            assert ((upd_bank_oh_q & (upd_bank_oh_q - 4'd1)) == 4'd0);
            assert ((upd_set_oh_q & (upd_set_oh_q - 16'd1)) == 16'd0);
            assert ((upd_way_oh_q & (upd_way_oh_q - 1'b1)) == '0);
        end
        if (reset_seen && upd_skid_valid_q) begin
            assert ((upd_skid_bank_oh_q & (upd_skid_bank_oh_q - 4'd1)) == 4'd0);
            assert ((upd_skid_set_oh_q & (upd_skid_set_oh_q - 16'd1)) == 16'd0);
            assert ((upd_skid_way_oh_q & (upd_skid_way_oh_q - 1'b1)) == '0);
        end
    end

endmodule

bind rqc rqc_update_select_props #(.WAYS(WAYS)) u_update_select_props (.*);
