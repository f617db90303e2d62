// Ray-query context cache
//
// Steps enter at S0, are looked up and granted a bank in S1, reach the macros in S2, and
// their rows are registered in S3 and steered in S4 into the link buffer, a victim buffer,
// a done status or the commit merge. Updates pass a two-entry skid buffer into the same
// S1 grant. The link buffer holds as many contexts as S1 may have granted, so a proceed
// is granted only against a free slot and nothing in flight is ever dropped.
module rqc #(
    parameter int WAYS = 3
) (
    // clock, reset and scan
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [15:0]  scan_out,

    // steps and status
    input  logic         sh_step_valid,
    output logic         sh_step_ready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0]  sh_step_cmd,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [255:0] sh_step_payload,
    output logic         sh_status_valid,
    input  logic         sh_status_ready,
    output logic [63:0]  sh_status_data,

    // intersection-unit link
    output logic         ix_ctx_valid,
    input  logic         ix_ctx_ready,
    output logic [511:0] ix_ctx_data,
    output logic [15:0]  ix_ctx_tag,
    input  logic         ix_upd_valid,
    output logic         ix_upd_ready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [383:0] ix_upd_data,
    /* verilator lint_on UNUSEDSIGNAL */

    // memory
    output logic         mem_req_valid,
    input  logic         mem_req_ready,
    output logic         mem_req_write,
    output logic [39:0]  mem_req_addr,
    output logic [255:0] mem_req_data,
    input  logic         mem_rsp_valid,
    output logic         mem_rsp_ready,
    input  logic [255:0] mem_rsp_data,

    // APB
    input  logic         apb_clk,
    input  logic         apb_rst_n,
    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [11:0]  apb_paddr,
    input  logic [31:0]  apb_pwdata,
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr
);

    localparam int LINK_DEPTH = 5;

    // Scan chains are stitched in the layout
    assign scan_out = 16'd0;

    // Core reset
    logic rst_n_sync;
    logic core_reset;

    rqc_sync #(
        .WIDTH (1)
    ) u_reset_sync (
        .clk (clk),
        .d   (rst_n),
        .q   (rst_n_sync)
    );

    assign core_reset = ~rst_n_sync;

    // Register block
    logic [39:6] cfg_ctx_base;
    logic        cfg_valid;
    logic [7:0]  core_status;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [7:0]  core_status_clear;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        upd_error_q;
    logic        evict_hit_q;

    assign core_status = {6'd0, evict_hit_q, upd_error_q};

    rqc_apb_regs u_apb_regs (
        .apb_clk           (apb_clk),
        .apb_rst_n         (apb_rst_n),
        .apb_psel          (apb_psel),
        .apb_penable       (apb_penable),
        .apb_pwrite        (apb_pwrite),
        .apb_paddr         (apb_paddr),
        .apb_pwdata        (apb_pwdata),
        .apb_prdata        (apb_prdata),
        .apb_pready        (apb_pready),
        .apb_pslverr       (apb_pslverr),
        .clk               (clk),
        .rst_n             (rst_n),
        .core_reset        (core_reset),
        .scan_en           (scan_en),
        .cfg_ctx_base      (cfg_ctx_base),
        .cfg_valid         (cfg_valid),
        .core_status       (core_status),
        .core_status_clear (core_status_clear)
    );

    // Step front end
    logic                  step_ready_q;
    logic                  s0_valid;
    logic [1:0]            s0_op;
    logic [10:0]           s0_handle;
    logic [4:0]            s0_step_tag;
    logic [31:0]           s0_root;
    logic [255:0]          s0_payload;
    logic [3:0]            s0_bank_oh;
    logic [WAYS-1:0][15:0] s0_set_oh;
    logic                  status_space_q;
    logic [2:0]            status_slot;
    logic                  status_valid_q;
    logic [63:0]           status_data_q;

    // S1 outcome
    logic [10:0]           step_handle;
    logic [3:0]            step_bank_oh;
    logic                  step_take;
    logic                  step_queue;
    logic                  queue_ready;
    logic [1:0]            status_code;
    logic                  status_later;
    logic                  victim_alloc;
    logic [10:0]           victim_handle;
    logic                  fill_alloc;
    logic [1:0]            step_way;
    logic                  read_link;
    logic                  read_done;
    logic                  read_victim;
    logic                  read_commit;
    logic                  init_after_victim;
    logic [3:0]            bank_step_init;
    logic [3:0]            bank_update;
    logic [3:0]            bank_fill;
    logic                  upd_take;
    logic                  fill_take;
    logic [3:0]            req_state_ce;
    logic [3:0]            req_stack_ce;
    logic [3:0]            req_write;
    logic [3:0][5:0]       req_address;
    logic                  s0_take;
    logic                  replay_take;
    logic                  step_resolved;
    logic                  status_alloc;
    logic [4:0]            status_tag;
    logic [55:0]           step_hit;

    // Eviction, fill and replay
    logic                  queue_match;
    logic                  victim_match;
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
    logic                  req_valid_q;
    logic                  req_write_q;
    logic [255:0]          req_data_q;
    logic                  rsp_ready_q;

    // Crossbar
    logic [3:0]            init_slot_oh;
    logic [3:0]            init_slot_set;
    logic [1:0]            init_slot_way;
    logic [3:0]            commit_slot_oh;
    logic [3:0]            commit_slot_set;
    logic [1:0]            commit_slot_way;
    logic [3:0]            commit_next_oh;
    logic [3:0]            state_load;
    logic [3:0][255:0]     state_wdata;
    logic [3:0]            stack_load;
    logic [3:0][255:0]     stack_wdata;
    logic [3:0][255:0]     state_rdata;
    logic [3:0][255:0]     stack_rdata;
    logic [511:0]          read_data;
    logic                  link_push;
    logic [10:0]           link_handle;
    logic [1:0]            link_way;
    logic                  victim_load;
    logic [1:0]            victim_load_index;
    logic                  done_valid;
    logic [2:0]            done_slot;
    logic [55:0]           done_hit;

    // Update buffer head
    logic                  upd_main_valid_q;
    logic [247:0]          upd_row_q;
    logic [10:2]           upd_handle_q;
    logic [1:0]            upd_way_q;
    logic [2:0]            upd_sp_q;
    logic [1:0]            upd_retire_q;
    logic [1:0]            upd_start_q;
    logic [3:0]            upd_bank_oh_q;
    logic [15:0]           upd_set_oh_q;
    logic [WAYS-1:0]       upd_way_oh_q;
    logic                  upd_skid_valid_q;
    logic [3:0]            upd_skid_bank_oh_q;

    // Link buffer credit
    logic                  link_space_q;

    assign s0_take       = step_take & ~replay_valid_q;
    assign replay_take   = step_take & replay_valid_q;
    assign step_resolved = step_take & ~step_queue;
    assign status_alloc  = step_take & ~step_queue;
    assign status_tag    = replay_valid_q ? replay_tag : s0_step_tag;
    assign step_hit      = replay_valid_q ? replay_hit : s0_payload[55:0];

    rqc_step_fe #(
        .WAYS (WAYS)
    ) u_step_fe (
        .clk             (clk),
        .reset           (core_reset),
        .scan_en         (scan_en),
        .cfg_valid       (cfg_valid),
        .sh_step_valid   (sh_step_valid),
        .step_ready_q    (step_ready_q),
        .step_cmd        ({sh_step_cmd[63:32], sh_step_cmd[17:0]}),
        .sh_step_payload (sh_step_payload),
        .s0_valid        (s0_valid),
        .s0_op           (s0_op),
        .s0_handle       (s0_handle),
        .s0_step_tag     (s0_step_tag),
        .s0_root         (s0_root),
        .s0_payload      (s0_payload),
        .s0_bank_oh      (s0_bank_oh),
        .s0_set_oh       (s0_set_oh),
        .s0_take         (s0_take),
        .step_resolved   (step_resolved),
        .status_alloc    (status_alloc),
        .status_code     (status_code),
        .status_tag      (status_tag),
        .status_later    (status_later),
        .status_slot     (status_slot),
        .status_space_q  (status_space_q),
        .done_valid      (done_valid),
        .done_slot       (done_slot),
        .done_hit        (done_hit),
        .status_valid_q  (status_valid_q),
        .sh_status_ready (sh_status_ready),
        .status_data_q   (status_data_q)
    );

    rqc_tag #(
        .WAYS (WAYS)
    ) u_tag (
        .clk                (clk),
        .reset              (core_reset),
        .s0_valid           (s0_valid),
        .s0_op              (s0_op),
        .s0_handle          (s0_handle),
        .s0_bank_oh         (s0_bank_oh),
        .s0_set_oh          (s0_set_oh),
        .queue_match        (queue_match),
        .victim_match       (victim_match),
        .replay_valid       (replay_valid_q),
        .replay_alloc       (replay_alloc_q),
        .replay_commit      (replay_commit),
        .replay_handle      (replay_handle),
        .replay_bank_oh     (replay_bank_oh),
        .replay_set_oh      (replay_set_oh),
        .replay_last        (replay_last),
        .link_space         (link_space_q),
        .status_space       (status_space_q),
        .victim_space       (victim_space),
        .fill_space         (fill_space),
        .init_slot_oh       (init_slot_oh),
        .init_slot_set      (init_slot_set),
        .init_slot_way      (init_slot_way),
        .commit_slot_oh     (commit_slot_oh),
        .commit_slot_set    (commit_slot_set),
        .commit_slot_way    (commit_slot_way),
        .commit_next_oh     (commit_next_oh),
        .upd_valid          (upd_main_valid_q),
        .upd_handle         (upd_handle_q),
        .upd_way            (upd_way_q),
        .upd_sp             (upd_sp_q),
        .upd_retire         (upd_retire_q),
        .upd_start          (upd_start_q),
        .upd_bank_oh        (upd_bank_oh_q),
        .upd_set_oh         (upd_set_oh_q),
        .upd_way_oh         (upd_way_oh_q),
        .upd_waiting_oh     ({4{upd_skid_valid_q}} & upd_skid_bank_oh_q),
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
        .status_code        (status_code),
        .status_later       (status_later),
        .victim_alloc       (victim_alloc),
        .victim_handle      (victim_handle),
        .fill_alloc         (fill_alloc),
        .step_way           (step_way),
        .read_link          (read_link),
        .read_done          (read_done),
        .read_victim        (read_victim),
        .read_commit        (read_commit),
        .init_after_victim  (init_after_victim),
        .bank_step_init     (bank_step_init),
        .bank_update        (bank_update),
        .bank_fill          (bank_fill),
        .upd_take           (upd_take),
        .fill_take          (fill_take),
        .req_state_ce       (req_state_ce),
        .req_stack_ce       (req_stack_ce),
        .req_write          (req_write),
        .req_address        (req_address),
        .upd_error_clear    (core_status_clear[0]),
        .upd_error_q        (upd_error_q),
        .evict_hit_q        (evict_hit_q)
    );

    rqc_evict_fill #(
        .WAYS (WAYS)
    ) u_evict_fill (
        .clk               (clk),
        .reset             (core_reset),
        .scan_en           (scan_en),
        .cfg_ctx_base      (cfg_ctx_base),
        .s0_handle         (s0_handle),
        .queue_match       (queue_match),
        .victim_match      (victim_match),
        .enqueue           (step_take & step_queue & ~replay_valid_q),
        .enqueue_commit    (s0_op[1]),
        .enqueue_tag       (s0_step_tag),
        .enqueue_hit       (s0_payload[55:0]),
        .enqueue_ready     (queue_ready),
        .enqueue_alloc     (fill_alloc),
        .replay_valid_q    (replay_valid_q),
        .replay_alloc_q    (replay_alloc_q),
        .replay_commit     (replay_commit),
        .replay_handle     (replay_handle),
        .replay_tag        (replay_tag),
        .replay_hit        (replay_hit),
        .replay_bank_oh    (replay_bank_oh),
        .replay_set_oh     (replay_set_oh),
        .replay_last       (replay_last),
        .replay_take       (replay_take),
        .victim_space      (victim_space),
        .victim_index      (victim_index),
        .victim_alloc      (victim_alloc),
        .victim_handle     (victim_handle),
        .victim_load       (victim_load),
        .victim_load_index (victim_load_index),
        .victim_data       (read_data),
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
        .fill_state_q      (fill_state_q),
        .fill_stack_q      (fill_stack_q),
        .fill_take         (fill_take),
        .mem_req_valid_q   (req_valid_q),
        .mem_req_ready     (mem_req_ready),
        .mem_req_write_q   (req_write_q),
        .mem_req_addr      (mem_req_addr),
        .mem_req_data_q    (req_data_q),
        .mem_rsp_valid     (mem_rsp_valid),
        .mem_rsp_ready_q   (rsp_ready_q),
        .mem_rsp_data      (mem_rsp_data)
    );

    rqc_xbar u_xbar (
        .clk                (clk),
        .reset              (core_reset),
        .read_valid         (step_take & (read_link | read_done | read_victim | read_commit)),
        .read_link          (read_link),
        .read_done          (read_done),
        .read_victim        (read_victim),
        .read_commit        (read_commit),
        .init_after_victim  (init_after_victim),
        .read_bank_oh       (step_bank_oh),
        .read_handle        (step_handle),
        .read_way           (step_way),
        .read_slot          (status_slot),
        .read_victim_index  (victim_index),
        .read_hit           (step_hit),
        .init_slot_oh       (init_slot_oh),
        .init_slot_set      (init_slot_set),
        .init_slot_way      (init_slot_way),
        .commit_slot_oh     (commit_slot_oh),
        .commit_slot_set    (commit_slot_set),
        .commit_slot_way    (commit_slot_way),
        .commit_next_oh     (commit_next_oh),
        .bank_step_init     (bank_step_init),
        .bank_update        (bank_update),
        .bank_fill          (bank_fill),
        .init_state         (s0_payload),
        .init_root          (s0_root),
        .upd_row            (upd_row_q),
        .upd_sp             (upd_sp_q),
        .fill_state         (fill_state_q),
        .fill_stack         (fill_stack_q),
        .state_load         (state_load),
        .state_wdata        (state_wdata),
        .stack_load         (stack_load),
        .stack_wdata        (stack_wdata),
        .state_rdata        (state_rdata),
        .stack_rdata        (stack_rdata),
        .read_data          (read_data),
        .link_push          (link_push),
        .link_handle        (link_handle),
        .link_way           (link_way),
        .victim_load        (victim_load),
        .victim_load_index  (victim_load_index),
        .done_valid         (done_valid),
        .done_slot          (done_slot),
        .done_hit           (done_hit)
    );

    for (genvar b = 0; b < 4; b++) begin : g_bank
        rqc_bank u_bank (
            .clk           (clk),
            .reset         (core_reset),
            .scan_en       (scan_en),
            .state_ce      (req_state_ce[b]),
            .stack_ce      (req_stack_ce[b]),
            .write         (req_write[b]),
            .address       (req_address[b]),
            .state_load    (state_load[b]),
            .state_wdata   (state_wdata[b]),
            .stack_load    (stack_load[b]),
            .stack_wdata   (stack_wdata[b]),
            .state_rdata_q (state_rdata[b]),
            .stack_rdata_q (stack_rdata[b])
        );
    end

    // Update skid buffer: the head register feeds S1, the second entry catches the update
    // that arrives while the head waits
    localparam int UPD_BITS = 266;

    logic [UPD_BITS-1:0] port_update;
    logic [3:0]          port_bank_oh;
    logic [15:0]         port_set_oh;
    logic [WAYS-1:0]     port_way_oh;
    logic [UPD_BITS-1:0] upd_skid_q;
    logic [15:0]         upd_skid_set_oh_q;
    logic [WAYS-1:0]     upd_skid_way_oh_q;
    logic                upd_ready_q;
    logic                upd_accept;
    logic                upd_main_load;
    logic                upd_to_skid;
    logic                upd_skid_valid_next;
    logic                upd_main_clk;
    logic                upd_skid_clk;

    assign port_update   = {ix_upd_data[275:258], ix_upd_data[247:0]};
    assign upd_accept    = ix_upd_valid & upd_ready_q;
    assign upd_main_load = ~upd_main_valid_q | upd_take;
    assign upd_to_skid   = upd_accept & (~upd_main_load | upd_skid_valid_q);

    assign upd_skid_valid_next = (upd_skid_valid_q & ~upd_main_load) | upd_to_skid;

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            port_bank_oh[b] = ix_upd_data[257:256] == 2'(b);
        end
        for (int s = 0; s < 16; s++) begin
            port_set_oh[s] = ix_upd_data[261:258] == 4'(s);
        end
        for (int w = 0; w < WAYS; w++) begin
            port_way_oh[w] = ix_upd_data[268:267] == 2'(w);
        end
    end

    rqc_clock_gate u_upd_skid_gate (
        .clk         (clk),
        .enable      (upd_to_skid),
        .test_enable (scan_en),
        .gated_clk   (upd_skid_clk)
    );

    always_ff @(posedge upd_skid_clk) begin
        upd_skid_q         <= port_update;
        upd_skid_bank_oh_q <= port_bank_oh;
        upd_skid_set_oh_q  <= port_set_oh;
        upd_skid_way_oh_q  <= port_way_oh;
    end

    rqc_clock_gate u_upd_main_gate (
        .clk         (clk),
        .enable      (upd_main_load & (upd_skid_valid_q | upd_accept)),
        .test_enable (scan_en),
        .gated_clk   (upd_main_clk)
    );

    always_ff @(posedge upd_main_clk) begin
        if (upd_skid_valid_q) begin
            {upd_start_q, upd_retire_q, upd_sp_q, upd_way_q, upd_handle_q, upd_row_q} <= upd_skid_q;
            upd_bank_oh_q <= upd_skid_bank_oh_q;
            upd_set_oh_q  <= upd_skid_set_oh_q;
            upd_way_oh_q  <= upd_skid_way_oh_q;
        end else begin
            {upd_start_q, upd_retire_q, upd_sp_q, upd_way_q, upd_handle_q, upd_row_q} <= port_update;
            upd_bank_oh_q <= port_bank_oh;
            upd_set_oh_q  <= port_set_oh;
            upd_way_oh_q  <= port_way_oh;
        end
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            upd_main_valid_q <= 1'b0;
        end else if (upd_main_load) begin
            upd_main_valid_q <= upd_skid_valid_q | upd_accept;
        end
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            upd_skid_valid_q <= 1'b0;
            upd_ready_q      <= 1'b1;
        end else begin
            upd_skid_valid_q <= upd_skid_valid_next;
            upd_ready_q      <= ~upd_skid_valid_next;
        end
    end

    // Link output buffer: the output register and four entries behind it
    logic [3:0][524:0] link_entry;
    logic [3:0]        link_entry_clk;
    logic [1:0]        link_read_q;
    logic [1:0]        link_write_q;
    logic [2:0]        link_count_q;
    logic [2:0]        link_used_q;
    logic              link_valid_q;
    logic [524:0]      link_out_q;
    logic [524:0]      link_in;
    logic              link_pop;
    logic              link_out_load;
    logic              link_from_entry;
    logic              link_bypass;
    logic              link_store;
    logic              link_out_clk;
    logic [2:0]        link_used_kept;
    logic              link_grant;

    assign link_in         = {link_way, link_handle, read_data};
    assign link_pop        = link_valid_q & ix_ctx_ready;
    assign link_out_load   = ~link_valid_q | ix_ctx_ready;
    assign link_from_entry = link_out_load & (link_count_q != 3'd0);
    assign link_bypass     = link_out_load & (link_count_q == 3'd0) & link_push;
    assign link_store      = link_push & ~link_bypass;
    assign link_used_kept  = link_used_q - 3'(link_pop);
    assign link_grant      = step_take & read_link;

    for (genvar i = 0; i < 4; i++) begin : g_link
        rqc_clock_gate u_gate (
            .clk         (clk),
            .enable      (link_store & (link_write_q == 2'(i))),
            .test_enable (scan_en),
            .gated_clk   (link_entry_clk[i])
        );

        logic [524:0] entry_q;

        always_ff @(posedge link_entry_clk[i]) begin
            entry_q <= link_in;
        end

        assign link_entry[i] = entry_q;
    end

    rqc_clock_gate u_link_out_gate (
        .clk         (clk),
        .enable      (link_from_entry | link_bypass),
        .test_enable (scan_en),
        .gated_clk   (link_out_clk)
    );

    always_ff @(posedge link_out_clk) begin
        link_out_q <= (link_count_q != 3'd0) ? link_entry[link_read_q] : link_in;
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            link_valid_q <= 1'b0;
            link_read_q  <= 2'd0;
            link_write_q <= 2'd0;
            link_count_q <= 3'd0;
            link_used_q  <= 3'd0;
            link_space_q <= 1'b1;
        end else begin
            if (link_out_load) begin
                link_valid_q <= (link_count_q != 3'd0) | link_push;
            end
            link_read_q  <= link_read_q + 2'(link_from_entry);
            link_write_q <= link_write_q + 2'(link_store);
            link_count_q <= link_count_q + 3'(link_store) - 3'(link_from_entry);
            link_used_q  <= link_used_kept + 3'(link_grant);
            link_space_q <= link_grant ? (link_used_kept < 3'(LINK_DEPTH - 1)) : (link_used_kept < 3'(LINK_DEPTH));
        end
    end

    always_ff @(posedge clk) begin
        if (!core_reset) begin
            assert (!link_store || link_count_q != 3'd4);
        end
    end

    // Outputs; the handshake controls are held low from the first cycle of a core reset
    assign sh_step_ready   = step_ready_q & ~core_reset;
    assign sh_status_valid = status_valid_q & ~core_reset;
    assign sh_status_data  = status_data_q;
    assign ix_ctx_valid    = link_valid_q & ~core_reset;
    assign ix_ctx_data     = link_out_q[511:0];
    assign ix_ctx_tag      = {link_out_q[506:504], link_out_q[524:512]};
    assign ix_upd_ready    = upd_ready_q & ~core_reset;
    assign mem_req_valid   = req_valid_q & ~core_reset;
    assign mem_req_write   = req_write_q;
    assign mem_req_data    = req_data_q;
    assign mem_rsp_ready   = rsp_ready_q & ~core_reset;

endmodule
