// rqc_tag and rqc_evict_fill joined as in rqc, the rest cut: a fill writes one way, a filling one
module rqc_fill_list_top #(
    parameter int WAYS = 3
) (
    input logic                  clk,
    input logic                  reset,
    input logic [39:6]           cfg_ctx_base,

    // S0 register of the step front end
    input logic                  s0_valid,
    input logic [1:0]            s0_op,
    input logic [10:0]           s0_handle,
    input logic [4:0]            s0_step_tag,
    input logic [55:0]           s0_hit,
    input logic [3:0]            s0_bank_oh,
    input logic [WAYS-1:0][15:0] s0_set_oh,

    // status and link credits, crossbar slots and victim rows
    input logic                  link_space,
    input logic                  status_space,
    input logic [3:0]            init_slot_oh,
    input logic [3:0]            init_slot_set,
    input logic [1:0]            init_slot_way,
    input logic [3:0]            commit_slot_oh,
    input logic [3:0]            commit_slot_set,
    input logic [1:0]            commit_slot_way,
    input logic [3:0]            commit_next_oh,
    input logic                  victim_load,
    input logic [1:0]            victim_load_index,
    input logic [511:0]          victim_data,

    // update registers
    input logic                  upd_valid,
    input logic [10:2]           upd_handle,
    input logic [1:0]            upd_way,
    input logic [2:0]            upd_sp,
    input logic [1:0]            upd_retire,
    input logic [1:0]            upd_start,
    input logic [3:0]            upd_bank_oh,
    input logic [15:0]           upd_set_oh,
    input logic [WAYS-1:0]       upd_way_oh,
    input logic [3:0]            upd_waiting_oh,
    input logic                  upd_error_clear,
    input logic                  evict_hit_clear,

    // memory
    input logic                  mem_req_ready,
    input logic                  mem_rsp_valid,
    input logic [255:0]          mem_rsp_data
);

    // S1 outcome
    logic [10:0]           step_handle;
    logic [3:0]            step_bank_oh;
    logic                  step_take;
    logic                  step_queue;
    logic                  queue_ready;
    logic                  victim_alloc;
    logic [10:0]           victim_handle;
    logic                  fill_alloc;
    logic [1:0]            step_way;
    logic [3:0]            bank_fill;
    logic                  fill_take;

    // Eviction, fill and replay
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
    logic [250:0]          fill_stack_q;
    logic                  mem_req_valid_q;
    logic                  mem_req_write_q;
    logic                  mem_rsp_ready_q;

    rqc_tag #(
        .WAYS (WAYS)
    ) u_tag (
        .clk                (clk),
        .reset              (reset),
        .s0_valid           (s0_valid),
        .s0_op              (s0_op),
        .s0_handle          (s0_handle),
        .s0_bank_oh         (s0_bank_oh),
        .s0_set_oh          (s0_set_oh),
        .queue_match        (queue_match),
        .victim_match       (victim_match),
`ifdef RQC_C0
        .set_waiting        (set_waiting),
        .retry_due          (retry_due),
`endif
        .replay_valid       (replay_valid_q),
        .replay_alloc       (replay_alloc_q),
        .replay_commit      (replay_commit),
        .replay_handle      (replay_handle),
        .replay_bank_oh     (replay_bank_oh),
        .replay_set_oh      (replay_set_oh),
        .replay_last        (replay_last),
        .link_space         (link_space),
        .status_space       (status_space),
        .victim_space       (victim_space),
        .fill_space         (fill_space),
        .init_slot_oh       (init_slot_oh),
        .init_slot_set      (init_slot_set),
        .init_slot_way      (init_slot_way),
        .commit_slot_oh     (commit_slot_oh),
        .commit_slot_set    (commit_slot_set),
        .commit_slot_way    (commit_slot_way),
        .commit_next_oh     (commit_next_oh),
        .upd_valid          (upd_valid),
        .upd_handle         (upd_handle),
        .upd_way            (upd_way),
        .upd_sp             (upd_sp),
        .upd_retire         (upd_retire),
        .upd_start          (upd_start),
        .upd_bank_oh        (upd_bank_oh),
        .upd_set_oh         (upd_set_oh),
        .upd_way_oh         (upd_way_oh),
        .upd_waiting_oh     (upd_waiting_oh),
        .fill_valid         (fill_valid_q),
        .fill_set           (fill_set_q),
        .fill_way           (fill_way_q),
        .fill_sp            (fill_stack_q[250:248]),
        .fill_bank_oh       (fill_bank_oh_q),
        .fill_set_oh        (fill_set_oh_q),
        .fill_way_oh        (fill_way_oh_q),
        .step_handle        (step_handle),
        .step_bank_oh       (step_bank_oh),
        .step_take          (step_take),
        .step_queue         (step_queue),
        .queue_ready        (queue_ready),
        .status_code        (),
        .status_later       (),
        .victim_alloc       (victim_alloc),
        .victim_handle      (victim_handle),
        .fill_alloc         (fill_alloc),
        .step_way           (step_way),
        .read_link          (),
        .read_done          (),
        .read_victim        (),
        .read_commit        (),
        .init_after_victim  (),
        .bank_step_init     (),
        .bank_update        (),
        .bank_fill          (bank_fill),
        .upd_take           (),
        .fill_take          (fill_take),
        .req_state_ce       (),
        .req_stack_ce       (),
        .req_write          (),
        .req_address        (),
        .upd_error_clear    (upd_error_clear),
`ifdef RQC_B0
        .evict_hit_clear    (evict_hit_clear),
`endif
        .upd_error_q        (),
        .evict_hit_q        ()
    );

    rqc_evict_fill #(
        .WAYS (WAYS)
    ) u_evict_fill (
        .clk               (clk),
        .reset             (reset),
        .scan_en           (1'b0),
        .cfg_ctx_base      (cfg_ctx_base),
        .s0_handle         (s0_handle),
        .queue_match       (queue_match),
        .victim_match      (victim_match),
`ifdef RQC_C0
        .set_waiting       (set_waiting),
        .retry_due         (retry_due),
`endif
        .enqueue           (step_take & step_queue & ~replay_valid_q),
        .enqueue_commit    (s0_op[1]),
        .enqueue_tag       (s0_step_tag),
        .enqueue_hit       (s0_hit),
        .enqueue_ready     (queue_ready),
        .enqueue_alloc     (fill_alloc),
        .replay_valid_q    (replay_valid_q),
        .replay_alloc_q    (replay_alloc_q),
        .replay_commit     (replay_commit),
        .replay_handle     (replay_handle),
        .replay_tag        (),
        .replay_hit        (),
        .replay_bank_oh    (replay_bank_oh),
        .replay_set_oh     (replay_set_oh),
        .replay_last       (replay_last),
        .replay_take       (step_take & replay_valid_q),
        .victim_space      (victim_space),
        .victim_index      (victim_index),
        .victim_alloc      (victim_alloc),
        .victim_handle     (victim_handle),
        .victim_load       (victim_load),
        .victim_load_index (victim_load_index),
        .victim_data       (victim_data),
        .fill_space        (fill_space),
        .fill_alloc        (fill_alloc),
        .fill_alloc_handle (step_handle),
        .fill_alloc_way    (step_way),
        .fill_valid_q      (fill_valid_q),
        .fill_set_q        (fill_set_q),
        .fill_way_q        (fill_way_q),
        .fill_bank_oh_q    (fill_bank_oh_q),
        .fill_set_oh_q     (fill_set_oh_q),
        .fill_way_oh_q     (fill_way_oh_q),
        .fill_state_q      (),
        .fill_stack_q      (fill_stack_q),
        .fill_take         (fill_take),
        .mem_req_valid_q   (mem_req_valid_q),
        .mem_req_ready     (mem_req_ready),
        .mem_req_write_q   (mem_req_write_q),
        .mem_req_addr      (),
        .mem_req_data_q    (),
        .mem_rsp_valid     (mem_rsp_valid),
        .mem_rsp_ready_q   (mem_rsp_ready_q),
        .mem_rsp_data      (mem_rsp_data)
    );

    function automatic logic at_most_one(input logic [15:0] bits);
        return (bits & (bits - 16'd1)) == 16'd0;
    endfunction

    function automatic logic [3:0] bank_decode(input logic [10:0] handle);
        return 4'b0001 << handle[1:0];
    endfunction

    function automatic logic [15:0] set_decode(input logic [10:0] handle);
        return 16'h0001 << handle[5:2];
    endfunction

    // Held in reset until the first rising edge
    logic first;
    logic started = 1'b0;

    rqc_first_step u_first_step (.active(first));

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    always_comb begin
        if (first) assume (!clk);
        if (!started) assume (reset);
    end

    // The S0 register holds the decodes of its own handle (check_fill_list.sh, part s0),
    // and the update registers have at most one bit set in each select (check_upd_valid.sh,
    // part top)
    always_comb begin
        if (s0_valid) begin
            assume (s0_bank_oh == bank_decode(s0_handle));
            for (int w = 0; w < WAYS; w++) assume (s0_set_oh[w] == set_decode(s0_handle));
        end
        if (upd_valid) begin
            assume (at_most_one(16'(upd_bank_oh)));
            assume (at_most_one(upd_set_oh));
            assume (at_most_one(16'(upd_way_oh)));
        end
    end

    // Memory answers each read it took with two beats, in order, and holds none across a
    // core reset (interface and register reference, section Memory port)
    logic       read_taken;
    logic       beat_taken;
    logic [4:0] beats_owed_q;

    assign read_taken = !reset && mem_req_valid_q && mem_req_ready && !mem_req_write_q;
    assign beat_taken = !reset && mem_rsp_valid && mem_rsp_ready_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            beats_owed_q <= 5'd0;
        end else begin
            beats_owed_q <= beats_owed_q + (read_taken ? 5'd2 : 5'd0) - 5'(beat_taken);
        end
    end

    always_comb begin
        if (beat_taken) assume (beats_owed_q != 5'd0);
    end

    // Fill list slots in use and read
    logic [3:0]  list_used;
    logic [3:0]  list_issued;
    logic [7:0]  slot_live;
    logic [10:0] retire_handle;
    logic [1:0]  retire_way;
    logic [4:0]  reads_open;

    assign list_used     = u_evict_fill.fill_write_q - u_evict_fill.fill_retire_q;
    assign list_issued   = u_evict_fill.fill_issue_q - u_evict_fill.fill_retire_q;
    assign retire_handle = u_evict_fill.fill_list_handle_q[u_evict_fill.fill_retire_q[2:0]];
    assign retire_way    = u_evict_fill.fill_list_way_q[u_evict_fill.fill_retire_q[2:0]];
    assign reads_open    = 5'(mem_req_valid_q & ~mem_req_write_q) + 5'(fill_valid_q)
                         + ((beats_owed_q + 5'(u_evict_fill.rsp_beat_q)) >> 1);

    always_comb begin
        for (int p = 0; p < 8; p++) begin
            slot_live[p] = {1'b0, 3'(p) - u_evict_fill.fill_retire_q[2:0]} < list_used;
        end
    end

    // One way, chosen freely at the start and kept, so that what is proved of it holds for
    // every way. This keeps the invariants to one way instead of 192 and 8 slots each.
    logic [1:0] tracked_bank;
    logic [3:0] tracked_set;
    logic [1:0] tracked_way;
    logic       tracked_valid;
    logic       tracked_filling;
    logic [7:0] slot_names_tracked;
    logic       fill_names_tracked;

    rqc_free_constant u_tracked (.value({tracked_bank, tracked_set, tracked_way}));

    always_comb begin
        assume (tracked_way < 2'(WAYS));
        tracked_valid   = u_tag.valid_q[tracked_bank][tracked_set][tracked_way];
        tracked_filling = u_tag.filling_q[tracked_bank][tracked_set][tracked_way];
        for (int p = 0; p < 8; p++) begin
            slot_names_tracked[p] = slot_live[p]
                                  && u_evict_fill.fill_list_handle_q[p][5:0] == {tracked_set, tracked_bank}
                                  && u_evict_fill.fill_list_way_q[p] == tracked_way;
        end
        fill_names_tracked = |bank_fill && fill_bank_oh_q[tracked_bank] && fill_set_oh_q[tracked_set]
                           && fill_way_oh_q[tracked_way];
    end

    // Target of each fill
    always_comb begin
        if (started && !reset && |bank_fill) begin
            fill_one_way: assert (fill_set_oh_q != 16'd0 && at_most_one(fill_set_oh_q)
                                  && fill_way_oh_q != '0 && at_most_one(16'(fill_way_oh_q)));
            if (fill_names_tracked) fill_target: assert (tracked_filling);
        end
    end

`ifndef RQC_TARGET_ONLY
    // Invariants. They are not gated by the reset input, which the registers take only at
    // a rising edge.
    always_comb begin
        if (started) begin
            // tracked way: not valid while filling, filling while a slot names it, named once
            assert (!(tracked_valid && tracked_filling));
            assert (!(|slot_names_tracked) || tracked_filling);
            assert ((slot_names_tracked & (slot_names_tracked - 8'd1)) == 8'd0);

            // pointers, reads owed, fill buffer handshake
            assert (list_used <= 4'd8 && list_issued <= list_used);
            assert (4'(reads_open) == list_issued && beats_owed_q <= 5'd16
                    && beats_owed_q[0] == u_evict_fill.rsp_beat_q);
            assert (!(fill_valid_q && u_evict_fill.rsp_beat_q) && mem_rsp_ready_q == !fill_valid_q);

            // way numbers in range
            for (int p = 0; p < 8; p++) begin
                if (slot_live[p]) assert (u_evict_fill.fill_list_way_q[p] < 2'(WAYS));
            end

            // fill buffer holds the retire slot
            if (fill_valid_q || u_evict_fill.rsp_beat_q) begin
                assert (list_issued != 4'd0
                        && u_evict_fill.fill_handle_q == retire_handle
                        && fill_way_q == retire_way
                        && fill_bank_oh_q == bank_decode(retire_handle)
                        && fill_set_oh_q == set_decode(retire_handle)
                        && fill_way_oh_q == WAYS'(1 << retire_way));
            end

            // replay register decodes
            if (replay_valid_q) begin
                assert (replay_bank_oh == bank_decode(replay_handle));
                for (int w = 0; w < WAYS; w++) assert (replay_set_oh[w] == set_decode(replay_handle));
            end
        end
    end
`endif

endmodule
