// This block holds the APB registers of the context cache and carries them across to the core clock.
// The core keeps the live configuration and the APB side keeps a copy, each with its own valid bit.
// One four-phase handshake pushes the APB copy and the W1C clear mask to the core, and a second one
// sends the core's copy, its valid bit and the status bits back to the APB side again and again.
// After an APB reset the APB copy is reloaded from the core, or both sides take the reset values when
// the core has no valid copy, so neither side waits on a reset of the other.
module rqc_apb_regs (
    input  logic        apb_clk,
    input  logic        apb_rst_n,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,
    input  logic        clk,
    input  logic        rst_n,
    input  logic        core_reset,
    input  logic        scan_en,
    output logic [39:6] cfg_ctx_base,
    output logic        cfg_valid,
    input  logic [7:0]  core_status,
    output logic [7:0]  core_status_clear
);

    localparam logic [31:0] BLOCK_ID = 32'h5251_4301;

    localparam logic [9:0] ID_WORD = 10'd0;
    localparam logic [9:0] CTX_BASE_LO_WORD = 10'd1;
    localparam logic [9:0] CTX_BASE_HI_WORD = 10'd2;
    localparam logic [9:0] STATUS_WORD = 10'd3;

    // Reset synchronizers
    logic apb_reset_n_sync;
    logic apb_reset;
    logic core_reset_n_apb;
    logic core_down;

    rqc_sync #(.WIDTH(1)) u_apb_reset_sync (
        .clk (apb_clk),
        .d   (apb_rst_n),
        .q   (apb_reset_n_sync)
    );

    rqc_sync #(.WIDTH(1)) u_core_reset_apb_sync (
        .clk (apb_clk),
        .d   (rst_n),
        .q   (core_reset_n_apb)
    );

    assign apb_reset = !apb_reset_n_sync;
    assign core_down = !core_reset_n_apb;

    // Push channel, APB to core
    logic        push_req;
    logic        push_req_core;
    logic        push_ack;
    logic        push_ack_apb;
    logic [39:6] push_ctx_base;
    logic [7:0]  push_clear;

    rqc_sync #(.WIDTH(1)) u_push_req_sync (
        .clk (clk),
        .d   (push_req),
        .q   (push_req_core)
    );

    rqc_sync #(.WIDTH(1)) u_push_ack_sync (
        .clk (apb_clk),
        .d   (push_ack),
        .q   (push_ack_apb)
    );

    // Snapshot channel, core to APB
    logic        snapshot_req;
    logic        snapshot_req_apb;
    logic        snapshot_ack;
    logic        snapshot_ack_core;
    logic [39:6] snapshot_ctx_base;
    logic        snapshot_valid;
    logic [7:0]  snapshot_status;

    rqc_sync #(.WIDTH(1)) u_snapshot_req_sync (
        .clk (apb_clk),
        .d   (snapshot_req),
        .q   (snapshot_req_apb)
    );

    rqc_sync #(.WIDTH(1)) u_snapshot_ack_sync (
        .clk (clk),
        .d   (snapshot_ack),
        .q   (snapshot_ack_core)
    );

    // APB access decode
    logic        apb_cfg_valid;
    logic [39:6] apb_ctx_base;
    logic [7:0]  status_copy;
    logic        core_ready_copy;
    logic        access;
    logic        write_lo;
    logic        write_hi;
    logic [7:0]  clear_mask;

    assign access = apb_psel && apb_penable && apb_pready;
    assign write_lo = access && apb_pwrite && apb_paddr[11:2] == CTX_BASE_LO_WORD;
    assign write_hi = access && apb_pwrite && apb_paddr[11:2] == CTX_BASE_HI_WORD;
    assign clear_mask = (access && apb_pwrite && apb_paddr[11:2] == STATUS_WORD) ? apb_pwdata[7:0] : 8'd0;

    // Read data and the error flag are registered from the setup phase and from any wait
    // state, because the 5 ns input and output budgets leave no time for the read mux.
    // Ready follows the valid copy one cycle late, so the register has sampled the valid
    // copy before an access can complete.
    logic        ready_q;
    logic [31:0] read_data_q;
    logic        slave_error_q;
    logic [31:0] read_data;
    logic        sample;

    always_comb begin
        case (apb_paddr[11:2])
            ID_WORD:          read_data = BLOCK_ID;
            CTX_BASE_LO_WORD: read_data = {apb_ctx_base[31:6], 6'd0};
            CTX_BASE_HI_WORD: read_data = {24'd0, apb_ctx_base[39:32]};
            STATUS_WORD:      read_data = {23'd0, core_ready_copy, status_copy};
            default:          read_data = 32'd0;
        endcase
    end

    assign sample = apb_psel && !access;

    always_ff @(posedge apb_clk) begin
        if (apb_reset) begin
            ready_q <= 1'b0;
            slave_error_q <= 1'b0;
        end else begin
            ready_q <= apb_cfg_valid;
            if (sample) begin
                slave_error_q <= apb_paddr[11:4] != 8'd0;
            end
        end
    end

    always_ff @(posedge apb_clk) begin
        if (sample) begin
            read_data_q <= read_data;
        end
    end

    assign apb_pready = ready_q && apb_cfg_valid && !apb_reset;
    assign apb_prdata = read_data_q;
    assign apb_pslverr = slave_error_q;

    // Snapshot receive
    logic       snapshot_take;
    logic [1:0] snapshot_settle;
    logic       snapshot_armed;

    assign snapshot_take = snapshot_req_apb && !snapshot_ack && snapshot_armed;

    always_ff @(posedge apb_clk) begin
        if (apb_reset) begin
            snapshot_ack <= 1'b0;
            status_copy <= 8'd0;
            core_ready_copy <= 1'b0;
        end else begin
            snapshot_ack <= snapshot_req_apb && snapshot_settle[1];
            // Cleared during a core reset, which also clears the flags and stops the snapshots
            if (core_down) begin
                status_copy <= 8'd0;
                core_ready_copy <= 1'b0;
            end else if (snapshot_take) begin
                status_copy <= snapshot_status;
                core_ready_copy <= snapshot_valid;
            end
        end
    end

    // The reset drops the acknowledge while the synchronizer may still show a request that the
    // core has already withdrawn, so nothing is acknowledged for two cycles after it. Data is then
    // taken only from a request seen rising after a low, which the core started after any push
    // sent ahead of the reset had landed.
    always_ff @(posedge apb_clk) begin
        if (apb_reset) begin
            snapshot_settle <= 2'b00;
            snapshot_armed <= 1'b0;
        end else begin
            snapshot_settle <= {snapshot_settle[0], 1'b1};
            if (snapshot_settle[1] && !snapshot_req_apb) begin
                snapshot_armed <= 1'b1;
            end
        end
    end

    // Reload after an APB reset
    logic reloading;
    logic load_defaults;
    logic load_core_copy;
    logic core_wants_copy;

    assign reloading = !apb_reset && !apb_cfg_valid;
    assign load_defaults = reloading && (core_down || (snapshot_take && !snapshot_valid));
    assign load_core_copy = reloading && snapshot_take && snapshot_valid;
    assign core_wants_copy = apb_cfg_valid && snapshot_take && !snapshot_valid;

    always_ff @(posedge apb_clk) begin
        if (apb_reset) begin
            apb_cfg_valid <= 1'b0;
        end else if (load_core_copy || load_defaults) begin
            apb_cfg_valid <= 1'b1;
        end
    end

    // APB copy of CTX_BASE
    always_ff @(posedge apb_clk) begin
        if (load_defaults) begin
            apb_ctx_base <= '0;
        end else if (load_core_copy) begin
            apb_ctx_base <= snapshot_ctx_base;
        end else begin
            if (write_lo) begin
                apb_ctx_base[31:6] <= apb_pwdata[31:6];
            end
            if (write_hi) begin
                apb_ctx_base[39:32] <= apb_pwdata[7:0];
            end
        end
    end

    // Push send
    logic       push_pending;
    logic [7:0] clear_pending;
    logic       push_launch;

    assign push_launch = apb_cfg_valid && push_pending && !core_down && !push_req && !push_ack_apb;

    always_ff @(posedge apb_clk) begin
        if (apb_reset) begin
            push_req <= 1'b0;
            push_pending <= 1'b0;
            clear_pending <= 8'd0;
        end else begin
            if (push_launch) begin
                push_req <= 1'b1;
            end else if (push_ack_apb) begin
                push_req <= 1'b0;
            end
            push_pending <= (push_pending && !push_launch) || write_lo || write_hi || clear_mask != 8'd0 || load_defaults || core_wants_copy;
            clear_pending <= (push_launch ? 8'd0 : clear_pending) | clear_mask;
        end
    end

    // Held stable from launch until the next launch, which waits for the acknowledge to fall
    always_ff @(posedge apb_clk) begin
        if (push_launch) begin
            push_ctx_base <= apb_ctx_base;
            push_clear <= clear_pending;
        end
    end

    // Core restart hold-off
    localparam logic [5:0] HOLDOFF_CYCLES = 6'd40;

    logic [5:0] restart_holdoff;
    logic       restart_done;

    // Both channels wait 40 cycles after a core reset, longer than three apb_clk periods. By then
    // the APB side has seen the snapshot request fall even after a very short core reset, and an
    // APB reset that overlapped it has withdrawn any push it launched on its way in.
    always_ff @(posedge clk) begin
        if (core_reset) begin
            restart_holdoff <= 6'd0;
        end else if (!restart_done) begin
            restart_holdoff <= restart_holdoff + 6'd1;
        end
    end

    assign restart_done = restart_holdoff == HOLDOFF_CYCLES;

    // Push receive in the core
    logic push_armed;
    logic push_take;

    assign push_take = push_req_core && !push_ack && push_armed;

    // A push still open in the first cycles after a core reset may carry a value that an
    // overlapping APB reset has since discarded. It is acknowledged but not taken, and the APB
    // side sends its copy again when a snapshot reports the core invalid.
    always_ff @(posedge clk) begin
        if (core_reset) begin
            push_armed <= 1'b0;
        end else if (restart_done && !push_req_core) begin
            push_armed <= 1'b1;
        end
    end

    // Every clear pulse is kept, although A0 reads only bit 0, so that B0 can clear
    // EVICT_HIT (bit 1) from spare cells without a new register
    (* keep *) logic [7:0] status_clear_q;

    assign core_status_clear = status_clear_q;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            push_ack <= 1'b0;
            cfg_valid <= 1'b0;
            cfg_ctx_base <= '0;
            status_clear_q <= 8'd0;
        end else begin
            push_ack <= push_req_core;
            status_clear_q <= push_take ? push_clear : 8'd0;
            if (push_take) begin
                cfg_valid <= 1'b1;
                cfg_ctx_base <= push_ctx_base;
            end
        end
    end

    // Snapshot send from the core
    logic snapshot_launch;

    assign snapshot_launch = !core_reset && restart_done && !snapshot_req && !snapshot_ack_core;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            snapshot_req <= 1'b0;
        end else if (snapshot_launch) begin
            snapshot_req <= 1'b1;
        end else if (snapshot_ack_core) begin
            snapshot_req <= 1'b0;
        end
    end

    // No reset here, because the APB side may be sampling these while the core reset starts
    always_ff @(posedge clk) begin
        if (snapshot_launch) begin
            snapshot_ctx_base <= cfg_ctx_base;
            snapshot_valid <= cfg_valid;
            snapshot_status <= core_status;
        end
    end

    // Unused inputs
    logic unused_inputs;

    assign unused_inputs = ^{scan_en, apb_paddr[1:0]};

endmodule
