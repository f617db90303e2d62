`timescale 1ns / 1ps
// Four-state reset check: from an unknown start, no control output is unknown after reset
module xcheck_tb;

  localparam int RESET_APB_CYCLES = 20;
  localparam int IDLE_CYCLES = 300;
  localparam int WAIT_LIMIT = 400;
  localparam int SHOWN_FAULTS = 5;

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CTX_BASE_LO_ADDRESS = 12'h004;
  localparam logic [11:0] CTX_BASE_HI_ADDRESS = 12'h008;
  localparam logic [11:0] STATUS_ADDRESS = 12'h00C;
  localparam logic [11:0] UNMAPPED_ADDRESS = 12'h100;
  localparam logic [31:0] BLOCK_ID = 32'h5251_4301;

  localparam logic [1:0] OP_INIT = 2'd0;
  localparam logic [1:0] OP_PROCEED = 2'd1;
  localparam logic [1:0] OP_ABORT = 2'd3;

  // Clocks: apb_clk is asynchronous to clk, so it starts at an odd phase

  logic clk = 1'b0;
  logic apb_clk = 1'b0;

  always #0.5 clk = ~clk;

  initial begin
    #3.3;
    forever #5.0 apb_clk = ~apb_clk;
  end

  // Design

  logic         rst_n;
  logic         apb_rst_n;
  logic         sh_step_valid;
  logic         sh_step_ready;
  logic [63:0]  sh_step_cmd;
  logic [255:0] sh_step_payload;
  logic         sh_status_valid;
  logic         sh_status_ready;
  logic [63:0]  sh_status_data;
  logic         ix_ctx_valid;
  logic         ix_ctx_ready;
  logic [511:0] ix_ctx_data;
  logic [15:0]  ix_ctx_tag;
  logic         ix_upd_valid;
  logic         ix_upd_ready;
  logic [383:0] ix_upd_data;
  logic         mem_req_valid;
  logic         mem_req_ready;
  logic         mem_req_write;
  logic [39:0]  mem_req_addr;
  logic [255:0] mem_req_data;
  logic         mem_rsp_valid;
  logic         mem_rsp_ready;
  logic [255:0] mem_rsp_data;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [15:0]  scan_out;

`ifdef RQC_WAYS
  rqc #(.WAYS(`RQC_WAYS)) dut (
