// Tag and scoreboard of the context cache
//
// Tags, states, stack pointers and fetch counts of every way sit in flops, so one cycle
// (S1) looks up a step and an update, checks pins, grants each bank and writes the
// scoreboard at its end. The step's set is picked through the one-hot bank and set
// decodes registered in S0, and the next S1 reads what this one wrote, so back-to-back
// steps on one handle see each other without a bypass. Each bank takes one writer per
// cycle (reserved slot, update, fill or step), so the scoreboard has one write port per bank.
module rqc_tag #(
    parameter int WAYS = 4
) (
    input  logic                  clk,
    input  logic                  reset,

    // new step in S0
    input  logic                  s0_valid,
    input  logic [1:0]            s0_op,
    input  logic [10:0]           s0_handle,
    input  logic [3:0]            s0_bank_oh,
    input  logic [WAYS-1:0][15:0] s0_set_oh,
    input  logic                  queue_match,
    input  logic                  victim_match,

    // replayed step
    input  logic                  replay_valid,
    input  logic                  replay_alloc,
    input  logic                  replay_commit,
    input  logic [10:0]           replay_handle,
    input  logic [3:0]            replay_bank_oh,
    input  logic [WAYS-1:0][15:0] replay_set_oh,
    input  logic                  replay_last,

    // room behind S1
    input  logic                  link_space,
    input  logic                  status_space,
    input  logic                  victim_space,
    input  logic                  fill_space,

    // reserved slots from the read pipeline
    input  logic [3:0]            init_slot_oh,
    input  logic [3:0]            init_slot_set,
    input  logic [1:0]            init_slot_way,
    input  logic [3:0]            commit_slot_oh,
    input  logic [3:0]            commit_slot_set,
    input  logic [1:0]            commit_slot_way,
    input  logic [3:0]            commit_next_oh,

    // update at the head of the update buffer
    input  logic                  upd_valid,
    input  logic [10:2]           upd_handle,
    input  logic [1:0]            upd_way,
    input  logic [2:0]            upd_sp,
    input  logic [1:0]            upd_retire,
    input  logic [1:0]            upd_start,
    input  logic [3:0]            upd_bank_oh,
    input  logic [15:0]           upd_set_oh,
    input  logic [WAYS-1:0]       upd_way_oh,
    input  logic [3:0]            upd_waiting_oh,

    // complete fill
    input  logic                  fill_valid,
    input  logic [3:0]            fill_set,
    input  logic [1:0]            fill_way,
    input  logic [2:0]            fill_sp,
    input  logic [3:0]            fill_bank_oh,
    input  logic [15:0]           fill_set_oh,
    input  logic [WAYS-1:0]       fill_way_oh,

    // step outcome
    output logic [10:0]           step_handle,
    output logic [3:0]            step_bank_oh,
    output logic                  step_take,
    output logic                  step_queue,
    output logic                  queue_ready,
    output logic [1:0]            status_code,
    output logic                  status_later,
    output logic                  victim_alloc,
    output logic [10:0]           victim_handle,
    output logic                  fill_alloc,
    output logic [1:0]            step_way,
    output logic                  read_link,
    output logic                  read_done,
    output logic                  read_victim,
    output logic                  read_commit,
    output logic                  init_after_victim,

    // bank grants and requests
    output logic [3:0]            bank_step_init,
    output logic [3:0]            bank_update,
    output logic [3:0]            bank_fill,
    output logic                  upd_take,
    output logic                  fill_take,
    output logic [3:0]            req_state_ce,
    output logic [3:0]            req_stack_ce,
    output logic [3:0]            req_write,
    output logic [3:0][5:0]       req_address,

    // status bits
    input  logic                  upd_error_clear,
    output logic                  upd_error_q,
    output logic                  evict_hit_q
);

    localparam logic [1:0] OP_INIT    = 2'd0;
    localparam logic [1:0] OP_PROCEED = 2'd1;
    localparam logic [1:0] OP_COMMIT  = 2'd2;
    localparam logic [1:0] OP_ABORT   = 2'd3;

    localparam logic [1:0] CODE_OK   = 2'd0;
    localparam logic [1:0] CODE_SENT = 2'd1;
    localparam logic [1:0] CODE_DONE = 2'd2;
    localparam logic [1:0] CODE_BUSY = 2'd3;

    localparam int PLRU_BITS = WAYS - 1;

    // Scoreboard
    logic [4:0]           tag_q     [4][16][WAYS];
    logic                 valid_q   [4][16][WAYS];
    logic                 filling_q [4][16][WAYS];
    logic [2:0]           sp_q      [4][16][WAYS];
    logic                 abort_q   [4][16][WAYS];
    logic [1:0]           count_q   [4][16][WAYS];
    logic                 hold_q    [4][16][WAYS];
    logic                 commit_q  [4][16][WAYS];
    logic [PLRU_BITS-1:0] plru_q    [4][16];

    // B0 hook: a step that lost its bank goes first, D tied low in A0
    logic [3:0] step_priority_q;

    always_ff @(posedge clk) begin
        step_priority_q <= 4'b0000;
    end

    // B0 hook: source of the EVICT_HIT sticky flag, D tied low in A0
    always_ff @(posedge clk) begin
        evict_hit_q <= 1'b0;
    end

    // S1 step source, replays first
    logic                  s1_valid;
    logic [1:0]            s1_op;
    logic [10:0]           s1_handle;
    logic [3:0]            s1_bank_oh;
    logic [WAYS-1:0][15:0] s1_set_oh;
    logic                  s0_queued;
    logic                  s0_evicting;

    assign s1_valid     = replay_valid | s0_valid;
    assign s1_op        = replay_valid ? (replay_commit ? OP_COMMIT : OP_PROCEED) : s0_op;
    assign s1_handle    = replay_valid ? replay_handle : s0_handle;
    assign s1_bank_oh   = replay_valid ? replay_bank_oh : s0_bank_oh;
    assign s1_set_oh    = replay_valid ? replay_set_oh : s0_set_oh;
    assign s0_queued    = queue_match & ~replay_valid;
    assign s0_evicting  = victim_match & ~replay_valid;
    assign step_handle  = s1_handle;
    assign step_bank_oh = s1_bank_oh;

    // Bank arbitration from registered requests only. A step also waits for an update that
    // sits behind the head of the update buffer, so no step passes an update that arrived
    // with it or before it.
    logic [3:0] reserved;
    logic [3:0] step_present;
    logic [3:0] upd_present;
    logic [3:0] fill_present;
    logic [3:0] step_first;
    logic [3:0] bank_step;

    assign reserved     = init_slot_oh | commit_slot_oh;
    assign step_present = {4{s1_valid}} & s1_bank_oh;
    assign upd_present  = {4{upd_valid}} & upd_bank_oh;
    assign fill_present = {4{fill_valid}} & fill_bank_oh;
    assign step_first   = step_priority_q & step_present;
    assign bank_step    = ~reserved & step_present & (step_priority_q | ~(upd_present | upd_waiting_oh | fill_present));
    assign bank_update  = ~reserved & upd_present & ~step_first;
    assign bank_fill    = ~reserved & fill_present & ~upd_present & ~step_first;
    assign upd_take     = |bank_update;
    assign fill_take    = |bank_fill;

    // Set read for the step
    logic [WAYS-1:0]      way_valid;
    logic [WAYS-1:0]      way_filling;
    logic [WAYS-1:0][4:0] way_tag;
    logic [WAYS-1:0][2:0] way_sp;
    logic [WAYS-1:0][1:0] way_count;
    logic [WAYS-1:0]      way_hold;
    logic [WAYS-1:0]      way_commit;
    logic [PLRU_BITS-1:0] set_plru;

    always_comb begin
        way_valid   = '0;
        way_filling = '0;
        way_tag     = '0;
        way_sp      = '0;
        way_count   = '0;
        way_hold    = '0;
        way_commit  = '0;
        set_plru    = '0;
        for (int b = 0; b < 4; b++) begin
            for (int s = 0; s < 16; s++) begin
                for (int w = 0; w < WAYS; w++) begin
                    way_valid[w]   = way_valid[w] | (s1_bank_oh[b] & s1_set_oh[w][s] & valid_q[b][s][w]);
                    way_filling[w] = way_filling[w] | (s1_bank_oh[b] & s1_set_oh[w][s] & filling_q[b][s][w]);
                    way_tag[w]     = way_tag[w] | ({5{s1_bank_oh[b] & s1_set_oh[w][s]}} & tag_q[b][s][w]);
                    way_sp[w]      = way_sp[w] | ({3{s1_bank_oh[b] & s1_set_oh[w][s]}} & sp_q[b][s][w]);
                    way_count[w]   = way_count[w] | ({2{s1_bank_oh[b] & s1_set_oh[w][s]}} & count_q[b][s][w]);
                    way_hold[w]    = way_hold[w] | (s1_bank_oh[b] & s1_set_oh[w][s] & hold_q[b][s][w]);
                    way_commit[w]  = way_commit[w] | (s1_bank_oh[b] & s1_set_oh[w][s] & commit_q[b][s][w]);
                end
                set_plru = set_plru | ({PLRU_BITS{s1_bank_oh[b] & s1_set_oh[0][s]}} & plru_q[b][s]);
            end
        end
    end

    // Tag compare
    logic [WAYS-1:0] hit;
    logic            resident;
    logic [2:0]      hit_sp;
    logic [1:0]      hit_count;
    logic            hit_commit;
    logic            pinned;

    always_comb begin
        hit_sp     = '0;
        hit_count  = '0;
        hit_commit = 1'b0;
        for (int w = 0; w < WAYS; w++) begin
            hit[w]     = way_valid[w] & (way_tag[w] == s1_handle[10:6]);
            hit_sp     = hit_sp | ({3{hit[w]}} & way_sp[w]);
            hit_count  = hit_count | ({2{hit[w]}} & way_count[w]);
            hit_commit = hit_commit | (hit[w] & way_commit[w]);
        end
    end

    assign resident = |hit;
    assign pinned   = |hit_count;

    // Way to allocate: an invalid way, else the pseudo-LRU way if it may go, else the first that may
    logic [WAYS-1:0] free_way;
    logic [WAYS-1:0] eligible;
    logic [WAYS-1:0] first_free;
    logic [WAYS-1:0] first_eligible;
    logic [WAYS-1:0] plru_pick;
    logic [WAYS-1:0] victim_oh;
    logic [WAYS-1:0] alloc_oh;
    logic            need_evict;
    logic            can_alloc;

    always_comb begin
        for (int w = 0; w < WAYS; w++) begin
            free_way[w] = ~way_valid[w] & ~way_filling[w];
            eligible[w] = way_valid[w] & ~(|way_count[w]) & ~way_hold[w] & ~way_commit[w];
        end
    end

    assign first_free     = free_way & ~(free_way - 1'b1);
    assign first_eligible = eligible & ~(eligible - 1'b1);

    if (WAYS == 4) begin : g_plru4
        assign plru_pick = set_plru[0] ? (set_plru[2] ? 4'b1000 : 4'b0100) : (set_plru[1] ? 4'b0010 : 4'b0001);
    end else begin : g_plru3
        assign plru_pick = set_plru[0] ? (set_plru[1] ? 3'b100 : 3'b010) : 3'b001;
    end

    assign victim_oh  = |(plru_pick & eligible) ? plru_pick : first_eligible;
    assign need_evict = ~(|free_way);
    assign can_alloc  = |(free_way | eligible);
    assign alloc_oh   = need_evict ? victim_oh : first_free;

    // Step decision
    logic stall;
    logic queue;
    logic write_init;
    logic alloc_fill;
    logic evict;
    logic set_abort;
    logic abort_free;

    always_comb begin
        stall       = 1'b0;
        queue       = 1'b0;
        status_code = CODE_OK;
        write_init  = 1'b0;
        alloc_fill  = 1'b0;
        evict       = 1'b0;
        read_link   = 1'b0;
        read_done   = 1'b0;
        read_commit = 1'b0;
        set_abort   = 1'b0;
        abort_free  = 1'b0;
        case (s1_op)
            OP_INIT: begin
                if (s0_queued || s0_evicting) begin
                    status_code = CODE_BUSY;
                end else if (resident) begin
                    if (pinned) begin
                        status_code = CODE_BUSY;
                    end else if (hit_commit) begin
                        stall = 1'b1;
                    end else begin
                        write_init = 1'b1;
                    end
                end else if (!can_alloc) begin
                    status_code = CODE_BUSY;
                end else if (need_evict && (!victim_space || |(commit_next_oh & s1_bank_oh))) begin
                    stall = 1'b1;
                end else begin
                    write_init = 1'b1;
                    evict      = need_evict;
                end
            end
            OP_ABORT: begin
                if (s0_queued || s0_evicting) begin
                    status_code = CODE_BUSY;
                end else if (resident) begin
                    if (hit_commit) begin
                        stall = 1'b1;
                    end else if (pinned) begin
                        set_abort = 1'b1;
                    end else begin
                        abort_free = 1'b1;
                    end
                end
            end
            default: begin
                // A miss that finds no way, fill slot or victim buffer is queued without a way
                // instead of holding S1, because steps to other handles must not wait behind
                // it. Its oldest entry comes back later as a replay with replay_alloc set.
                if (s0_queued) begin
                    queue = 1'b1;
                end else if (!resident) begin
                    queue = 1'b1;
                    if (can_alloc && fill_space && (victim_space || !need_evict)) begin
                        alloc_fill = 1'b1;
                        evict      = need_evict;
                    end
                end else if (hit_commit) begin
                    stall = 1'b1;
                end else if (pinned) begin
                    status_code = CODE_BUSY;
                end else if (s1_op == OP_COMMIT) begin
                    read_commit = 1'b1;
                end else if (hit_sp == 3'd0) begin
                    status_code = CODE_DONE;
                    read_done   = 1'b1;
                end else if (!link_space) begin
                    stall = 1'b1;
                end else begin
                    status_code = CODE_SENT;
                    read_link   = 1'b1;
                end
            end
        endcase
    end

    // Grant
    logic [WAYS-1:0] step_way_oh;
    logic            step_state_access;
    logic            step_stack_access;

    assign step_take         = |bank_step & status_space & ~stall;
    assign step_queue        = queue;
    assign queue_ready       = resident;
    assign status_later      = read_done;
    assign victim_alloc      = step_take & evict;
    assign fill_alloc        = step_take & alloc_fill;
    assign read_victim       = evict;
    assign init_after_victim = evict & write_init;
    assign step_way_oh       = resident ? hit : alloc_oh;
    assign step_state_access = write_init | evict | read_link;
    assign step_stack_access = step_state_access | read_done | read_commit;
    assign bank_step_init    = bank_step & {4{~replay_valid & (s0_op == OP_INIT)}};

    always_comb begin
        step_way      = '0;
        victim_handle = {5'd0, s1_handle[5:0]};
        for (int w = 0; w < WAYS; w++) begin
            step_way                = step_way | ({2{step_way_oh[w]}} & 2'(w));
            victim_handle[10:6]     = victim_handle[10:6] | ({5{alloc_oh[w]}} & way_tag[w]);
        end
    end

    // Update check
    logic       upd_entry_valid;
    logic [4:0] upd_entry_tag;
    logic [1:0] upd_entry_count;
    logic       upd_entry_abort;
    logic [1:0] upd_left;
    logic [2:0] upd_sum;
    logic       upd_ok;
    logic       upd_free;

    always_comb begin
        upd_entry_valid = 1'b0;
        upd_entry_tag   = '0;
        upd_entry_count = '0;
        upd_entry_abort = 1'b0;
        for (int b = 0; b < 4; b++) begin
            for (int s = 0; s < 16; s++) begin
                for (int w = 0; w < WAYS; w++) begin
                    upd_entry_valid = upd_entry_valid | (upd_bank_oh[b] & upd_set_oh[s] & upd_way_oh[w] & valid_q[b][s][w]);
                    upd_entry_tag   = upd_entry_tag | ({5{upd_bank_oh[b] & upd_set_oh[s] & upd_way_oh[w]}} & tag_q[b][s][w]);
                    upd_entry_count = upd_entry_count | ({2{upd_bank_oh[b] & upd_set_oh[s] & upd_way_oh[w]}} & count_q[b][s][w]);
                    upd_entry_abort = upd_entry_abort | (upd_bank_oh[b] & upd_set_oh[s] & upd_way_oh[w] & abort_q[b][s][w]);
                end
            end
        end
    end

    assign upd_left = upd_entry_count - upd_retire;
    assign upd_sum  = {1'b0, upd_left} + {1'b0, upd_start};
    assign upd_ok   = upd_entry_valid
                    & (upd_entry_tag == upd_handle[10:6])
                    & (upd_entry_count != 2'd0)
                    & (upd_retire <= upd_entry_count)
                    & (upd_sum <= 3'd3)
                    & (upd_sp <= 3'd6);
    assign upd_free = (upd_sum == 3'd0) & upd_entry_abort;

    always_ff @(posedge clk) begin
        if (reset) begin
            upd_error_q <= 1'b0;
        end else if (upd_take && !upd_ok) begin
            upd_error_q <= 1'b1;
        end else if (upd_error_clear) begin
            upd_error_q <= 1'b0;
        end
    end

    // Bank requests
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            req_state_ce[b] = 1'b0;
            req_stack_ce[b] = 1'b0;
            req_write[b]    = 1'b0;
            req_address[b]  = {s1_handle[5:2], step_way};
            if (commit_slot_oh[b]) begin
                req_stack_ce[b] = 1'b1;
                req_write[b]    = 1'b1;
                req_address[b]  = {commit_slot_set, commit_slot_way};
            end else if (init_slot_oh[b]) begin
                req_state_ce[b] = 1'b1;
                req_stack_ce[b] = 1'b1;
                req_write[b]    = 1'b1;
                req_address[b]  = {init_slot_set, init_slot_way};
            end else if (bank_update[b]) begin
                req_stack_ce[b] = upd_ok;
                req_write[b]    = 1'b1;
                req_address[b]  = {upd_handle[5:2], upd_way};
            end else if (bank_fill[b]) begin
                req_state_ce[b] = 1'b1;
                req_stack_ce[b] = 1'b1;
                req_write[b]    = 1'b1;
                req_address[b]  = {fill_set, fill_way};
            end else if (bank_step[b]) begin
                req_state_ce[b] = step_take & step_state_access;
                req_stack_ce[b] = step_take & step_stack_access;
                req_write[b]    = write_init & ~evict;
            end
        end
    end

    // Scoreboard write port of each bank
    logic [15:0]     commit_set_oh;
    logic [WAYS-1:0] commit_way_oh;

    always_comb begin
        for (int s = 0; s < 16; s++) begin
            commit_set_oh[s] = commit_slot_set == 4'(s);
        end
        for (int w = 0; w < WAYS; w++) begin
            commit_way_oh[w] = commit_slot_way == 2'(w);
        end
    end

    logic [3:0][WAYS-1:0][15:0] wr_set;
    logic [3:0][WAYS-1:0]       wr_way;
    logic [3:0]                 en_tag;
    logic [3:0]                 en_state;
    logic [3:0]                 en_sp;
    logic [3:0]                 en_abort;
    logic [3:0]                 en_count;
    logic [3:0]                 en_hold;
    logic [3:0]                 en_commit;
    logic [3:0]                 val_valid;
    logic [3:0]                 val_filling;
    logic [3:0][2:0]            val_sp;
    logic [3:0]                 val_abort;
    logic [3:0][1:0]            val_count;
    logic [3:0]                 val_hold;
    logic [3:0]                 val_commit;
    logic                       step_full;

    assign step_full = write_init | alloc_fill;

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            wr_set[b]      = s1_set_oh;
            wr_way[b]      = step_way_oh;
            en_tag[b]      = 1'b0;
            en_state[b]    = 1'b0;
            en_sp[b]       = 1'b0;
            en_abort[b]    = 1'b0;
            en_count[b]    = 1'b0;
            en_hold[b]     = 1'b0;
            en_commit[b]   = 1'b0;
            val_valid[b]   = write_init;
            val_filling[b] = alloc_fill;
            val_sp[b]      = 3'd1;
            val_abort[b]   = set_abort;
            val_count[b]   = {1'b0, read_link};
            val_hold[b]    = 1'b0;
            val_commit[b]  = read_commit;
            if (commit_slot_oh[b]) begin
                wr_set[b]     = {WAYS{commit_set_oh}};
                wr_way[b]     = commit_way_oh;
                en_commit[b]  = 1'b1;
                val_commit[b] = 1'b0;
            end else if (bank_update[b]) begin
                wr_set[b]      = {WAYS{upd_set_oh}};
                wr_way[b]      = upd_way_oh;
                en_state[b]    = upd_ok & upd_free;
                en_sp[b]       = upd_ok;
                en_count[b]    = upd_ok;
                val_valid[b]   = 1'b0;
                val_filling[b] = 1'b0;
                val_sp[b]      = upd_sp;
                val_count[b]   = upd_sum[1:0];
            end else if (bank_fill[b]) begin
                wr_set[b]      = {WAYS{fill_set_oh}};
                wr_way[b]      = fill_way_oh;
                en_state[b]    = 1'b1;
                en_sp[b]       = 1'b1;
                en_abort[b]    = 1'b1;
                en_count[b]    = 1'b1;
                en_hold[b]     = 1'b1;
                val_valid[b]   = 1'b1;
                val_filling[b] = 1'b0;
                val_sp[b]      = fill_sp;
                val_abort[b]   = 1'b0;
                val_count[b]   = 2'd0;
                val_hold[b]    = 1'b1;
            end else if (bank_step[b] && step_take) begin
                en_tag[b]    = step_full;
                en_state[b]  = step_full | abort_free;
                en_sp[b]     = step_full;
                en_abort[b]  = step_full | set_abort;
                en_count[b]  = step_full | read_link;
                en_hold[b]   = step_full | (replay_valid & ~replay_alloc & replay_last);
                en_commit[b] = step_full | read_commit;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int b = 0; b < 4; b++) begin
            for (int s = 0; s < 16; s++) begin
                for (int w = 0; w < WAYS; w++) begin
                    if (reset) begin
                        valid_q[b][s][w]   <= 1'b0;
                        filling_q[b][s][w] <= 1'b0;
                        abort_q[b][s][w]   <= 1'b0;
                        count_q[b][s][w]   <= 2'd0;
                        hold_q[b][s][w]    <= 1'b0;
                        commit_q[b][s][w]  <= 1'b0;
                    end else if (wr_set[b][w][s] && wr_way[b][w]) begin
                        if (en_state[b]) begin
                            valid_q[b][s][w]   <= val_valid[b];
                            filling_q[b][s][w] <= val_filling[b];
                        end
                        if (en_abort[b]) begin
                            abort_q[b][s][w] <= val_abort[b];
                        end
                        if (en_count[b]) begin
                            count_q[b][s][w] <= val_count[b];
                        end
                        if (en_hold[b]) begin
                            hold_q[b][s][w] <= val_hold[b];
                        end
                        if (en_commit[b]) begin
                            commit_q[b][s][w] <= val_commit[b];
                        end
                    end
                end
            end
        end
    end

    // Tags and stack pointers carry no reset, since a way is read only while valid or filling
    always_ff @(posedge clk) begin
        for (int b = 0; b < 4; b++) begin
            for (int s = 0; s < 16; s++) begin
                for (int w = 0; w < WAYS; w++) begin
                    if (wr_set[b][w][s] && wr_way[b][w] && en_tag[b]) begin
                        tag_q[b][s][w] <= s1_handle[10:6];
                    end
                    if (wr_set[b][w][s] && wr_way[b][w] && en_sp[b]) begin
                        sp_q[b][s][w] <= val_sp[b];
                    end
                end
            end
        end
    end

    // A retried head never hits, because only its own fill brings its handle in
    always_ff @(posedge clk) begin
        if (!reset) begin
            assert (!(replay_valid && replay_alloc && resident));
        end
    end

    // Pseudo-LRU, moved away from each way a step touches
    logic                 touch;
    logic [PLRU_BITS-1:0] plru_mask;
    logic [PLRU_BITS-1:0] plru_value;

    assign touch = step_take & (resident | write_init | alloc_fill);

    if (WAYS == 4) begin : g_touch4
        assign plru_mask  = {step_way_oh[2] | step_way_oh[3], step_way_oh[0] | step_way_oh[1], 1'b1};
        assign plru_value = {step_way_oh[2], step_way_oh[0], step_way_oh[0] | step_way_oh[1]};
    end else begin : g_touch3
        assign plru_mask  = {step_way_oh[1] | step_way_oh[2], 1'b1};
        assign plru_value = {step_way_oh[1], step_way_oh[0]};
    end

    always_ff @(posedge clk) begin
        for (int b = 0; b < 4; b++) begin
            for (int s = 0; s < 16; s++) begin
                if (reset) begin
                    plru_q[b][s] <= '0;
                end else if (touch && s1_bank_oh[b] && s1_set_oh[0][s]) begin
                    plru_q[b][s] <= (plru_q[b][s] & ~plru_mask) | (plru_value & plru_mask);
                end
            end
        end
    end

endmodule
