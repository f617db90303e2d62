// Miter of rqc_evict_fill against its copy with mutant 7, on both clock edges, scan_en low
`define RQC_SAME_OUTPUT(port) (g_copy[0].port == g_copy[1].port)
`define RQC_SAME(register) (u_original.register == u_mutant.register)

module rqc_entry_gate_miter #(
    parameter int WAYS = 3
) (
    input logic                  clk,
    input logic                  reset_in,
    input logic [39:6]           cfg_ctx_base_in,
    input logic [10:0]           s0_handle_in,
    input logic                  enqueue_in,
    input logic                  enqueue_commit_in,
    input logic [4:0]            enqueue_tag_in,
    input logic [55:0]           enqueue_hit_in,
    input logic                  enqueue_ready_in,
    input logic                  enqueue_alloc_in,
    input logic                  replay_take_in,
    input logic                  victim_alloc_in,
    input logic [10:0]           victim_handle_in,
    input logic                  victim_load_in,
    input logic [1:0]            victim_load_index_in,
    input logic [511:0]          victim_data_in,
    input logic                  fill_alloc_in,
    input logic [10:0]           fill_alloc_handle_in,
    input logic [1:0]            fill_alloc_way_in,
    input logic                  fill_take_in,
    input logic                  mem_req_ready_in,
    input logic                  mem_rsp_valid_in,
    input logic [255:0]          mem_rsp_data_in
);

    // Inputs from registers of clk
    logic         reset;
    logic [39:6]  cfg_ctx_base;
    logic [10:0]  s0_handle;
    logic         enqueue;
    logic         enqueue_commit;
    logic [4:0]   enqueue_tag;
    logic [55:0]  enqueue_hit;
    logic         enqueue_ready;
    logic         enqueue_alloc;
    logic         replay_take;
    logic         victim_alloc;
    logic [10:0]  victim_handle;
    logic         victim_load;
    logic [1:0]   victim_load_index;
    logic [511:0] victim_data;
    logic         fill_alloc;
    logic [10:0]  fill_alloc_handle;
    logic [1:0]   fill_alloc_way;
    logic         fill_take;
    logic         mem_req_ready;
    logic         mem_rsp_valid;
    logic [255:0] mem_rsp_data;

    always_ff @(posedge clk) begin
        reset             <= reset_in;
        cfg_ctx_base      <= cfg_ctx_base_in;
        s0_handle         <= s0_handle_in;
        enqueue           <= enqueue_in;
        enqueue_commit    <= enqueue_commit_in;
        enqueue_tag       <= enqueue_tag_in;
        enqueue_hit       <= enqueue_hit_in;
        enqueue_ready     <= enqueue_ready_in;
        enqueue_alloc     <= enqueue_alloc_in;
        replay_take       <= replay_take_in;
        victim_alloc      <= victim_alloc_in;
        victim_handle     <= victim_handle_in;
        victim_load       <= victim_load_in;
        victim_load_index <= victim_load_index_in;
        victim_data       <= victim_data_in;
        fill_alloc        <= fill_alloc_in;
        fill_alloc_handle <= fill_alloc_handle_in;
        fill_alloc_way    <= fill_alloc_way_in;
        fill_take         <= fill_take_in;
        mem_req_ready     <= mem_req_ready_in;
        mem_rsp_valid     <= mem_rsp_valid_in;
        mem_rsp_data      <= mem_rsp_data_in;
    end

    // Outputs of each copy
    for (genvar copy = 0; copy < 2; copy++) begin : g_copy
        logic                  queue_match;
        logic                  victim_match;
