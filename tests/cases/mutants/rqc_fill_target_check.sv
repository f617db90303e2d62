// Bound into rqc_tag for the bench runs of make check-fill-target: a fill writes a way that
// is filling, the assumption under which check_plru_reset.sh proves mutant 13 unable to
// change an output. It reaches inside the design, so only that check compiles it.
module rqc_fill_target_check #(
    parameter int WAYS = 3
) (
    input logic            clk,
    input logic            reset,
    input logic [3:0]      bank_fill,
    input logic [15:0]     fill_set_oh,
    input logic [WAYS-1:0] fill_way_oh,
    input logic            filling_q [4][16][WAYS]
);

    int unsigned fills = 0;
    int unsigned misses = 0;

    always @(posedge clk) begin
        if (reset === 1'b0) begin
            for (int b = 0; b < 4; b++) begin
                if (bank_fill[b] === 1'b1) begin
                    automatic logic hit_filling = 1'b0;
                    automatic int   targets     = 0;
                    fills++;
                    for (int s = 0; s < 16; s++) begin
                        for (int w = 0; w < WAYS; w++) begin
                            if (fill_set_oh[s] && fill_way_oh[w]) begin
                                targets++;
                                hit_filling = hit_filling | filling_q[b][s][w];
                            end
                        end
                    end
                    if (targets != 1 || hit_filling !== 1'b1) begin
                        misses++;
                        $error("rqc_fill_target_check: a fill of bank %0d writes set %b, way %b, which is not one filling way",
                               b, fill_set_oh, fill_way_oh);
                    end
                end
            end
        end
    end

    final $display("rqc_fill_target_check: %0d fills checked, %0d wrote a way that was not filling", fills, misses);

endmodule

bind rqc_tag rqc_fill_target_check #(.WAYS(WAYS)) u_fill_target_check (.*);
