// Step front end: input skid buffer, S0 register and the status queue
//
// A step goes from the port into S0 with its bank and set decoded, or into a two-entry
// skid buffer while S0 waits. The ready register is worked out from the buffer and the
// credit count alone, never from the S1 grant, and it counts every step that is accepted
// and not yet resolved, so the replay queue never overflows. Statuses take in-order slots
// at S1; a done status is filled when its stack row has been read.
module rqc_step_fe #(
    parameter int WAYS = 4
) (
    input  logic                  clk,
    input  logic                  reset,
    input  logic                  scan_en,
    input  logic                  cfg_valid,

    // step port
    input  logic                  sh_step_valid,
    output logic                  step_ready_q,
    input  logic [49:0]           step_cmd,
    input  logic [255:0]          sh_step_payload,

    // S0
    output logic                  s0_valid,
    output logic [1:0]            s0_op,
    output logic [10:0]           s0_handle,
    output logic [4:0]            s0_step_tag,
    output logic [31:0]           s0_root,
    output logic [255:0]          s0_payload,
    output logic [3:0]            s0_bank_oh,
    output logic [WAYS-1:0][15:0] s0_set_oh,
    input  logic                  s0_take,
    input  logic                  step_resolved,

    // status slots
    input  logic                  status_alloc,
    input  logic [1:0]            status_code,
    input  logic [4:0]            status_tag,
    input  logic                  status_later,
    output logic [2:0]            status_slot,
    output logic                  status_space_q,
    input  logic                  done_valid,
    input  logic [2:0]            done_slot,
    input  logic [55:0]           done_hit,

    // status port
    output logic                  status_valid_q,
    input  logic                  sh_status_ready,
    output logic [63:0]           status_data_q
);

    localparam int STEP_BITS = 50 + 256;

    // Skid buffer
    logic [1:0][STEP_BITS-1:0] skid_entry;
    logic                      skid_read_q;
    logic                      skid_write_q;
    logic [1:0]                skid_count_q;
    logic [STEP_BITS-1:0]      port_step;
    logic [STEP_BITS-1:0]      next_step;
    logic                      accept;
    logic                      s0_load;
    logic                      skid_pop;
    logic                      skid_push;
    logic [1:0]                skid_gate;
    logic [1:0]                skid_clk;

    assign port_step = {step_cmd, sh_step_payload};
    assign accept    = sh_step_valid & step_ready_q;
    assign s0_load   = ~s0_valid | s0_take;
    assign skid_pop  = s0_load & (skid_count_q != 2'd0);
    assign skid_push = accept & ~(s0_load & (skid_count_q == 2'd0));
    assign next_step = (skid_count_q != 2'd0) ? skid_entry[skid_read_q] : port_step;

    for (genvar i = 0; i < 2; i++) begin : g_skid
        assign skid_gate[i] = accept & (skid_write_q == 1'(i));

        rqc_clock_gate u_gate (
            .clk         (clk),
            .enable      (skid_gate[i]),
            .test_enable (scan_en),
            .gated_clk   (skid_clk[i])
        );

        logic [STEP_BITS-1:0] entry_q;

        always_ff @(posedge skid_clk[i]) begin
            entry_q <= port_step;
        end

        assign skid_entry[i] = entry_q;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            skid_read_q  <= 1'b0;
            skid_write_q <= 1'b0;
            skid_count_q <= 2'd0;
        end else begin
            skid_read_q  <= skid_read_q ^ skid_pop;
            skid_write_q <= skid_write_q ^ skid_push;
            skid_count_q <= skid_count_q + 2'(skid_push) - 2'(skid_pop);
        end
    end

    // Credits: steps accepted and not yet resolved. The resolution is counted a cycle late,
    // which keeps the S1 grant off this path and only overstates the steps in flight.
    logic [5:0] pending_q;
    logic       resolved_q;
    logic [5:0] pending_kept;
    logic       room_after_accept;
    logic       room_without_accept;

    assign pending_kept        = pending_q - 6'(resolved_q);
    assign room_after_accept   = (skid_count_q == 2'd0) & (pending_q <= 6'd30);
    assign room_without_accept = (skid_count_q <= 2'd1) & (pending_q <= 6'd31);

    always_ff @(posedge clk) begin
        if (reset) begin
            pending_q    <= 6'd0;
            resolved_q   <= 1'b0;
            step_ready_q <= 1'b0;
        end else begin
            pending_q    <= accept ? pending_kept + 6'd1 : pending_kept;
            resolved_q   <= step_resolved;
            step_ready_q <= cfg_valid & (accept ? room_after_accept : room_without_accept);
        end
    end

    // S0 register with bank and set decode, one set copy per way
    logic       s0_gate;
    logic       s0_clk;
    logic [3:0] next_bank_oh;
    logic [15:0] next_set_oh;

    assign s0_gate = s0_load & ((skid_count_q != 2'd0) | accept);

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            next_bank_oh[b] = next_step[259:258] == 2'(b);
        end
        for (int s = 0; s < 16; s++) begin
            next_set_oh[s] = next_step[263:260] == 4'(s);
        end
    end

    rqc_clock_gate u_s0_gate (
        .clk         (clk),
        .enable      (s0_gate),
        .test_enable (scan_en),
        .gated_clk   (s0_clk)
    );

    always_ff @(posedge s0_clk) begin
        s0_root     <= next_step[305:274];
        s0_step_tag <= next_step[273:269];
        s0_handle   <= next_step[268:258];
        s0_op       <= next_step[257:256];
        s0_payload  <= next_step[255:0];
        s0_bank_oh  <= next_bank_oh;
        s0_set_oh   <= {WAYS{next_set_oh}};
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            s0_valid <= 1'b0;
        end else if (s0_load) begin
            s0_valid <= (skid_count_q != 2'd0) | accept;
        end
    end

    // Status slots, allocated in order at S1
    logic [7:0][6:0]  slot_code_tag_q;
    logic [7:0][55:0] slot_hit;
    logic [7:0]       slot_full_q;
    logic [7:0]       slot_hit_gate;
    logic [7:0]       slot_hit_clk;
    logic [2:0]       head_q;
    logic [2:0]       tail_q;
    logic [3:0]       used_q;
    logic             status_load;
    logic [6:0]       head_code_tag;
    logic [55:0]      head_hit;
    logic [3:0]       used_kept;

    assign status_slot   = tail_q;
    assign head_code_tag = slot_code_tag_q[head_q];
    assign head_hit      = slot_hit[head_q];
    assign status_load   = (used_q != 4'd0) & slot_full_q[head_q] & (~status_valid_q | sh_status_ready);
    assign used_kept     = used_q - 4'(status_load);

    for (genvar i = 0; i < 8; i++) begin : g_slot
        assign slot_hit_gate[i] = done_valid & (done_slot == 3'(i));

        rqc_clock_gate u_gate (
            .clk         (clk),
            .enable      (slot_hit_gate[i]),
            .test_enable (scan_en),
            .gated_clk   (slot_hit_clk[i])
        );

        logic [55:0] hit_q;

        always_ff @(posedge slot_hit_clk[i]) begin
            hit_q <= done_hit;
        end

        assign slot_hit[i] = hit_q;

        always_ff @(posedge clk) begin
            if (reset) begin
                slot_full_q[i] <= 1'b0;
            end else if (status_alloc && tail_q == 3'(i)) begin
                slot_full_q[i] <= ~status_later;
            end else if (slot_hit_gate[i]) begin
                slot_full_q[i] <= 1'b1;
            end
        end

        always_ff @(posedge clk) begin
            if (status_alloc && tail_q == 3'(i)) begin
                slot_code_tag_q[i] <= {status_tag, status_code};
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            head_q         <= 3'd0;
            tail_q         <= 3'd0;
            used_q         <= 4'd0;
            status_space_q <= 1'b1;
        end else begin
            head_q         <= head_q + 3'(status_load);
            tail_q         <= tail_q + 3'(status_alloc);
            used_q         <= used_kept + 4'(status_alloc);
            status_space_q <= status_alloc ? (used_kept <= 4'd6) : (used_kept <= 4'd7);
        end
    end

    // Status output register; distance and primitive index are zero unless done
    always_ff @(posedge clk) begin
        if (reset) begin
            status_valid_q <= 1'b0;
        end else if (~status_valid_q | sh_status_ready) begin
            status_valid_q <= status_load;
        end
    end

    always_ff @(posedge clk) begin
        if (status_load) begin
            status_data_q <= {head_hit & {56{head_code_tag[1:0] == 2'd2}}, head_code_tag[6:2], 1'b0, head_code_tag[1:0]};
        end
    end

endmodule