`else
  rqc dut (
`endif
    .clk             (clk),
    .rst_n           (rst_n),
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_rst_n),
    .scan_en         (1'b0),
    .scan_in         (16'bx),
    .scan_out        (scan_out),
    .sh_step_valid   (sh_step_valid),
    .sh_step_ready   (sh_step_ready),
    .sh_step_cmd     (sh_step_cmd),
    .sh_step_payload (sh_step_payload),
    .sh_status_valid (sh_status_valid),
    .sh_status_ready (sh_status_ready),
    .sh_status_data  (sh_status_data),
    .ix_ctx_valid    (ix_ctx_valid),
    .ix_ctx_ready    (ix_ctx_ready),
    .ix_ctx_data     (ix_ctx_data),
    .ix_ctx_tag      (ix_ctx_tag),
    .ix_upd_valid    (ix_upd_valid),
    .ix_upd_ready    (ix_upd_ready),
    .ix_upd_data     (ix_upd_data),
    .mem_req_valid   (mem_req_valid),
    .mem_req_ready   (mem_req_ready),
    .mem_req_write   (mem_req_write),
    .mem_req_addr    (mem_req_addr),
    .mem_req_data    (mem_req_data),
    .mem_rsp_valid   (mem_rsp_valid),
    .mem_rsp_ready   (mem_rsp_ready),
    .mem_rsp_data    (mem_rsp_data),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr)
  );

  // Unknown-value checks, once a cycle after reset, a quarter period after the falling edge
  // so that the inputs driven on that edge have settled

  typedef enum int {
    STEP_READY, STATUS_VALID, CTX_VALID, UPD_READY, REQ_VALID, RSP_READY, PREADY, PSLVERR,
    STATUS_DATA, CTX_DATA, REQ_FIELDS, PRDATA, CHECK_COUNT
  } check_t;

  localparam string CHECK_NAMES [CHECK_COUNT] = '{
    "sh_step_ready", "sh_status_valid", "ix_ctx_valid", "ix_upd_ready", "mem_req_valid",
    "mem_rsp_ready", "apb_pready", "apb_pslverr", "sh_status_data", "ix_ctx_data and ix_ctx_tag",
    "mem_req_write, mem_req_addr and write data", "apb_prdata"
  };

  bit checking_core;
  bit checking_apb;
  int checked [CHECK_COUNT];
  int faults [CHECK_COUNT];

  function automatic void expect_known(check_t check, bit unknown);
    checked[check]++;
    if (unknown) begin
      faults[check]++;
      if (faults[check] <= SHOWN_FAULTS) begin
        $display("%t: %s is unknown", $realtime, CHECK_NAMES[check]);
      end
    end
  endfunction

  always @(negedge clk) begin
    #0.25;
    if (checking_core) begin
      expect_known(STEP_READY, $isunknown(sh_step_ready));
      expect_known(STATUS_VALID, $isunknown(sh_status_valid));
      expect_known(CTX_VALID, $isunknown(ix_ctx_valid));
      expect_known(UPD_READY, $isunknown(ix_upd_ready));
      expect_known(REQ_VALID, $isunknown(mem_req_valid));
      expect_known(RSP_READY, $isunknown(mem_rsp_ready));
      if (sh_status_valid === 1'b1) begin
        expect_known(STATUS_DATA, $isunknown(sh_status_data));
      end
      if (ix_ctx_valid === 1'b1) begin
        expect_known(CTX_DATA, $isunknown({ix_ctx_tag, ix_ctx_data}));
      end
      if (mem_req_valid === 1'b1) begin
        expect_known(REQ_FIELDS, $isunknown({mem_req_write, mem_req_addr}) || (mem_req_write && $isunknown(mem_req_data)));
      end
    end
  end

  always @(negedge apb_clk) begin
    #2.5;
    if (checking_apb) begin
      expect_known(PREADY, $isunknown(apb_pready));
      expect_known(PSLVERR, $isunknown(apb_pslverr));
      if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pwrite === 1'b0 && apb_pready === 1'b1) begin
        expect_known(PRDATA, $isunknown(apb_prdata));
      end
    end
  end

  // Neighbours: the shader, the intersection unit and memory. They are held in reset with the
  // block, so their ready outputs are low then. Afterwards each ready is high at random, and
  // memory answers a read with two beats.

  bit neighbours_active;
  int status_count;
  int context_count;
  int write_count;
  int read_count;
  int rsp_beats_left;
  int reads_taken;
  bit rsp_taken;
  logic [15:0] last_ctx_tag;

  always @(negedge clk) begin
    if (!neighbours_active) begin
      sh_status_ready <= 1'b0;
      ix_ctx_ready <= 1'b0;
      mem_req_ready <= 1'b0;
      mem_rsp_valid <= 1'b0;
      mem_rsp_data <= 'x;
      rsp_beats_left = 0;
      reads_taken = 0;
      rsp_taken = 1'b0;
    end else begin
      automatic logic status_ready = 1'($urandom_range(1));
      automatic logic ctx_ready = 1'($urandom_range(1));
      automatic logic req_ready = 1'($urandom_range(1));
      if (rsp_taken) rsp_beats_left--;
      rsp_beats_left += 2 * reads_taken;
      reads_taken = 0;
      if (sh_status_valid === 1'b1 && status_ready) status_count++;
      if (ix_ctx_valid === 1'b1 && ctx_ready) begin
        context_count++;
        last_ctx_tag = ix_ctx_tag;
      end
      if (mem_req_valid === 1'b1 && req_ready) begin
        if (mem_req_write) begin
          write_count++;
        end else begin
          read_count++;
          reads_taken++;
        end
      end
      sh_status_ready <= status_ready;
      ix_ctx_ready <= ctx_ready;
      mem_req_ready <= req_ready;
      mem_rsp_valid <= rsp_beats_left > 0;
      mem_rsp_data <= rsp_beats_left > 0 ? {8{32'(rsp_beats_left) ^ 32'h3C5A_A5C3}} : 'x;
      rsp_taken = rsp_beats_left > 0 && mem_rsp_ready === 1'b1;
    end
  end

  // APB master: the bus is idle with only psel and penable known

  task automatic apb_idle();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'bx;
    apb_paddr = 'x;
    apb_pwdata = 'x;
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waited = 0;
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 'x;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    #1;
    while (apb_pready !== 1'b1) begin
      if (++waited > WAIT_LIMIT) begin
        $error("APB access to %h: no apb_pready after %0d cycles", address, WAIT_LIMIT);
        break;
      end
      @(negedge apb_clk);
      #1;
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge apb_clk);
    apb_idle();
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    apb_access(1'b1, address, data, unused, error);
    if (error !== 1'b0) $error("APB write to %h: apb_pslverr is %b", address, error);
  endtask

  task automatic apb_read(input logic [11:0] address, input logic expected_error, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, 'x, data, error);
    if (error !== expected_error) $error("APB read of %h: apb_pslverr is %b, expected %b", address, error, expected_error);
  endtask

  // Steps and updates, driven on the falling edge and held until taken

  task automatic step_idle();
    sh_step_valid = 1'b0;
    sh_step_cmd = 'x;
    sh_step_payload = 'x;
  endtask

  task automatic send_step(input logic [1:0] op, input logic [10:0] handle, input logic [4:0] step_tag);
    int waited = 0;
    @(negedge clk);
    sh_step_valid = 1'b1;
    sh_step_cmd = {32'h0000_1000 + 32'(handle), 14'd0, step_tag, handle, op};
    sh_step_payload = {8{21'(handle), 11'h5A5}};
    while (sh_step_ready !== 1'b1) begin
      if (++waited > WAIT_LIMIT) begin
        $error("step on handle %h: no sh_step_ready after %0d cycles", handle, WAIT_LIMIT);
        break;
      end
      @(negedge clk);
    end
    @(negedge clk);
    step_idle();
  endtask

  task automatic update_idle();
    ix_upd_valid = 1'b0;
    ix_upd_data = 'x;
  endtask

  // Completes the node fetch of the context last sent, leaving an empty stack
  task automatic send_update();
    int waited = 0;
    @(negedge clk);
    ix_upd_valid = 1'b1;
    ix_upd_data = '0;
    ix_upd_data[255:0] = {5'd0, 3'd0, 24'hFFFFFF, 32'h7F80_0000, 192'd0};
    ix_upd_data[266:256] = last_ctx_tag[10:0];
    ix_upd_data[268:267] = last_ctx_tag[12:11];
    ix_upd_data[271:269] = 3'd0;
    ix_upd_data[273:272] = 2'd1;
    ix_upd_data[275:274] = 2'd0;
    while (ix_upd_ready !== 1'b1) begin
      if (++waited > WAIT_LIMIT) begin
        $error("update of handle %h: no ix_upd_ready after %0d cycles", last_ctx_tag[10:0], WAIT_LIMIT);
        break;
      end
      @(negedge clk);
    end
    @(negedge clk);
    update_idle();
  endtask

  task automatic wait_core_cycles(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_for(ref int counter, input int target, input string what);
    int waited = 0;
    while (counter < target) begin
      if (++waited > WAIT_LIMIT) begin
        $error("%s: %0d of %0d after %0d cycles", what, counter, target, WAIT_LIMIT);
        break;
      end
      @(negedge clk);
    end
  endtask

  // Sequence

  initial begin
    automatic logic [31:0] value;
    automatic int steps = 0;
    automatic int failed = 0;

    $timeformat(-9, 1, " ns", 10);
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    apb_idle();
    step_idle();
    update_idle();

    // Both resets from an unknown start
    repeat (RESET_APB_CYCLES) @(negedge apb_clk);
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    checking_core = 1'b1;
    checking_apb = 1'b1;
    neighbours_active = 1'b1;
    $display("%t: both resets released", $realtime);

    // Idle
    wait_core_cycles(IDLE_CYCLES);

    // Register accesses
    apb_read(ID_ADDRESS, 1'b0, value);
    if (value !== BLOCK_ID) $error("ID reads %h, expected %h", value, BLOCK_ID);
    apb_write(CTX_BASE_LO_ADDRESS, 32'h1234_5640);
    apb_write(CTX_BASE_HI_ADDRESS, 32'h0000_00AB);
    apb_read(CTX_BASE_LO_ADDRESS, 1'b0, value);
    if (value !== 32'h1234_5640) $error("CTX_BASE_LO reads %h, expected 12345640", value);
    apb_read(CTX_BASE_HI_ADDRESS, 1'b0, value);
    if (value !== 32'h0000_00AB) $error("CTX_BASE_HI reads %h, expected 000000ab", value);
    apb_read(UNMAPPED_ADDRESS, 1'b1, value);
    apb_write(STATUS_ADDRESS, 32'h0000_0003);
    apb_read(STATUS_ADDRESS, 1'b0, value);
    $display("%t: STATUS reads %h", $realtime, value);

    // A few steps: five inits to one set, so that at least one evicts, then a proceed, the
    // update that completes its fetch, a proceed that finds the stack empty, and an abort
    for (int tag = 0; tag < 5; tag++) begin
      send_step(OP_INIT, 11'(tag << 6), 5'(steps++));
    end
    send_step(OP_PROCEED, 11'(4 << 6), 5'(steps++));
    wait_for(context_count, 1, "contexts sent to the intersection unit");
    send_update();
    send_step(OP_PROCEED, 11'(4 << 6), 5'(steps++));
    send_step(OP_ABORT, 11'(3 << 6), 5'(steps++));
    wait_for(status_count, steps, "statuses");
    wait_for(write_count, 2, "eviction writes");
    wait_core_cycles(IDLE_CYCLES / 2);

    checking_core = 1'b0;
    checking_apb = 1'b0;
    #10;

    $display("%0d statuses, %0d contexts, %0d memory writes, %0d memory reads",
             status_count, context_count, write_count, read_count);
    for (int check = 0; check < CHECK_COUNT; check++) begin
      $display("%6d cycles checked, %4d unknown: %s", checked[check], faults[check], CHECK_NAMES[check]);
      if (faults[check] != 0 || checked[check] == 0) failed++;
    end
    if (failed != 0) begin
      $error("reset check: %0d of %0d checks failed", failed, CHECK_COUNT);
    end else begin
      $display("reset check: no unknown output after reset");
    end
    $finish;
  end

endmodule
