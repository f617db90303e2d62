// Bound into rqc_tag: the pseudo-LRU bits of a set are read for a victim only after a
// touch has written both of them since the core reset, so their reset value never
// reaches an output (mutant 13, whose core reset leaves one set's bits as they were)
module rqc_tag_plru_props #(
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
    input logic [15:0]           fill_set_oh,
    input logic [WAYS-1:0]       fill_way_oh,
    input logic [3:0]            bank_fill,
    input logic                  valid_q [4][16][WAYS],
    input logic                  filling_q [4][16][WAYS],
    input logic                  touch,
    input logic [3:0]            s1_bank_oh,
    input logic [WAYS-1:0][15:0] s1_set_oh,
    input logic [WAYS-1:0]       step_way_oh,
    input logic                  s1_valid,
    input logic                  need_evict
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

    // The top registers these selects from decoders, together with their valid bits, and
    // gives every way the same set (s0_set_oh and replay_set_oh are copies of one decoder)
    always_comb begin
        if (s0_valid) begin
            assume (at_most_one(16'(s0_bank_oh)));
            for (int w = 0; w < WAYS; w++) assume (s0_set_oh[w] == s0_set_oh[0]);
            assume (at_most_one(s0_set_oh[0]));
        end
        if (replay_valid) begin
            assume (at_most_one(16'(replay_bank_oh)));
            for (int w = 0; w < WAYS; w++) assume (replay_set_oh[w] == replay_set_oh[0]);
            assume (at_most_one(replay_set_oh[0]));
        end
        if (upd_valid) begin
            assume (at_most_one(16'(upd_bank_oh)));
            assume (at_most_one(upd_set_oh));
            assume (at_most_one(16'(upd_way_oh)));
        end
    end

    // A fill writes the way that its miss took, which is filling. This relates the fill
    // list of rqc_evict_fill to the ways of rqc_tag and is not proved here: the checker
    // rqc_fill_target_check.sv asserts it in every bench run (make check-fill-target)
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            for (int s = 0; s < 16; s++) begin
                for (int w = 0; w < WAYS; w++) begin
                    if (!reset && bank_fill[b] && fill_set_oh[s] && fill_way_oh[w]) assume (filling_q[b][s][w]);
                end
            end
        end
    end

    // Which bits of each set a touch has written since the core reset
    logic [1:0] written_q [4][16];

    always_ff @(posedge clk) begin
        for (int b = 0; b < 4; b++) begin
            for (int s = 0; s < 16; s++) begin
                if (reset) begin
                    written_q[b][s] <= 2'b00;
                end else if (touch && s1_bank_oh[b] && s1_set_oh[0][s]) begin
                    written_q[b][s] <= written_q[b][s] | {step_way_oh[1] | step_way_oh[2], 1'b1};
                end
            end
        end
    end

    // A set whose way 1 or way 2 is in use has had both bits written, and a victim is
    // chosen only when every way of the set is in use
    always_comb begin
        if (started && !reset) begin
            for (int b = 0; b < 4; b++) begin
                for (int s = 0; s < 16; s++) begin
                    if (valid_q[b][s][1] || filling_q[b][s][1] || valid_q[b][s][2] || filling_q[b][s][2])
                        assert (written_q[b][s] == 2'b11);
                    if (s1_valid && need_evict && s1_bank_oh[b] && s1_set_oh[0][s])
                        assert (written_q[b][s] == 2'b11);
                end
            end
        end
    end

endmodule

bind rqc_tag rqc_tag_plru_props #(.WAYS(WAYS)) u_plru_props (.*);