`ifdef RQC_C0
        logic                  set_waiting;
        logic                  retry_due;
`endif
        logic                  replay_valid_q;
        logic                  replay_alloc_q;
        logic                  replay_commit;
        logic [10:0]           replay_handle;
        logic [4:0]            replay_tag;
        logic [55:0]           replay_hit;
        logic [3:0]            replay_bank_oh;
        logic [WAYS-1:0][15:0] replay_set_oh;
        logic                  replay_last;
        logic                  victim_space;
        logic [1:0]            victim_index;
        logic                  fill_space;
        logic                  fill_valid_q;
        logic [3:0]            fill_set_q;
        logic [1:0]            fill_way_q;
        logic [3:0]            fill_bank_oh_q;
        logic [15:0]           fill_set_oh_q;
        logic [WAYS-1:0]       fill_way_oh_q;
        logic [255:0]          fill_state_q;
        logic [250:0]          fill_stack_q;
        logic                  mem_req_valid_q;
        logic                  mem_req_write_q;
        logic [39:0]           mem_req_addr;
        logic [255:0]          mem_req_data_q;
        logic                  mem_rsp_ready_q;
    end

    rqc_evict_fill #(
        .WAYS (WAYS)
    ) u_original (
        .clk               (clk),
        .reset             (reset),
        .scan_en           (1'b0),
        .cfg_ctx_base      (cfg_ctx_base),
        .s0_handle         (s0_handle),
        .queue_match       (g_copy[0].queue_match),
        .victim_match      (g_copy[0].victim_match),
`ifdef RQC_C0
        .set_waiting       (g_copy[0].set_waiting),
        .retry_due         (g_copy[0].retry_due),
`endif
        .enqueue           (enqueue),
        .enqueue_commit    (enqueue_commit),
        .enqueue_tag       (enqueue_tag),
        .enqueue_hit       (enqueue_hit),
        .enqueue_ready     (enqueue_ready),
        .enqueue_alloc     (enqueue_alloc),
        .replay_valid_q    (g_copy[0].replay_valid_q),
        .replay_alloc_q    (g_copy[0].replay_alloc_q),
        .replay_commit     (g_copy[0].replay_commit),
        .replay_handle     (g_copy[0].replay_handle),
        .replay_tag        (g_copy[0].replay_tag),
        .replay_hit        (g_copy[0].replay_hit),
        .replay_bank_oh    (g_copy[0].replay_bank_oh),
        .replay_set_oh     (g_copy[0].replay_set_oh),
        .replay_last       (g_copy[0].replay_last),
        .replay_take       (replay_take),
        .victim_space      (g_copy[0].victim_space),
        .victim_index      (g_copy[0].victim_index),
        .victim_alloc      (victim_alloc),
        .victim_handle     (victim_handle),
        .victim_load       (victim_load),
        .victim_load_index (victim_load_index),
        .victim_data       (victim_data),
        .fill_space        (g_copy[0].fill_space),
        .fill_alloc        (fill_alloc),
        .fill_alloc_handle (fill_alloc_handle),
        .fill_alloc_way    (fill_alloc_way),
        .fill_valid_q      (g_copy[0].fill_valid_q),
        .fill_set_q        (g_copy[0].fill_set_q),
        .fill_way_q        (g_copy[0].fill_way_q),
        .fill_bank_oh_q    (g_copy[0].fill_bank_oh_q),
        .fill_set_oh_q     (g_copy[0].fill_set_oh_q),
        .fill_way_oh_q     (g_copy[0].fill_way_oh_q),
        .fill_state_q      (g_copy[0].fill_state_q),
        .fill_stack_q      (g_copy[0].fill_stack_q),
        .fill_take         (fill_take),
        .mem_req_valid_q   (g_copy[0].mem_req_valid_q),
        .mem_req_ready     (mem_req_ready),
        .mem_req_write_q   (g_copy[0].mem_req_write_q),
        .mem_req_addr      (g_copy[0].mem_req_addr),
        .mem_req_data_q    (g_copy[0].mem_req_data_q),
        .mem_rsp_valid     (mem_rsp_valid),
        .mem_rsp_ready_q   (g_copy[0].mem_rsp_ready_q),
        .mem_rsp_data      (mem_rsp_data)
    );

    rqc_evict_fill_mutant #(
        .WAYS (WAYS)
    ) u_mutant (
        .clk               (clk),
        .reset             (reset),
        .scan_en           (1'b0),
        .cfg_ctx_base      (cfg_ctx_base),
        .s0_handle         (s0_handle),
        .queue_match       (g_copy[1].queue_match),
        .victim_match      (g_copy[1].victim_match),
`ifdef RQC_C0
        .set_waiting       (g_copy[1].set_waiting),
        .retry_due         (g_copy[1].retry_due),
`endif
        .enqueue           (enqueue),
        .enqueue_commit    (enqueue_commit),
        .enqueue_tag       (enqueue_tag),
        .enqueue_hit       (enqueue_hit),
        .enqueue_ready     (enqueue_ready),
        .enqueue_alloc     (enqueue_alloc),
        .replay_valid_q    (g_copy[1].replay_valid_q),
        .replay_alloc_q    (g_copy[1].replay_alloc_q),
        .replay_commit     (g_copy[1].replay_commit),
        .replay_handle     (g_copy[1].replay_handle),
        .replay_tag        (g_copy[1].replay_tag),
        .replay_hit        (g_copy[1].replay_hit),
        .replay_bank_oh    (g_copy[1].replay_bank_oh),
        .replay_set_oh     (g_copy[1].replay_set_oh),
        .replay_last       (g_copy[1].replay_last),
        .replay_take       (replay_take),
        .victim_space      (g_copy[1].victim_space),
        .victim_index      (g_copy[1].victim_index),
        .victim_alloc      (victim_alloc),
        .victim_handle     (victim_handle),
        .victim_load       (victim_load),
        .victim_load_index (victim_load_index),
        .victim_data       (victim_data),
        .fill_space        (g_copy[1].fill_space),
        .fill_alloc        (fill_alloc),
        .fill_alloc_handle (fill_alloc_handle),
        .fill_alloc_way    (fill_alloc_way),
        .fill_valid_q      (g_copy[1].fill_valid_q),
        .fill_set_q        (g_copy[1].fill_set_q),
        .fill_way_q        (g_copy[1].fill_way_q),
        .fill_bank_oh_q    (g_copy[1].fill_bank_oh_q),
        .fill_set_oh_q     (g_copy[1].fill_set_oh_q),
        .fill_way_oh_q     (g_copy[1].fill_way_oh_q),
        .fill_state_q      (g_copy[1].fill_state_q),
        .fill_stack_q      (g_copy[1].fill_stack_q),
        .fill_take         (fill_take),
        .mem_req_valid_q   (g_copy[1].mem_req_valid_q),
        .mem_req_ready     (mem_req_ready),
        .mem_req_write_q   (g_copy[1].mem_req_write_q),
        .mem_req_addr      (g_copy[1].mem_req_addr),
        .mem_req_data_q    (g_copy[1].mem_req_data_q),
        .mem_rsp_valid     (mem_rsp_valid),
        .mem_rsp_ready_q   (g_copy[1].mem_rsp_ready_q),
        .mem_rsp_data      (mem_rsp_data)
    );

    // Outputs, and every register but entry 19's payload

    logic outputs_same;
    logic entries_same;
    logic registers_same;

    assign outputs_same =
        `RQC_SAME_OUTPUT(queue_match) && `RQC_SAME_OUTPUT(victim_match) &&
        `RQC_SAME_OUTPUT(replay_valid_q) && `RQC_SAME_OUTPUT(replay_alloc_q) &&
        `RQC_SAME_OUTPUT(replay_commit) && `RQC_SAME_OUTPUT(replay_handle) &&
        `RQC_SAME_OUTPUT(replay_tag) && `RQC_SAME_OUTPUT(replay_hit) &&
        `RQC_SAME_OUTPUT(replay_bank_oh) && `RQC_SAME_OUTPUT(replay_set_oh) &&
        `RQC_SAME_OUTPUT(replay_last) && `RQC_SAME_OUTPUT(victim_space) &&
        `RQC_SAME_OUTPUT(victim_index) && `RQC_SAME_OUTPUT(fill_space) &&
        `RQC_SAME_OUTPUT(fill_valid_q) && `RQC_SAME_OUTPUT(fill_set_q) &&
        `RQC_SAME_OUTPUT(fill_way_q) && `RQC_SAME_OUTPUT(fill_bank_oh_q) &&
        `RQC_SAME_OUTPUT(fill_set_oh_q) && `RQC_SAME_OUTPUT(fill_way_oh_q) &&
        `RQC_SAME_OUTPUT(fill_state_q) && `RQC_SAME_OUTPUT(fill_stack_q) &&
        `RQC_SAME_OUTPUT(mem_req_valid_q) && `RQC_SAME_OUTPUT(mem_req_write_q) &&
        `RQC_SAME_OUTPUT(mem_req_addr) && `RQC_SAME_OUTPUT(mem_req_data_q) &&
        `RQC_SAME_OUTPUT(mem_rsp_ready_q)
`ifdef RQC_C0
        && `RQC_SAME_OUTPUT(set_waiting) && `RQC_SAME_OUTPUT(retry_due)
`endif
        ;

    always_comb begin
        entries_same = 1'b1;
        for (int i = 0; i < 32; i++) begin
            if (i != 19) entries_same = entries_same & (u_original.entry[i] == u_mutant.entry[i]);
        end
    end

    assign registers_same = entries_same &&
        `RQC_SAME(entry_valid_q) && `RQC_SAME(entry_ready_q) && `RQC_SAME(entry_head_q) &&
        `RQC_SAME(entry_tail_q) && `RQC_SAME(entry_issued_q) && `RQC_SAME(entry_alloc_q) &&
`ifndef RQC_C0
        `RQC_SAME(entry_blocked_q) &&
`endif
        `RQC_SAME(entry_next_q) && `RQC_SAME(retry_wait_q) &&
        `RQC_SAME(replay_valid_q) && `RQC_SAME(replay_commit) && `RQC_SAME(replay_handle) &&
        `RQC_SAME(replay_tag) && `RQC_SAME(replay_hit) && `RQC_SAME(replay_bank_oh) &&
        `RQC_SAME(replay_set_oh) && `RQC_SAME(replay_oh_q) && `RQC_SAME(replay_alloc_q) &&
        `RQC_SAME(victim_valid_q) && `RQC_SAME(victim_loaded_q) && `RQC_SAME(victim_handle_q) &&
        `RQC_SAME(victim_data_held) && `RQC_SAME(victim_alloc_q) && `RQC_SAME(victim_send_q) &&
        `RQC_SAME(victim_beat_q) && `RQC_SAME(last_beat_q) && `RQC_SAME(last_beat_handle_q) &&
        `RQC_SAME(fill_list_handle_q) && `RQC_SAME(fill_list_way_q) && `RQC_SAME(fill_write_q) &&
        `RQC_SAME(fill_issue_q) && `RQC_SAME(fill_retire_q) && `RQC_SAME(mem_req_valid_q) &&
        `RQC_SAME(mem_req_write_q) && `RQC_SAME(req_line_q) && `RQC_SAME(mem_req_data_q) &&
        `RQC_SAME(rsp_beat_q) && `RQC_SAME(fill_valid_q) && `RQC_SAME(mem_rsp_ready_q) &&
        `RQC_SAME(fill_state_q) && `RQC_SAME(fill_handle_q) && `RQC_SAME(fill_way_q) &&
        `RQC_SAME(fill_bank_oh_q) && `RQC_SAME(fill_set_oh_q) && `RQC_SAME(fill_way_oh_q) &&
        `RQC_SAME(fill_stack_q)
`ifdef RQC_C0
        && `RQC_SAME(entry_set_first_q) && `RQC_SAME(entry_set_tail_q) &&
        `RQC_SAME(entry_set_next_q) && `RQC_SAME(read_turn_q) && `RQC_SAME(retry_pointer_q)
`endif
        ;

    // Entry 19 in each copy
    logic [72:0] payload_original;
    logic [72:0] payload_mutant;
    logic        gate_mutant;
    logic        latch_mutant;
    logic [72:0] enqueue_data;

    assign payload_original = u_original.entry[19];
    assign payload_mutant   = u_mutant.entry[19];
    assign gate_mutant      = u_mutant.entry_gate[19];
    assign latch_mutant     = u_mutant.g_entry[19].u_gate.u_icg.enable_latch;
    assign enqueue_data     = {enqueue_commit, enqueue_tag, enqueue_hit, s0_handle};

    // Start after a rising edge, both copies in one state
    logic first;

    rqc_first_step u_first_step (.active(first));

    always_comb begin
        if (first) begin
            assume (clk);
            assume (registers_same);
            assume (payload_original == payload_mutant);
        end
    end

    // Outputs at every step
    always_comb begin
        outputs_equal: assert (outputs_same);
    end

    // While clk is low, the mutant's gate holds this cycle's enable, and an enabled entry
    // 19 already holds this cycle's data, which it took at the falling edge. A run with a
    // planted fault leaves these out, so that its bounded search can fail on an output only.
`ifndef RQC_OUTPUTS_ONLY
    always_comb begin
        registers_equal: assert (registers_same);
        if (u_original.entry_valid_q[19]) payload_equal: assert (payload_original == payload_mutant);
        if (!clk) begin
            latch_closed: assert (latch_mutant == gate_mutant);
            if (gate_mutant) payload_taken: assert (payload_mutant == enqueue_data);
        end
    end
`endif

endmodule
