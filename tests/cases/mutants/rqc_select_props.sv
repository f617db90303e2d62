// Bound into the modules that register the selects of rqc_tag: while a valid bit is
// set, its bank, set and way selects have at most one bit set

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
        end
    end

endmodule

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
        end
    end

endmodule

// The skid register feeds the main one, so it carries the same property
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

bind rqc_step_fe rqc_s0_select_props #(.WAYS(WAYS)) u_s0_select_props (.*);
bind rqc_evict_fill rqc_replay_select_props #(.WAYS(WAYS)) u_replay_select_props (.*);
bind rqc rqc_update_select_props #(.WAYS(WAYS)) u_update_select_props (.*);
