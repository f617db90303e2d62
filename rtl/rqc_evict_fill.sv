// Eviction, fill and replay
//
// Victims are read into three 512-bit buffers and written to memory in two beats, in the
// order they were taken. Missed proceeds and commits wait in a 32-entry replay queue,
// linked per handle in arrival order. A miss takes its way and a fill at S1 when it can,
// and otherwise its oldest entry goes back through S1 later to retry; the fill's read goes
// out once no victim buffer still holds the handle. When the fill is written, the handle's
// entries become ready and the oldest of each handle is replayed into S1.
module rqc_evict_fill #(
    parameter int WAYS = 4
) (
    input  logic                  clk,
    input  logic                  reset,
    input  logic                  scan_en,
    input  logic [39:6]           cfg_ctx_base,

    // lookup of the S0 handle
    input  logic [10:0]           s0_handle,
    output logic                  queue_match,
    output logic                  victim_match,

    // replay queue
    input  logic                  enqueue,
    input  logic                  enqueue_commit,
    input  logic [4:0]            enqueue_tag,
    input  logic [55:0]           enqueue_hit,
    input  logic                  enqueue_ready,
    input  logic                  enqueue_alloc,
    output logic                  replay_valid_q,
    output logic                  replay_alloc_q,
    output logic                  replay_commit,
    output logic [10:0]           replay_handle,
    output logic [4:0]            replay_tag,
    output logic [55:0]           replay_hit,
    output logic [3:0]            replay_bank_oh,
    output logic [WAYS-1:0][15:0] replay_set_oh,
    output logic                  replay_last,
    input  logic                  replay_take,

    // victim buffers
    output logic                  victim_space,
    output logic [1:0]            victim_index,
    input  logic                  victim_alloc,
    input  logic [10:0]           victim_handle,
    input  logic                  victim_load,
    input  logic [1:0]            victim_load_index,
    input  logic [511:0]          victim_data,

    // fills
    output logic                  fill_space,
    input  logic                  fill_alloc,
    input  logic [10:0]           fill_alloc_handle,
    input  logic [1:0]            fill_alloc_way,
    output logic                  fill_valid_q,
    output logic [3:0]            fill_set_q,
    output logic [1:0]            fill_way_q,
    output logic [3:0]            fill_bank_oh_q,
    output logic [15:0]           fill_set_oh_q,
    output logic [WAYS-1:0]       fill_way_oh_q,
    output logic [255:0]          fill_state_q,
    output logic [250:0]          fill_stack_q,
    input  logic                  fill_take,

    // memory port
    output logic                  mem_req_valid_q,
    input  logic                  mem_req_ready,
    output logic                  mem_req_write_q,
    output logic [39:0]           mem_req_addr,
    output logic [255:0]          mem_req_data_q,
    input  logic                  mem_rsp_valid,
    output logic                  mem_rsp_ready_q,
    input  logic [255:0]          mem_rsp_data
);

    // Handle in the fill buffer, compared by the replay queue
    logic [10:0] fill_handle_q;

    // Replay queue entries
    localparam int ENTRY_BITS = 73;

    logic [31:0][ENTRY_BITS-1:0] entry;
    logic [31:0]                 entry_valid_q;
    logic [31:0]                 entry_ready_q;
    logic [31:0]                 entry_head_q;
    logic [31:0]                 entry_tail_q;
    logic [31:0]                 entry_issued_q;
    logic [31:0]                 entry_alloc_q;
    logic [31:0]                 entry_blocked_q;
    logic [31:0][4:0]            entry_next_q;
    logic [31:0]                 same_handle;
    logic [31:0]                 filled_handle;
    logic [31:0]                 free_oh;
    logic [4:0]                  free_index;
    logic [31:0]                 waiting;
    logic [31:0]                 retry_open;
    logic                        retry_allowed;
    logic [2:0]                  retry_wait_q;
    logic [31:0]                 candidate;
    logic [31:0]                 pick_oh;
    logic [31:0]                 entry_gate;
    logic [31:0]                 entry_clk;

    always_comb begin
        for (int i = 0; i < 32; i++) begin
            same_handle[i]   = entry_valid_q[i] & (entry[i][10:0] == s0_handle);
            filled_handle[i] = entry_valid_q[i] & (entry[i][10:0] == fill_handle_q);
        end
    end

    assign queue_match = |same_handle;
    assign free_oh     = ~entry_valid_q & (entry_valid_q + 1'b1);
    assign pick_oh     = candidate & ~(candidate - 1'b1);

    // A head without a way is retried only while a fill slot and a victim buffer are free.
    // A failed retry blocks its entry until every waiting head has had a turn and holds off
    // all retries for seven cycles, so retries that keep failing take little of S1.
    assign waiting       = entry_valid_q & entry_head_q & ~entry_alloc_q & ~entry_issued_q;
    assign retry_open    = waiting & ~entry_blocked_q;
    assign retry_allowed = fill_space & victim_space & (retry_wait_q == 3'd0);
    assign candidate     = (entry_valid_q & entry_ready_q & entry_head_q & ~entry_issued_q)
                         | ({32{retry_allowed}} & retry_open);

    always_comb begin
        free_index = '0;
        for (int i = 0; i < 32; i++) begin
            free_index = free_index | ({5{free_oh[i]}} & 5'(i));
        end
    end

    for (genvar i = 0; i < 32; i++) begin : g_entry
        assign entry_gate[i] = enqueue & free_oh[i];

        rqc_clock_gate u_gate (
            .clk         (clk),
            .enable      (entry_gate[i]),
            .test_enable (scan_en),
            .gated_clk   (entry_clk[i])
        );

        logic [ENTRY_BITS-1:0] entry_q;

        always_ff @(posedge entry_clk[i]) begin
            entry_q <= {enqueue_commit, enqueue_tag, enqueue_hit, s0_handle};
        end

        assign entry[i] = entry_q;
    end

    // Replay register
    logic [31:0]           replay_oh_q;
    logic                  replay_load;
    logic                  replay_gate;
    logic                  replay_clk;
    logic [ENTRY_BITS-1:0] picked;
    logic [3:0]            picked_bank_oh;
    logic [15:0]           picked_set_oh;
    logic [4:0]            replay_next;
    logic                  replay_done;
    logic                  retry_done;

    assign replay_load = (~replay_valid_q | replay_take) & (|candidate);
    assign replay_done = replay_take & ~replay_alloc_q;
    assign retry_done  = replay_take & replay_alloc_q;
    assign replay_gate = replay_load;

    always_comb begin
        picked      = '0;
        replay_last = 1'b0;
        replay_next = '0;
        for (int i = 0; i < 32; i++) begin
            picked      = picked | ({ENTRY_BITS{pick_oh[i]}} & entry[i]);
            replay_last = replay_last | (replay_oh_q[i] & entry_tail_q[i]);
            replay_next = replay_next | ({5{replay_oh_q[i]}} & entry_next_q[i]);
        end
        for (int b = 0; b < 4; b++) begin
            picked_bank_oh[b] = picked[1:0] == 2'(b);
        end
        for (int s = 0; s < 16; s++) begin
            picked_set_oh[s] = picked[5:2] == 4'(s);
        end
    end

    rqc_clock_gate u_replay_gate (
        .clk         (clk),
        .enable      (replay_gate),
        .test_enable (scan_en),
        .gated_clk   (replay_clk)
    );

    always_ff @(posedge replay_clk) begin
        replay_commit  <= picked[72];
        replay_tag     <= picked[71:67];
        replay_hit     <= picked[66:11];
        replay_handle  <= picked[10:0];
        replay_bank_oh <= picked_bank_oh;
        replay_set_oh  <= {WAYS{picked_set_oh}};
        replay_oh_q    <= pick_oh;
        replay_alloc_q <= |(pick_oh & ~entry_alloc_q);
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            replay_valid_q <= 1'b0;
        end else if (~replay_valid_q | replay_take) begin
            replay_valid_q <= |candidate;
        end
    end

    // Queue links: each handle's entries form a list from its head to its tail
    always_ff @(posedge clk) begin
        for (int i = 0; i < 32; i++) begin
            if (reset) begin
                entry_valid_q[i]   <= 1'b0;
                entry_ready_q[i]   <= 1'b0;
                entry_head_q[i]    <= 1'b0;
                entry_tail_q[i]    <= 1'b0;
                entry_issued_q[i]  <= 1'b0;
                entry_alloc_q[i]   <= 1'b0;
                entry_blocked_q[i] <= 1'b0;
            end else begin
                if (!(|retry_open)) begin
                    entry_blocked_q[i] <= 1'b0;
                end
                if (enqueue && free_oh[i]) begin
                    entry_valid_q[i]   <= 1'b1;
                    entry_ready_q[i]   <= enqueue_ready;
                    entry_head_q[i]    <= ~queue_match;
                    entry_tail_q[i]    <= 1'b1;
                    entry_issued_q[i]  <= 1'b0;
                    entry_alloc_q[i]   <= queue_match | enqueue_alloc;
                    entry_blocked_q[i] <= 1'b0;
                end
                if (enqueue && same_handle[i] && entry_tail_q[i]) begin
                    entry_tail_q[i] <= 1'b0;
                end
                if (fill_take && filled_handle[i]) begin
                    entry_ready_q[i] <= 1'b1;
                end
                if (replay_load && pick_oh[i]) begin
                    entry_issued_q[i] <= 1'b1;
                end
                if (replay_done && replay_oh_q[i]) begin
                    entry_valid_q[i] <= 1'b0;
                end
                if (replay_done && !replay_last && replay_next == 5'(i)) begin
                    entry_head_q[i] <= 1'b1;
                end
                if (retry_done && replay_oh_q[i]) begin
                    entry_issued_q[i]  <= 1'b0;
                    entry_alloc_q[i]   <= fill_alloc;
                    entry_blocked_q[i] <= ~fill_alloc;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            retry_wait_q <= 3'd0;
        end else if (retry_done && !fill_alloc) begin
            retry_wait_q <= 3'd7;
        end else if (retry_wait_q != 3'd0) begin
            retry_wait_q <= retry_wait_q - 3'd1;
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < 32; i++) begin
            if (enqueue && same_handle[i] && entry_tail_q[i]) begin
                entry_next_q[i] <= free_index;
            end
        end
    end

    // Victim buffers, taken and sent in turn
    logic [2:0]             victim_valid_q;
    logic [2:0]             victim_loaded_q;
    logic [2:0][10:0]       victim_handle_q;
    logic [2:0][511:0]      victim_data_held;
    logic [2:0]             victim_gate;
    logic [2:0]             victim_clk;
    logic [2:0]             victim_alloc_q;
    logic [2:0]             victim_send_q;
    logic                   victim_beat_q;
    logic                   last_beat_q;
    logic [10:0]            last_beat_handle_q;
    logic [2:0]             victim_same;
    logic [10:0]            send_handle;
    logic [511:0]           send_data;
    logic                   send_ready;

    always_comb begin
        for (int k = 0; k < 3; k++) begin
            victim_same[k] = victim_valid_q[k] & (victim_handle_q[k] == s0_handle);
        end
    end

    // A victim's buffer is freed when its stack beat enters the request register, but its
    // handle stays in transit until memory takes that beat, so the handle is kept for the match
    assign victim_match = (|victim_same) | (last_beat_q & (last_beat_handle_q == s0_handle));
    assign victim_index = {victim_alloc_q[2], victim_alloc_q[1]};
    assign victim_space = ~(|(victim_valid_q & victim_alloc_q));
    assign send_ready   = |(victim_valid_q & victim_loaded_q & victim_send_q);

    always_comb begin
        send_handle = '0;
        send_data   = '0;
        for (int k = 0; k < 3; k++) begin
            send_handle = send_handle | ({11{victim_send_q[k]}} & victim_handle_q[k]);
            send_data   = send_data | ({512{victim_send_q[k]}} & victim_data_held[k]);
        end
    end

    for (genvar k = 0; k < 3; k++) begin : g_victim
        assign victim_gate[k] = victim_load & (victim_load_index == 2'(k));

        rqc_clock_gate u_gate (
            .clk         (clk),
            .enable      (victim_gate[k]),
            .test_enable (scan_en),
            .gated_clk   (victim_clk[k])
        );

        logic [511:0] data_q;

        always_ff @(posedge victim_clk[k]) begin
            data_q <= victim_data;
        end

        assign victim_data_held[k] = data_q;

        always_ff @(posedge clk) begin
            if (victim_alloc && victim_alloc_q[k]) begin
                victim_handle_q[k] <= victim_handle;
            end
        end
    end

    // Fill list: allocated at S1, read in order, retired when the bank takes the data
    logic [7:0][10:0] fill_list_handle_q;
    logic [7:0][1:0]  fill_list_way_q;
    logic [3:0]       fill_write_q;
    logic [3:0]       fill_issue_q;
    logic [3:0]       fill_retire_q;
    logic [10:0]      issue_handle;
    logic             issue_blocked;
    logic             read_ready;

    assign fill_space    = (fill_write_q - fill_retire_q) != 4'd8;
    assign issue_handle  = fill_list_handle_q[fill_issue_q[2:0]];
    assign read_ready    = (fill_issue_q != fill_write_q) & ~issue_blocked;

    always_comb begin
        issue_blocked = 1'b0;
        for (int k = 0; k < 3; k++) begin
            issue_blocked = issue_blocked | (victim_valid_q[k] & (victim_handle_q[k] == issue_handle));
        end
    end

    always_ff @(posedge clk) begin
        if (fill_alloc) begin
            fill_list_handle_q[fill_write_q[2:0]] <= fill_alloc_handle;
            fill_list_way_q[fill_write_q[2:0]]    <= fill_alloc_way;
        end
    end

    // Memory requests: victim beats first, then fill reads
    logic        req_load;
    logic        send_write;
    logic        send_read;
    logic [10:0] req_handle;
    logic        req_data_clk;
    logic [34:0] req_line_q;

    assign req_load   = ~mem_req_valid_q | mem_req_ready;
    assign send_write = req_load & send_ready;
    assign send_read  = req_load & ~send_ready & read_ready;
    assign req_handle = send_ready ? send_handle : issue_handle;

    rqc_clock_gate u_req_data_gate (
        .clk         (clk),
        .enable      (send_write),
        .test_enable (scan_en),
        .gated_clk   (req_data_clk)
    );

    always_ff @(posedge req_data_clk) begin
        mem_req_data_q     <= victim_beat_q ? send_data[511:256] : send_data[255:0];
        last_beat_handle_q <= send_handle;
    end

    always_ff @(posedge clk) begin
        if (req_load) begin
            mem_req_write_q <= send_ready;
            req_line_q      <= {cfg_ctx_base + {23'd0, req_handle}, send_ready & victim_beat_q};
        end
    end

    assign mem_req_addr = {req_line_q, 5'd0};

    always_ff @(posedge clk) begin
        if (reset) begin
            mem_req_valid_q <= 1'b0;
            victim_valid_q  <= 3'b000;
            victim_loaded_q <= 3'b000;
            victim_alloc_q  <= 3'b001;
            victim_send_q   <= 3'b001;
            victim_beat_q   <= 1'b0;
            last_beat_q     <= 1'b0;
            fill_write_q    <= 4'd0;
            fill_issue_q    <= 4'd0;
        end else begin
            if (req_load) begin
                mem_req_valid_q <= send_ready | read_ready;
            end
            victim_valid_q  <= (victim_valid_q | ({3{victim_alloc}} & victim_alloc_q)) & ~({3{send_write & victim_beat_q}} & victim_send_q);
            if (req_load) begin
                last_beat_q <= send_write & victim_beat_q;
            end
            victim_loaded_q <= (victim_loaded_q & ~({3{victim_alloc}} & victim_alloc_q)) | victim_gate;
            if (victim_alloc) begin
                victim_alloc_q <= {victim_alloc_q[1:0], victim_alloc_q[2]};
            end
            if (send_write) begin
                victim_beat_q <= ~victim_beat_q;
            end
            if (send_write && victim_beat_q) begin
                victim_send_q <= {victim_send_q[1:0], victim_send_q[2]};
            end
            fill_write_q <= fill_write_q + 4'(fill_alloc);
            fill_issue_q <= fill_issue_q + 4'(send_read);
        end
    end

    // Fill buffer: state beat, then stack beat
    logic       rsp_accept;
    logic       rsp_beat_q;
    logic       fill_state_clk;
    logic       fill_stack_clk;
    logic [1:0] retire_way;

    assign rsp_accept = mem_rsp_valid & mem_rsp_ready_q;
    assign retire_way = fill_list_way_q[fill_retire_q[2:0]];
    assign fill_set_q = fill_handle_q[5:2];

    rqc_clock_gate u_fill_state_gate (
        .clk         (clk),
        .enable      (rsp_accept & ~rsp_beat_q),
        .test_enable (scan_en),
        .gated_clk   (fill_state_clk)
    );

    rqc_clock_gate u_fill_stack_gate (
        .clk         (clk),
        .enable      (rsp_accept & rsp_beat_q),
        .test_enable (scan_en),
        .gated_clk   (fill_stack_clk)
    );

    always_ff @(posedge fill_state_clk) begin
        fill_state_q  <= mem_rsp_data;
        fill_handle_q <= fill_list_handle_q[fill_retire_q[2:0]];
        fill_way_q    <= retire_way;
        for (int b = 0; b < 4; b++) begin
            fill_bank_oh_q[b] <= fill_list_handle_q[fill_retire_q[2:0]][1:0] == 2'(b);
        end
        for (int s = 0; s < 16; s++) begin
            fill_set_oh_q[s] <= fill_list_handle_q[fill_retire_q[2:0]][5:2] == 4'(s);
        end
        for (int w = 0; w < WAYS; w++) begin
            fill_way_oh_q[w] <= retire_way == 2'(w);
        end
    end

    always_ff @(posedge fill_stack_clk) begin
        fill_stack_q <= mem_rsp_data[250:0];
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            rsp_beat_q      <= 1'b0;
            fill_valid_q    <= 1'b0;
            fill_retire_q   <= 4'd0;
            mem_rsp_ready_q <= 1'b1;
        end else begin
            rsp_beat_q      <= rsp_beat_q ^ rsp_accept;
            fill_valid_q    <= (fill_valid_q & ~fill_take) | (rsp_accept & rsp_beat_q);
            fill_retire_q   <= fill_retire_q + 4'(fill_take);
            mem_rsp_ready_q <= ~((fill_valid_q & ~fill_take) | (rsp_accept & rsp_beat_q));
        end
    end

    // Credits and buffer checks
    always_ff @(posedge clk) begin
        if (!reset) begin
            assert (!enqueue || !(&entry_valid_q));
            assert (!victim_alloc || victim_space);
        end
    end

endmodule
