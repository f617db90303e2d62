`timescale 1ns / 1ps
// Self-checking top-level testbench of the ray-query context cache
module rqc_tb;
  import rqc_ref_pkg::*;
  import rqc_bench_pkg::*;

  // Clocks

  real  period_ns;
  logic clk;
  logic apb_clk;
  logic rst_n;
  logic apb_rst_n;

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The APB clock is asynchronous to clk, so it starts at an odd phase
  initial begin
    apb_clk = 1'b0;
    #3.3;
    forever #5.0 apb_clk = ~apb_clk;
  end

  // Design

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
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  rqc dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_rst_n),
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
    .apb_pslverr     (apb_pslverr),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Memory

  int     mem_ready_percent;
  logic   mem_hold;
  int     mem_latency_min;
  int     mem_latency_max;
  int     mem_beat_gap;
  longint seed;

  rqc_mem_model u_memory (
    .clk           (clk),
    .rst_n         (rst_n),
    .mem_req_valid (mem_req_valid),
    .mem_req_ready (mem_req_ready),
    .mem_req_write (mem_req_write),
    .mem_req_addr  (mem_req_addr),
    .mem_req_data  (mem_req_data),
    .mem_rsp_valid (mem_rsp_valid),
    .mem_rsp_ready (mem_rsp_ready),
    .mem_rsp_data  (mem_rsp_data),
    .ready_percent (mem_ready_percent),
    .hold          (mem_hold),
    .latency_min   (mem_latency_min),
    .latency_max   (mem_latency_max),
    .beat_gap_max  (mem_beat_gap),
    .seed          (seed)
  );

  // Bench state

  localparam int TRAFFIC_NONE = 0;
  localparam int TRAFFIC_RANDOM = 1;
  localparam int TRAFFIC_HITS = 2;
  localparam int TRAFFIC_INITS = 3;

  rqc_scoreboard   board;
  rqc_random       random;
  rqc_iu_model     iu;
  rqc_step_source  source;

  string           test;
  longint unsigned cycle;
  int              reset_cycles;
  int              since_reset;
  bit              update_taken_since_reset;
  bit              core_ready_seen;
  bit              finishing;
  bit              trace;
  int unsigned     step_offers;
  int unsigned     update_offers;

  int              traffic;
  bit              auto_updates;
  int              step_offer_percent;
  int              ctx_ready_percent;
  int              status_ready_percent;
  int              ctx_hold_cycles;
  int              mem_hold_cycles;
  bit              long_holds;
  int              hold_left[3];
  bit              hold_low[3];
  int              last_step_bank;
  int              init_tag_next[SET_COUNT];
  int              init_set_next;

  step_request_t   step_queue[$];
  update_request_t update_queue[$];
  step_request_t   step_current;
  update_request_t update_current;
  rqc_step         accepted_steps[int unsigned];
  bit              updates_done[int unsigned];
  longint unsigned update_cycle[int unsigned];
  int unsigned     next_step_id;
  int unsigned     next_update_id;
  bit              tag_busy_scan[STEP_TAGS];
  int              tag_cursor;

  // Offers of the design that must hold until taken
  bit              status_open;
  logic [63:0]     status_last;
  bit              ctx_open;
  logic [527:0]    ctx_last;
  bit              request_open;
  logic [296:0]    request_last;

  // Expected register copies
  logic [39:0]     apb_base;
  int              apb_reset_cycles;
  bit              apb_background;
  bit              apb_idle;

  // Driven values for the next cycle
  logic            next_step_valid;
  logic [63:0]     next_step_cmd;
  logic [255:0]    next_step_payload;
  logic            next_update_valid;
  logic [383:0]    next_update_data;
  logic            next_ctx_ready;
  logic            next_status_ready;

  initial begin
    test = "workload";
    void'($value$plusargs("test=%s", test));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    random = new(longint'(seed) * 7919 + longint'(test.len()));
    board = new();
    iu = new(board, random);
    source = new(board, random);

    cycle = 0;
    reset_cycles = 0;
    since_reset = 0;
    update_taken_since_reset = 0;
    core_ready_seen = 0;
    step_offers = 0;
    update_offers = 0;
    finishing = 0;
    traffic = TRAFFIC_NONE;
    auto_updates = 0;
    step_offer_percent = 100;
    ctx_ready_percent = 100;
    status_ready_percent = 100;
    ctx_hold_cycles = 0;
    mem_hold_cycles = 0;
    long_holds = 0;
    for (int index = 0; index < 3; index++) begin
      hold_left[index] = 0;
      hold_low[index] = 0;
    end
    last_step_bank = 0;
    for (int set = 0; set < SET_COUNT; set++) init_tag_next[set] = 0;
    init_set_next = 0;
    next_step_id = 1;
    next_update_id = 1;
    tag_cursor = 0;
    status_open = 0;
    ctx_open = 0;
    request_open = 0;
    status_last = '0;
    ctx_last = '0;
    request_last = '0;
    apb_base = '0;
    apb_reset_cycles = 0;
    apb_background = 0;
    apb_idle = 1;

    mem_ready_percent = 100;
    mem_hold = 1'b0;
    mem_latency_min = 4;
    mem_latency_max = 12;
    mem_beat_gap = 0;

    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    sh_step_valid = 1'b0;
    sh_step_cmd = '0;
    sh_step_payload = '0;
    sh_status_ready = 1'b0;
    ix_ctx_ready = 1'b0;
    ix_upd_valid = 1'b0;
    ix_upd_data = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;

    $display("rqc_tb: test %s, seed %0d, clk period %0.3f ns, %0d ways", test, seed, period_ns, WAYS);
    run_test();
    finish_run();
  end

  // Watchdog
  initial begin
    real limit_us;
    limit_us = 400.0;
    #(limit_us * 1000.0);
    board.fail($sformatf("watchdog: the run did not end within %0.0f us", limit_us));
    finish_run();
  end

  task automatic finish_run();
    if (finishing) return;
    finishing = 1;
    $display("rqc_tb: %0d steps, statuses ok %0d sent %0d done %0d busy %0d (%0d open busy), %0d contexts",
             board.steps_accepted, board.statuses_seen[0], board.statuses_seen[1], board.statuses_seen[2],
             board.statuses_seen[3], board.busy_loose_seen, board.contexts_seen);
    $display("rqc_tb: %0d updates applied, %0d dropped, %0d evictions, %0d fills, %0d cycles", board.updates_applied,
             board.updates_dropped, board.evictions_done, board.fills_done, cycle);
    if (board.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("rqc_tb: %0d errors", board.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Core reset of the bench's own neighbours

  task automatic neighbours_reset();
    board.core_reset();
    board.status_changed_at = $realtime;
    iu.reset();
    step_queue.delete();
    update_queue.delete();
    status_open = 0;
    ctx_open = 0;
    request_open = 0;
    update_taken_since_reset = 0;
    core_ready_seen = 0;
    mem_hold_cycles = 0;
  endtask

  // Checks that hold in every cycle

  function automatic void check_reset_outputs();
    if (sh_step_ready !== 1'b0) board.fail("sh_step_ready is not low during core reset");
    if (ix_upd_ready !== 1'b0) board.fail("ix_upd_ready is not low during core reset");
    if (mem_rsp_ready !== 1'b0) board.fail("mem_rsp_ready is not low during core reset");
    if (sh_status_valid !== 1'b0) board.fail("sh_status_valid is not low during core reset");
    if (ix_ctx_valid !== 1'b0) board.fail("ix_ctx_valid is not low during core reset");
    if (mem_req_valid !== 1'b0) board.fail("mem_req_valid is not low during core reset");
  endfunction

  function automatic void check_known();
    if ($isunknown({sh_step_ready, sh_status_valid, ix_ctx_valid, ix_upd_ready, mem_req_valid, mem_rsp_ready}))
      board.fail($sformatf("control output unknown: step_ready %b status_valid %b ctx_valid %b upd_ready %b req_valid %b rsp_ready %b",
                           sh_step_ready, sh_status_valid, ix_ctx_valid, ix_upd_ready, mem_req_valid, mem_rsp_ready));
    if (sh_status_valid === 1'b1 && $isunknown(sh_status_data))
      board.fail($sformatf("sh_status_data unknown while valid: %h", sh_status_data));
    if (ix_ctx_valid === 1'b1 && $isunknown({ix_ctx_tag, ix_ctx_data})) board.fail("ix_ctx data or tag unknown while valid");
    if (mem_req_valid === 1'b1 && $isunknown({mem_req_write, mem_req_addr}))
      board.fail("mem_req write or address unknown while valid");
    if (mem_req_valid === 1'b1 && mem_req_write === 1'b1 && $isunknown(mem_req_data))
      board.fail("mem_req_data unknown in a write");
  endfunction

  // The first cycles after a core reset ends
  function automatic void check_after_reset();
    if (since_reset <= 2) begin
      if (sh_step_ready !== 1'b0 || ix_upd_ready !== 1'b0 || mem_rsp_ready !== 1'b0)
        board.fail($sformatf("a ready is high %0d cycles after rst_n rose, while the reset still acts", since_reset));
      if (sh_status_valid !== 1'b0 || ix_ctx_valid !== 1'b0 || mem_req_valid !== 1'b0)
        board.fail($sformatf("a valid is high %0d cycles after rst_n rose", since_reset));
    end
    // The configuration must cross to apb_clk and back first
    if (since_reset <= 10 && sh_step_ready !== 1'b0)
      board.fail($sformatf("sh_step_ready is high %0d cycles after rst_n rose, before the configuration can arrive",
                           since_reset));
    // CORE_READY reaches the APB copy of STATUS some apb_clk cycles after the core has its copy
    if (since_reset > 2 && sh_step_ready === 1'b1 && !core_ready_seen) begin
      core_ready_seen = 1;
      board.status_changed_at = $realtime;
    end
    if (since_reset == 5) begin
      if (mem_rsp_ready !== 1'b1) board.fail("mem_rsp_ready is not high in the cycles after core reset ended");
      if (ix_upd_ready !== 1'b1 && !update_taken_since_reset)
        board.fail("ix_upd_ready is not high in the cycles after core reset ended");
    end
  endfunction

  // Valid and data of an output must hold until the transfer
  function automatic void check_offers(bit status_taken, bit ctx_taken);
    logic [296:0] request_now;
    if (status_open) begin
      if (sh_status_valid !== 1'b1) board.fail("sh_status_valid fell before its status was taken");
      else if (sh_status_data !== status_last) board.fail("sh_status_data changed before the status was taken");
    end
    status_open = sh_status_valid === 1'b1 && !status_taken;
    status_last = sh_status_data;

    if (ctx_open) begin
      if (ix_ctx_valid !== 1'b1) board.fail("ix_ctx_valid fell before its context was taken");
      else if ({ix_ctx_tag, ix_ctx_data} !== ctx_last) board.fail("ix_ctx data or tag changed before the context was taken");
    end
    ctx_open = ix_ctx_valid === 1'b1 && !ctx_taken;
    ctx_last = {ix_ctx_tag, ix_ctx_data};

    request_now = {mem_req_write, mem_req_addr, mem_req_data};
    if (!mem_req_write) request_now[255:0] = '0;
    if (request_open) begin
      if (mem_req_valid !== 1'b1) board.fail("mem_req_valid fell before its request was taken");
      else if (request_now !== request_last) board.fail("memory request changed before it was taken");
    end else if (mem_req_valid === 1'b1) begin
      board.request_offered(mem_req_write, mem_req_addr, mem_req_data);
    end
    request_open = mem_req_valid === 1'b1 && mem_req_ready !== 1'b1;
    request_last = request_now;
  endfunction

  // Tags

  function automatic logic [4:0] free_tag();
    for (int tag = 0; tag < STEP_TAGS; tag++) tag_busy_scan[tag] = 0;
    foreach (board.outstanding[index]) tag_busy_scan[board.outstanding[index].tag] = 1;
    for (int offset = 0; offset < STEP_TAGS; offset++) begin
      int tag;
      tag = (tag_cursor + offset) % STEP_TAGS;
      if (!tag_busy_scan[tag]) begin
        tag_cursor = (tag + 1) % STEP_TAGS;
        return 5'(tag);
      end
    end
    tag_cursor = (tag_cursor + 1) % STEP_TAGS;
    return 5'(tag_cursor);
  endfunction

  function automatic bit tags_left();
    return board.outstanding.size() < STEP_TAGS - 1;
  endfunction

  // Per-cycle monitor and drivers

  function automatic void trace_cycle(bit step_taken, bit update_taken, bit ctx_taken, bit status_taken, bit request_taken,
                                      bit beat_taken);
    if (update_taken)
      $display("[%0d] update handle 0x%03x way %0d retire %0d start %0d SP %0d", cycle, update_current.handle,
               update_current.way, update_current.retire, update_current.start, update_current.sp);
    if (step_taken)
      $display("[%0d] step %s handle 0x%03x tag %0d (id %0d)", cycle, op_name(step_current.op), step_current.handle,
               step_current.tag, step_current.id);
    if (ctx_taken)
      $display("[%0d] context handle 0x%03x way %0d SP %0d", cycle, ix_ctx_tag[10:0], ix_ctx_tag[12:11], ix_ctx_tag[15:13]);
    if (status_taken)
      $display("[%0d] status %s tag %0d distance 0x%08x primitive 0x%06x", cycle, code_name(sh_status_data[2:0]),
               sh_status_data[7:3], sh_status_data[39:8], sh_status_data[63:40]);
    if (mem_req_valid === 1'b1 && !request_open)
      $display("[%0d] memory %s 0x%010x offered", cycle, mem_req_write ? "write" : "read", mem_req_addr);
    if (request_taken) $display("[%0d] memory request taken", cycle);
    if (beat_taken) $display("[%0d] memory beat taken", cycle);
  endfunction

  function automatic bit update_pairs_with(int unsigned step_id);
    foreach (update_queue[index]) begin
      if (update_queue[index].with_step == int'(step_id)) return 1;
    end
    return 0;
  endfunction

  function automatic void choose_step(bit port_free, int update_bank);
    step_request_t request;
    bit have;
    next_step_valid = sh_step_valid;
    next_step_cmd = sh_step_cmd;
    next_step_payload = sh_step_payload;
    if (!port_free) return;
    next_step_valid = 1'b0;
    have = 0;
    if (step_queue.size() != 0) begin
      request = step_queue[0];
      if (!(update_pairs_with(request.id) && ix_upd_valid && !(ix_upd_ready === 1'b1))) begin
        void'(step_queue.pop_front());
        have = 1;
      end
    end else if (traffic == TRAFFIC_RANDOM && tags_left() && random.percent(step_offer_percent)) begin
      have = source.next_step(-1, request);
      if (have) request.id = next_step_id++;
    end else if (traffic == TRAFFIC_HITS) begin
      for (int offset = 1; offset <= 4 && !have; offset++) begin
        int bank;
        bank = (last_step_bank + offset) % 4;
        if (bank == update_bank) continue;
        have = source.next_hit(bank, request);
        if (have) begin
          request.id = next_step_id++;
          last_step_bank = bank;
        end
      end
    end else if (traffic == TRAFFIC_INITS && tags_left()) begin
      int set;
      set = init_set_next;
      init_set_next = (init_set_next + 1) % SET_COUNT;
      if (init_tag_next[set] < TAGS_PER_SET) begin
        request = source.make(OP_INIT, handle_of(set, init_tag_next[set]));
        init_tag_next[set]++;
        request.id = next_step_id++;
        have = !board.model.live[request.handle] && board.outstanding_count[request.handle] == 0;
      end
    end
    if (!have) return;
    if (request.tag < 0) request.tag = int'(free_tag());
    step_current = request;
    next_step_valid = 1'b1;
    next_step_cmd = step_command(request.op, request.handle, 5'(request.tag), request.root, request.reserved);
    next_step_payload = request.payload;
  endfunction

  function automatic void choose_update(bit port_free, bit step_new, int step_bank);
    update_request_t request;
    bit have;
    next_update_valid = ix_upd_valid;
    next_update_data = ix_upd_data;
    if (!port_free) return;
    next_update_valid = 1'b0;
    have = 0;
    if (update_queue.size() != 0) begin
      request = update_queue[0];
      if (request.with_step >= 0) begin
        have = step_new && int'(step_current.id) == request.with_step;
      end else if (request.after_step >= 0) begin
        have = accepted_steps.exists(request.after_step);
      end else begin
        have = 1;
      end
      if (have) void'(update_queue.pop_front());
    end else if (auto_updates) begin
      have = iu.next_update(traffic == TRAFFIC_HITS ? step_bank : -1, request);
      if (have) begin
        request.id = next_update_id++;
        board.updates_planned[request.handle]++;
      end
    end
    if (!have) return;
    update_current = request;
    next_update_valid = 1'b1;
    next_update_data = update_word(request.row, request.handle, request.way, request.sp, request.retire, request.start,
                                   request.reserved);
  endfunction

  function automatic bit hold_phase(int index, int low_min, int low_max, int high_min, int high_max);
    if (hold_left[index] == 0) begin
      hold_low[index] = !hold_low[index];
      hold_left[index] = hold_low[index] ? random.range(low_min, low_max) : random.range(high_min, high_max);
    end
    hold_left[index]--;
    return hold_low[index];
  endfunction

  function automatic void choose_readies();
    bit ctx_low;
    bit status_low;
    bit memory_low;
    ctx_low = 0;
    status_low = 0;
    memory_low = 0;
    if (long_holds) begin
      ctx_low = hold_phase(0, 20, 250, 10, 150);
      status_low = hold_phase(1, 20, 250, 10, 150);
      memory_low = hold_phase(2, 20, 300, 10, 200);
    end
    if (ctx_hold_cycles > 0) begin
      ctx_hold_cycles--;
      ctx_low = 1;
    end
    if (mem_hold_cycles > 0) begin
      mem_hold_cycles--;
      memory_low = 1;
    end
    next_ctx_ready = !ctx_low && random.percent(ctx_ready_percent);
    next_status_ready = !status_low && random.percent(status_ready_percent);
    mem_hold <= memory_low;
  endfunction

  always @(posedge clk) begin
    bit step_taken;
    bit update_taken;
    bit ctx_taken;
    bit status_taken;
    bit request_taken;
    bit beat_taken;
    bit step_port_free;
    bit update_port_free;
    int step_bank;
    int update_bank;

    cycle++;
    board.cycle = cycle;

    if (rst_n !== 1'b1) begin
      reset_cycles++;
      since_reset = 0;
      if (reset_cycles == 1) neighbours_reset();
      // Outputs are judged only once the reset has acted through its synchronizer
      if (reset_cycles > 3) check_reset_outputs();
      sh_step_valid <= 1'b0;
      ix_upd_valid <= 1'b0;
      ix_ctx_ready <= 1'b0;
      sh_status_ready <= 1'b0;
      mem_hold <= 1'b0;
    end else if (!finishing) begin
      reset_cycles = 0;
      since_reset++;
      check_known();
      check_after_reset();

      step_taken = sh_step_valid === 1'b1 && sh_step_ready === 1'b1;
      update_taken = ix_upd_valid === 1'b1 && ix_upd_ready === 1'b1;
      ctx_taken = ix_ctx_valid === 1'b1 && ix_ctx_ready === 1'b1;
      status_taken = sh_status_valid === 1'b1 && sh_status_ready === 1'b1;
      request_taken = mem_req_valid === 1'b1 && mem_req_ready === 1'b1;
      beat_taken = mem_rsp_valid === 1'b1 && mem_rsp_ready === 1'b1;
      if (mem_req_valid === 1'b1) board.request_idle_cycles = 0;
      else if (board.request_idle_cycles < 1000) board.request_idle_cycles++;
      if (sh_step_valid === 1'b1) step_offers++;
      if (ix_upd_valid === 1'b1) update_offers++;
      if (ix_ctx_ready !== 1'b1) board.last_ctx_ready_low = cycle;
      if (sh_status_ready !== 1'b1) board.last_status_ready_low = cycle;

      if (trace) trace_cycle(step_taken, update_taken, ctx_taken, status_taken, request_taken, beat_taken);

      // An update and a step of the same cycle act in that order
      if (update_taken) begin
        bit applied;
        update_taken_since_reset = 1;
        if (board.updates_planned[update_current.handle] > 0) board.updates_planned[update_current.handle]--;
        applied = board.accept_update(update_current.handle, update_current.way, update_current.sp, update_current.retire,
                                      update_current.start, update_current.row, $realtime);
        if (applied == update_current.expect_drop)
          board.fail($sformatf("update of handle 0x%03x way %0d retire %0d start %0d SP %0d was %s, the bench meant it to be %s",
                               update_current.handle, update_current.way, update_current.retire, update_current.start,
                               update_current.sp, applied ? "applied" : "dropped",
                               update_current.expect_drop ? "dropped" : "applied"));
        updates_done[update_current.id] = 1;
        update_cycle[update_current.id] = cycle;
        if (auto_updates) iu.update_taken(update_current.handle);
        else iu.directed_update_taken(update_current.handle);
      end

      if (step_taken) begin
        rqc_step step;
        step = board.accept_step(step_current.id, step_current.op, step_current.handle, 5'(step_current.tag),
                                 step_current.payload, step_current.root);
        accepted_steps[step_current.id] = step;
      end

      if (ctx_taken) begin
        int handle;
        handle = int'(ix_ctx_tag[10:0]);
        board.accept_context(ix_ctx_data, ix_ctx_tag);
        if (auto_updates && board.model.pinned(handle)) iu.context_arrived(handle, int'(ix_ctx_tag[12:11]));
      end

      if (status_taken) board.accept_status(sh_status_data);

      check_offers(status_taken, ctx_taken);
      if (request_taken) board.request_taken(mem_req_write, mem_req_addr);
      if (beat_taken) board.beat_taken();

      // Next offers
      step_port_free = !(sh_step_valid === 1'b1) || step_taken;
      update_port_free = !(ix_upd_valid === 1'b1) || update_taken;
      update_bank = (ix_upd_valid === 1'b1 && !update_taken) ? bank_of(update_current.handle) : -1;
      choose_step(step_port_free, update_bank);
      step_bank = next_step_valid ? bank_of(step_current.handle) : -1;
      board.offered_step_handle = next_step_valid ? step_current.handle : -1;
      choose_update(update_port_free, step_port_free && next_step_valid, step_bank);
      choose_readies();

      sh_step_valid <= next_step_valid;
      sh_step_cmd <= next_step_cmd;
      sh_step_payload <= next_step_payload;
      ix_upd_valid <= next_update_valid;
      ix_upd_data <= next_update_data;
      ix_ctx_ready <= next_ctx_ready;
      sh_status_ready <= next_status_ready;

      if (board.errors >= board.error_limit) finish_run();
    end
  end

  // APB

  always @(posedge apb_clk) begin
    if (apb_rst_n !== 1'b1) begin
      apb_reset_cycles++;
      if (apb_reset_cycles > 3 && apb_pready !== 1'b0) board.fail("apb_pready is not low during APB reset");
    end else begin
      apb_reset_cycles = 0;
    end
  end

  // Tasks drive on the falling edge, because a simulator may run a task woken by a rising
  // edge ahead of the design's processes of that edge
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output int waits);
    apb_idle = 0;
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge apb_clk);
      if (apb_pready === 1'b1) break;
      waits++;
      if (waits > 200) begin
        board.fail($sformatf("APB access to 0x%03x never completed", address));
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr === 1'b1;
    if (trace) $display("[%0d] APB %s 0x%03x data 0x%08x after %0d wait states", cycle, write ? "write" : "read", address,
                        write ? data : read_data, waits);
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_idle = 1;
  endtask

  // A plain access must complete in its first access cycle
  task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
    bit error;
    int waits;
    apb_access(0, address, '0, value, error, waits);
    if (waits != 0) board.fail($sformatf("APB read of 0x%03x took %0d wait states", address, waits));
    if ($isunknown(value)) board.fail($sformatf("APB read of 0x%03x returned unknown bits %h", address, value));
    if (error != !register_mapped(address)) board.fail($sformatf("APB read of 0x%03x: pslverr %0d", address, error));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
    bit error;
    int waits;
    logic [31:0] ignored;
    apb_access(1, address, value, ignored, error, waits);
    if (waits != 0) board.fail($sformatf("APB write of 0x%03x took %0d wait states", address, waits));
    if (error != !register_mapped(address)) board.fail($sformatf("APB write of 0x%03x: pslverr %0d", address, error));
    if (address[11:2] == REG_CTX_BASE_LO[11:2]) apb_base[31:6] = value[31:6];
    if (address[11:2] == REG_CTX_BASE_HI[11:2]) apb_base[39:32] = value[7:0];
    if (address[11:2] == REG_STATUS[11:2] && value[STATUS_UPD_ERR]) begin
      board.model.update_error = 0;
      board.status_changed_at = $realtime;
    end
  endtask

  function automatic bit register_mapped(logic [11:0] address);
    return address[11:4] == 0;
  endfunction

  function automatic logic [31:0] expected_register(logic [11:0] address);
    case (address[11:2])
      REG_ID[11:2]: return BLOCK_ID;
      REG_CTX_BASE_LO[11:2]: return {apb_base[31:6], 6'd0};
      REG_CTX_BASE_HI[11:2]: return {24'd0, apb_base[39:32]};
      default: return '0;
    endcase
  endfunction

  task automatic check_register(input logic [11:0] address);
    logic [31:0] value;
    apb_read(address, value);
    if (address[11:2] == REG_STATUS[11:2]) begin
      board.check_status(value, $realtime, 300.0);
      if (!value[STATUS_CORE_READY] && $realtime - board.status_changed_at > 300.0)
        board.fail($sformatf("STATUS reads 0x%08x: CORE_READY is low while the core runs", value));
    end else if (value !== expected_register(address)) begin
      board.fail($sformatf("APB read of 0x%03x gave 0x%08x, expected 0x%08x", address, value, expected_register(address)));
    end
  endtask

  task automatic check_base_registers();
    check_register(REG_CTX_BASE_LO);
    check_register(REG_CTX_BASE_HI);
  endtask

  // Core side of the configuration takes a few cycles after the APB write
  task automatic set_base(input logic [39:0] base);
    // Either half may be written last, and each write must reach the core on its own
    if (random.percent(50)) begin
      apb_write(REG_CTX_BASE_LO, {base[31:6], 6'(random.word())});
      apb_write(REG_CTX_BASE_HI, {24'(random.word()), base[39:32]});
    end else begin
      apb_write(REG_CTX_BASE_HI, {24'(random.word()), base[39:32]});
      apb_write(REG_CTX_BASE_LO, {base[31:6], 6'(random.word())});
    end
    check_base_registers();
    repeat (30) @(posedge apb_clk);
    board.core_base = {base[39:6], 6'd0};
  endtask

  function automatic logic [39:0] random_base();
    logic [39:0] base;
    base = {random.word()[7:0], random.word()};
    base[39:38] = 2'b00;
    base[5:0] = '0;
    return base;
  endfunction

  // Register accesses beside the core traffic, reads mostly
  task automatic apb_traffic();
    logic [11:0] unmapped[4];
    unmapped[0] = 12'h010;
    unmapped[1] = 12'h7fc;
    unmapped[2] = 12'h104;
    unmapped[3] = 12'hffc;
    while (apb_background) begin
      repeat (random.range(10, 40)) @(posedge apb_clk);
      if (!apb_background || apb_rst_n !== 1'b1) continue;
      case (random.below(9))
        0: check_register(REG_ID);
        1: check_register(REG_CTX_BASE_LO);
        2: check_register(REG_CTX_BASE_HI);
        3: check_register(12'(REG_CTX_BASE_LO) | 12'(random.below(4)));
        4: check_register(unmapped[random.below(4)]);
        5: apb_write(unmapped[random.below(4)], random.word());
        6: apb_write(REG_ID, random.word());
        7: apb_write(REG_STATUS, 32'h0000_0100);
        default: check_register(REG_STATUS);
      endcase
    end
  endtask

  // Directed steps and updates

  function automatic int unsigned queue_step(input logic [1:0] op, input int handle, input int tag = -1);
    step_request_t request;
    request = source.make(op, handle);
    request.tag = tag;
    request.id = next_step_id++;
    step_queue.push_back(request);
    return request.id;
  endfunction

  function automatic int unsigned queue_commit(input int handle, input logic [31:0] distance,
                                               input logic [23:0] primitive_index, input int tag = -1);
    step_request_t request;
    request = source.make(OP_COMMIT, handle);
    request.payload[31:0] = distance;
    request.payload[55:32] = primitive_index;
    request.tag = tag;
    request.id = next_step_id++;
    step_queue.push_back(request);
    return request.id;
  endfunction

  task automatic wait_accepted(input int unsigned id, input int limit = 3000);
    int waited;
    waited = 0;
    while (!accepted_steps.exists(id)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        board.fail($sformatf("step %0d was not accepted within %0d cycles", id, limit));
        return;
      end
    end
  endtask

  function automatic bit answered(input int unsigned id);
    if (!accepted_steps.exists(id)) return 0;
    return accepted_steps[id].answered;
  endfunction

  task automatic wait_answered(input int unsigned id, input int limit = 5000);
    int waited;
    waited = 0;
    while (!answered(id)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        board.fail($sformatf("step %0d got no status within %0d cycles", id, limit));
        return;
      end
    end
  endtask

  task automatic do_step(input logic [1:0] op, input int handle, output int unsigned id);
    id = queue_step(op, handle);
    wait_accepted(id);
  endtask

  // Waits for the status; the model has judged it, and this also checks the code the test relies on
  task automatic step_expect(input logic [1:0] op, input int handle, input logic [2:0] code);
    int unsigned id;
    id = queue_step(op, handle);
    wait_accepted(id);
    wait_answered(id);
    expect_code(id, code);
  endtask

  function automatic void expect_code(input int unsigned id, input logic [2:0] code);
    rqc_step step;
    if (!accepted_steps.exists(id)) return;
    step = accepted_steps[id];
    if (code == CODE_BUSY && !step.busy_allowed)
      board.fail($sformatf("test expected busy for %s, the model does not allow it", step.describe()));
    if (code != CODE_BUSY && (!step.result_allowed || step.code != code))
      board.fail($sformatf("test expected %s for %s", code_name(code), step.describe()));
    if (step.deferred && !(step.transit_bound && code == CODE_BUSY))
      board.fail($sformatf("test expected %s for %s, whose outcome the bench left open", code_name(code), step.describe()));
    if (step.answered && step.answer != code)
      board.fail($sformatf("test expected %s for %s, the status was %s", code_name(code), step.describe(),
                           code_name(step.answer)));
  endfunction

  task automatic wait_context(input int handle, input int limit = 3000);
    int waited;
    waited = 0;
    while (board.context_owed(handle)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        board.fail($sformatf("context of handle 0x%03x did not reach the link within %0d cycles", handle, limit));
        return;
      end
    end
  endtask

  function automatic update_request_t make_update(input int handle, input int retire, input int start, input int sp);
    update_request_t request;
    logic [31:0] distance;
    distance = board.model.distance(handle);
    if (distance != 0) distance = distance - 32'(random.below(int'(distance[30:12]) + 1));
    request.id = next_update_id++;
    request.handle = handle;
    request.way = board.model.way[handle] < 0 ? 0 : board.model.way[handle];
    request.retire = retire;
    request.start = start;
    request.sp = sp;
    request.row = new_stack(random, sp, distance, 24'(random.word()));
    request.reserved = 108'({random.word(), random.word(), random.word(), random.word()});
    request.expect_drop = !board.model.update_applies(handle, request.way, sp, retire, start);
    request.after_step = -1;
    request.with_step = -1;
    return request;
  endfunction

  task automatic queue_update(input update_request_t request);
    board.updates_planned[request.handle]++;
    update_queue.push_back(request);
  endtask

  task automatic wait_update(input int unsigned id, input int limit = 3000);
    int waited;
    waited = 0;
    while (!updates_done.exists(id)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        board.fail($sformatf("update %0d was not accepted within %0d cycles", id, limit));
        return;
      end
    end
  endtask

  task automatic do_update(input int handle, input int retire, input int start, input int sp);
    update_request_t request;
    request = make_update(handle, retire, start, sp);
    queue_update(request);
    wait_update(request.id);
  endtask

  // Returns a pinned context to count zero
  task automatic release_context(input int handle, input int sp);
    if (board.model.fetch_count[handle] == 0) return;
    do_update(handle, board.model.fetch_count[handle], 0, sp);
  endtask

  task automatic pin(input int handle);
    step_expect(OP_PROCEED, handle, CODE_SENT);
    wait_context(handle);
  endtask

  task automatic init_handle(input int handle);
    step_expect(OP_INIT, handle, CODE_OK);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Lets the last update act, so that the next step's outcome no longer depends on its timing
  task automatic wait_update_window();
    idle(int'(UPDATE_WINDOW) + 2);
  endtask

  task automatic drain(input int limit = 20000);
    int waited;
    waited = 0;
    while (step_queue.size() != 0 || update_queue.size() != 0 || sh_step_valid || ix_upd_valid || !board.quiet() ||
           (auto_updates && iu.backlog() != 0)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        board.fail($sformatf("no quiet state within %0d cycles: %s, %0d held by the intersection unit", limit,
                             board.open_work(), iu.backlog()));
        return;
      end
    end
  endtask

  // Stops random traffic and lets every context return to count zero
  task automatic settle();
    traffic = TRAFFIC_NONE;
    ctx_ready_percent = 100;
    status_ready_percent = 100;
    mem_ready_percent = 100;
    long_holds = 0;
    drain();
  endtask

  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_core_ready(input int limit = 2000);
    int waited;
    waited = 0;
    while (sh_step_ready !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        board.fail("sh_step_ready did not rise after reset");
        return;
      end
    end
  endtask

  // Both resets from the start, APB released first, so both copies hold the reset values
  task automatic start_up();
    repeat (4) @(negedge apb_clk);
    apb_rst_n = 1'b1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    wait_core_ready();
    check_register(REG_ID);
    check_base_registers();
    idle(200);
    check_register(REG_STATUS);
  endtask

  function automatic int handle_in(input int bank, input int set, input int tag);
    return tag * SET_COUNT + set * 4 + bank;
  endfunction

  // Fills a set with fresh handles of the given tags
  task automatic init_tags(input int bank, input int set, input int first_tag, input int count);
    for (int tag = first_tag; tag < first_tag + count; tag++) begin
      // An eviction not yet seen at the memory port leaves the next init's outcome open
      if (tag >= first_tag + WAYS) drain();
      init_handle(handle_in(bank, set, tag));
    end
  endtask

  // Tests

  task automatic run_test();
    start_up();
    case (test)
      "workload": test_workload();
      "random": test_random(0);
      "backpressure": test_random(1);
      "queue_full": test_queue_full();
      "pinned": test_pinned();
      "evict_fill": test_evict_fill();
      "hazards": test_hazards();
      "errors": test_errors();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "cases": test_cases();
      default: board.fail($sformatf("unknown test %s", test));
    endcase
    final_checks();
  endtask

  task automatic final_checks();
    if (board.errors != 0) return;
    drain();
    apb_background = 0;
    while (!apb_idle) @(posedge apb_clk);
    check_register(REG_STATUS);
    check_register(REG_ID);
    check_base_registers();
  endtask

  // Sustained workload: hits and updates, then evictions, then mixed traffic
  task automatic test_workload();
    longint unsigned window_start;
    int unsigned steps_before;
    int unsigned updates_before;
    int unsigned evictions_before;
    int unsigned step_offers_before;
    int unsigned update_offers_before;
    int window;
    int step_rate;
    int update_rate;
    int evict_rate;
    int latency;

    set_base(random_base());
    board.directed_updates = 0;
    auto_updates = 1;
    iu.delay_min = 4;
    iu.delay_max = 24;
    iu.multi_percent = 30;
    iu.sp_zero_percent = 0;
    iu.backlog_limit = 20;

    // Every way of every set resident
    source.pool.delete();
    for (int set = 0; set < SET_COUNT; set++) begin
      for (int tag = 0; tag < WAYS; tag++) source.pool.push_back(handle_of(set, tag));
      init_tag_next[set] = WAYS;
    end
    foreach (source.pool[index]) void'(queue_step(OP_INIT, source.pool[index]));
    drain();

    // Proceeds that hit and updates, on different banks in every cycle
    iu.eager = 1;
    traffic = TRAFFIC_HITS;
    idle(400);
    board.latency_checked = 1;
    window_start = cycle;
    steps_before = board.steps_accepted;
    updates_before = board.updates_applied + board.updates_dropped;
    step_offers_before = step_offers;
    update_offers_before = update_offers;
    board.worst_hit_latency = 0;
    idle(2000);
    window = int'(cycle - window_start);
    step_rate = int'((board.steps_accepted - steps_before) * 100 / window);
    update_rate = int'((board.updates_applied + board.updates_dropped - updates_before) * 100 / window);
    $display("rqc_tb: steps offered in %0d and updates in %0d of the %0d cycles of the window",
             step_offers - step_offers_before, update_offers - update_offers_before, window);
    if (step_offers - step_offers_before < window || update_offers - update_offers_before < window)
      board.fail("the bench did not offer a step and an update in every cycle of the throughput window");
    latency = board.worst_hit_latency;
    board.latency_checked = 0;
    traffic = TRAFFIC_NONE;
    iu.eager = 0;
    drain();

    // Inits to absent handles in full sets, with memory always ready
    traffic = TRAFFIC_INITS;
    idle(200);
    window_start = cycle;
    evictions_before = board.evictions_done;
    step_offers_before = step_offers;
    idle(1200);
    window = int'(cycle - window_start);
    evict_rate = int'((board.evictions_done - evictions_before) * 100 / window);
    $display("rqc_tb: inits offered in %0d of the %0d cycles of the eviction window", step_offers - step_offers_before,
             window);
    if (step_offers - step_offers_before < window)
      board.fail("the bench did not offer an init in every cycle of the eviction window");
    traffic = TRAFFIC_NONE;
    drain();

    // Mixed traffic over the handles the phases above touched, for activity
    source.pool.delete();
    for (int set = 0; set < SET_COUNT; set++) begin
      for (int tag = 0; tag < init_tag_next[set]; tag++) source.pool.push_back(handle_of(set, tag));
    end
    iu.sp_zero_percent = 15;
    mem_latency_min = 6;
    mem_latency_max = 30;
    traffic = TRAFFIC_RANDOM;
    idle(3000);
    settle();

    $display("FIGURE step_rate_pct %0d", step_rate);
    $display("FIGURE update_rate_pct %0d", update_rate);
    $display("FIGURE evict_rate_pct %0d", evict_rate);
    $display("FIGURE hit_latency_cycles %0d", latency);
    $display("FIGURE cycles %0d", cycle);
    if (step_rate < 100) board.fail($sformatf("step rate %0d per 100 cycles, the limit is 100", step_rate));
    if (update_rate < 100) board.fail($sformatf("update rate %0d per 100 cycles, the limit is 100", update_rate));
    if (evict_rate < 50) board.fail($sformatf("eviction rate %0d per 100 cycles, the limit is 50", evict_rate));
    if (latency > HIT_LATENCY_LIMIT || board.hits_timed == 0)
      board.fail($sformatf("hit latency %0d cycles over %0d hits, the limit is %0d", latency, board.hits_timed,
                           HIT_LATENCY_LIMIT));
  endtask

  // Mixed traffic over a pool larger than the cache, with light or long backpressure
  task automatic test_random(input bit long);
    set_base(random_base());
    board.directed_updates = 0;
    auto_updates = 1;
    iu.delay_min = 1;
    iu.delay_max = long ? 60 : 30;
    iu.multi_percent = 35;
    iu.sp_zero_percent = 25;
    source.use_sets(24, 8);
    source.allow_open_outcomes = 1;
    if (long) begin
      long_holds = 1;
      mem_latency_min = 10;
      mem_latency_max = 120;
      mem_beat_gap = 20;
      ctx_ready_percent = 90;
      status_ready_percent = 90;
      mem_ready_percent = 90;
    end else begin
      mem_latency_min = 3;
      mem_latency_max = 40;
      mem_beat_gap = 3;
      ctx_ready_percent = 85;
      status_ready_percent = 85;
      mem_ready_percent = 80;
      step_offer_percent = 90;
    end
    apb_background = 1;
    fork
      apb_traffic();
    join_none
    traffic = TRAFFIC_RANDOM;
    idle(long ? 9000 : 7000);
    settle();
    apb_background = 0;
  endtask

  // Misses with memory stalled: they must not hold back other handles, and they fill the
  // 32-entry replay queue, after which nothing more may enter
  task automatic test_queue_full();
    int absent[$];
    int resident[$];
    int unsigned ids[$];
    int unsigned hit;
    int unsigned extra;
    int waited;

    set_base(random_base());
    board.directed_updates = 1;

    // Full sets with two contexts of each in memory; each miss there needs an eviction
    for (int set = 0; set < 4; set++) init_tags(set, 2, 0, WAYS + 2);
    drain();
    for (int set = 0; set < 4; set++) begin
      for (int tag = 0; tag < WAYS + 2; tag++) begin
        int handle;
        handle = handle_in(set, 2, tag);
        if (board.location[handle] == LOC_ABSENT && board.model.live[handle]) absent.push_back(handle);
      end
    end
    init_handle(handle_in(0, 9, 0));
    mem_hold_cycles = 1000000;
    idle(4);
    ids.delete();
    foreach (absent[index]) ids.push_back(queue_commit(absent[index], board.model.distance(absent[index]) >> 1, 24'(index)));
    hit = queue_step(OP_PROCEED, handle_in(0, 9, 0));
    wait_answered(hit, 600);
    if (!answered(hit))
      board.fail($sformatf("with memory stalled, %0d misses that need evictions held back a hit to another handle",
                           absent.size()));
    mem_hold_cycles = 0;
    drain();
    release_context(handle_in(0, 9, 0), 1);
    drain();

    // Sets with one free way and one context in memory; its misses need no eviction
    absent.delete();
    for (int set = 0; set < 8; set++) begin
      int bank;
      int index;
      int handles[$];
      bank = set % 4;
      index = set / 4 + 5;
      handles.delete();
      for (int tag = 0; tag <= WAYS; tag++) handles.push_back(handle_in(bank, index, tag));
      for (int tag = 0; tag < WAYS; tag++) init_handle(handles[tag]);
      for (int tag = 1; tag < WAYS; tag++) pin(handles[tag]);
      init_handle(handles[WAYS]);
      drain();
      step_expect(OP_ABORT, handles[WAYS], CODE_OK);
      for (int tag = 1; tag < WAYS; tag++) release_context(handles[tag], 2);
      if (board.location[handles[0]] != LOC_ABSENT) board.fail("the only unpinned context of a set was not evicted");
      absent.push_back(handles[0]);
      resident.push_back(handles[1]);
    end
    wait_update_window();
    drain();

    // The misses are offered back to back, so every queue entry is written in a busy cycle
    mem_hold_cycles = 1000000;
    idle(4);
    ids.delete();
    for (int index = 0; index < QUEUE_ENTRIES; index++) begin
      int handle;
      handle = absent[index % absent.size()];
      if (index < QUEUE_ENTRIES - absent.size())
        ids.push_back(queue_commit(handle, board.model.distance(handle) - 32'(index + 1), 24'(index)));
      else
        ids.push_back(queue_step(OP_PROCEED, handle));
    end
    foreach (ids[index]) wait_accepted(ids[index], 400);

    // The queue now holds a step for every entry, so nothing more may enter
    extra = queue_step(OP_PROCEED, resident[0]);
    waited = 0;
    while (waited < 300) begin
      @(posedge clk);
      waited++;
      if (accepted_steps.exists(extra)) begin
        board.fail("a step was accepted while the 32-entry replay queue was full");
        break;
      end
    end
    foreach (ids[index]) begin
      if (answered(ids[index])) board.fail($sformatf("step %0d was answered while memory was stalled", ids[index]));
    end

    mem_hold_cycles = 0;
    wait_accepted(extra);
    drain();
    foreach (absent[index]) release_context(absent[index], 2);
    release_context(resident[0], 2);
    drain();
  endtask

  // Every way of a set pinned, and an abort of a pinned context
  task automatic test_pinned();
    int handles[$];
    int spare;
    int bank;
    int set;

    set_base(random_base());
    board.directed_updates = 1;
    bank = random.below(4);
    set = random.below(16);
    for (int tag = 0; tag < WAYS; tag++) handles.push_back(handle_in(bank, set, tag));
    spare = handle_in(bank, set, WAYS + 3);
    foreach (handles[index]) init_handle(handles[index]);
    foreach (handles[index]) pin(handles[index]);

    step_expect(OP_INIT, spare, CODE_BUSY);
    step_expect(OP_PROCEED, handles[0], CODE_BUSY);
    step_expect(OP_COMMIT, handles[1], CODE_BUSY);
    step_expect(OP_INIT, handles[2], CODE_BUSY);

    // Abort while pinned: the way stays until the count returns to zero
    step_expect(OP_ABORT, handles[0], CODE_OK);
    step_expect(OP_PROCEED, handles[0], CODE_BUSY);
    step_expect(OP_INIT, handles[0], CODE_BUSY);
    step_expect(OP_ABORT, handles[0], CODE_OK);
    step_expect(OP_INIT, spare, CODE_BUSY);
    do_update(handles[0], 1, 2, 4);
    step_expect(OP_PROCEED, handles[0], CODE_BUSY);
    step_expect(OP_INIT, spare, CODE_BUSY);
    do_update(handles[0], 1, 0, 3);
    step_expect(OP_INIT, spare, CODE_BUSY);
    do_update(handles[0], 1, 0, 5);
    wait_update_window();

    // The freed way takes the next init without an eviction
    step_expect(OP_INIT, spare, CODE_OK);
    pin(spare);
    step_expect(OP_INIT, handle_in(bank, set, WAYS + 4), CODE_BUSY);
    step_expect(OP_ABORT, handles[0], CODE_OK);

    // An abort pending on one context must not free others when their counts return to zero,
    // whichever way, set and bank they are in
    step_expect(OP_ABORT, handles[1], CODE_OK);
    begin
      int others[$];
      for (int tag = 0; tag < WAYS; tag++) begin
        others.push_back(handle_in(bank, (set + 1) % 16, tag));
        others.push_back(handle_in((bank + 1) % 4, set, tag));
      end
      foreach (others[index]) init_handle(others[index]);
      foreach (others[index]) pin(others[index]);
      release_context(handles[WAYS - 1], 4);
      foreach (others[index]) release_context(others[index], 4);
      wait_update_window();
      step_expect(OP_PROCEED, handles[WAYS - 1], CODE_SENT);
      foreach (others[index]) step_expect(OP_PROCEED, others[index], CODE_SENT);
      wait_context(handles[WAYS - 1]);
      foreach (others[index]) wait_context(others[index]);
      foreach (others[index]) release_context(others[index], 0);
      wait_update_window();
      foreach (others[index]) step_expect(OP_PROCEED, others[index], CODE_DONE);
    end

    // A second abort, released by a multi-fetch update chain
    step_expect(OP_ABORT, handles[1], CODE_OK);
    do_update(handles[1], 0, 2, 2);
    step_expect(OP_COMMIT, handles[1], CODE_BUSY);
    do_update(handles[1], 3, 0, 0);
    wait_update_window();
    step_expect(OP_INIT, handles[1], CODE_OK);
    step_expect(OP_PROCEED, handles[1], CODE_SENT);
    wait_context(handles[1]);

    foreach (handles[index]) release_context(handles[index], 1 + index);
    release_context(spare, 0);
    step_expect(OP_PROCEED, spare, CODE_DONE);
    drain();

    // Every way of every set pinned and all but one per set aborted: the one left, released,
    // must stay resident. The way left moves from set to set and from round to round, so
    // that every way holds a pending abort while ways of every number are released.
    for (int round = 0; round < WAYS; round++) begin
      core_reset(8);
      wait_core_ready();
      handles.delete();
      for (int set = 0; set < SET_COUNT; set++) begin
        for (int tag = 0; tag < WAYS; tag++) handles.push_back(handle_of(set, tag));
      end
      foreach (handles[index]) void'(queue_step(OP_INIT, handles[index]));
      drain();
      foreach (handles[index]) void'(queue_step(OP_PROCEED, handles[index]));
      drain();
      foreach (handles[index]) begin
        if (index % WAYS != (index / WAYS + round) % WAYS) void'(queue_step(OP_ABORT, handles[index]));
      end
      drain();
      foreach (handles[index]) begin
        if (index % WAYS == (index / WAYS + round) % WAYS) queue_update(make_update(handles[index], 1, 0, 2));
      end
      drain();
      wait_update_window();
      foreach (handles[index]) begin
        if (index % WAYS != (index / WAYS + round) % WAYS) continue;
        if (board.location[handles[index]] != LOC_RESIDENT)
          board.fail($sformatf("handle 0x%03x left its way without an abort", handles[index]));
        void'(queue_step(OP_PROCEED, handles[index]));
      end
      drain();
    end
    foreach (handles[index]) if (board.model.fetch_count[handles[index]] > 0) queue_update(make_update(handles[index], 1, 0, 1));
    drain();
  endtask

  // Leaves the first handle of a set evicted with the given SP and the next WAYS - 1 pinned
  task automatic evict_first(input int bank, input int set, input int sp, output int handles[$]);
    handles.delete();
    for (int tag = 0; tag <= WAYS; tag++) handles.push_back(handle_in(bank, set, tag));
    for (int tag = 0; tag < WAYS; tag++) init_handle(handles[tag]);
    pin(handles[0]);
    do_update(handles[0], 1, 0, sp);
    for (int tag = 1; tag < WAYS; tag++) pin(handles[tag]);
    wait_update_window();
    init_handle(handles[WAYS]);
    drain();
    if (board.location[handles[0]] != LOC_ABSENT) board.fail("the only unpinned context of a set was not evicted");
  endtask

  task automatic release_all(input int handles[$], input int sp);
    foreach (handles[index]) release_context(handles[index], sp);
    wait_update_window();
  endtask

  // Eviction and fill of one handle, and the cases around them
  task automatic test_evict_fill();
    int handles[$];
    int unsigned id;
    int unsigned proceed_id;
    int bank;
    int set;
    int first;
    int second;
    int waited;

    set_base(random_base());
    board.directed_updates = 1;
    bank = random.below(4);
    set = random.below(4);

    // A context evicted with SP = 3 resumes with SP = 3, and the fill evicts the only unpinned way
    evict_first(bank, set, 3, handles);
    step_expect(OP_PROCEED, handles[0], CODE_SENT);
    wait_context(handles[0]);
    if (board.location[handles[WAYS]] != LOC_ABSENT) board.fail("the fill did not take the way of the only unpinned context");
    release_all(handles, 3);
    drain();

    // An init and an abort of a handle whose eviction is held at the memory port
    set = set + 4;
    handles.delete();
    for (int tag = 0; tag <= WAYS; tag++) handles.push_back(handle_in(bank, set, tag));
    for (int tag = 0; tag < WAYS; tag++) init_handle(handles[tag]);
    for (int tag = 1; tag < WAYS; tag++) pin(handles[tag]);
    mem_hold_cycles = 1000000;
    init_handle(handles[WAYS]);
    waited = 0;
    while (board.location[handles[0]] != LOC_EVICTING && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (board.location[handles[0]] != LOC_EVICTING) board.fail("no eviction write was offered for the unpinned context");
    step_expect(OP_INIT, handles[0], CODE_BUSY);
    step_expect(OP_ABORT, handles[0], CODE_BUSY);
    proceed_id = queue_step(OP_PROCEED, handles[0]);
    wait_accepted(proceed_id);
    step_expect(OP_INIT, handles[0], CODE_BUSY);
    idle(20);
    if (answered(proceed_id)) board.fail("a proceed to a handle in eviction was answered before memory moved");
    mem_hold_cycles = 0;
    wait_answered(proceed_id);
    expect_code(proceed_id, CODE_SENT);
    wait_context(handles[0]);
    release_all(handles, 4);
    drain();

    // Two queued handles that need the one free way: the second takes it after the first's
    // queued commits were replayed, so its eviction carries them
    set = set + 4;
    evict_first(bank, set, 2, handles);
    first = handles[0];
    pin(handles[WAYS]);
    release_context(handles[1], 2);
    wait_update_window();
    handles.push_back(handle_in(bank, set, WAYS + 1));
    init_handle(handles[WAYS + 1]);
    drain();
    second = handles[1];
    if (board.location[second] != LOC_ABSENT) board.fail("the second chosen context was not evicted");
    step_expect(OP_ABORT, handles[WAYS + 1], CODE_OK);
    wait_update_window();
    id = queue_commit(first, board.model.distance(first) >> 2, 24'h00c0de);
    void'(queue_commit(first, board.model.distance(first) >> 3, 24'h00beef));
    proceed_id = queue_step(OP_PROCEED, second);
    wait_answered(proceed_id);
    expect_code(proceed_id, CODE_SENT);
    wait_context(second);
    if (board.outstanding_count[first] != 0) begin
      // The second was filled first, so the first waits for a way that only an update frees
      release_context(second, 2);
    end
    drain();
    release_all(handles, 1);
    drain();

    // A commit, then a proceed, to a handle whose steps are queued
    set = set + 4;
    evict_first(bank, set, 5, handles);
    id = queue_commit(handles[0], board.model.distance(handles[0]) >> 1, 24'h0a0a0a);
    proceed_id = queue_step(OP_PROCEED, handles[0]);
    wait_answered(proceed_id);
    expect_code(id, CODE_OK);
    expect_code(proceed_id, CODE_SENT);
    wait_context(handles[0]);
    release_all(handles, 1);
    drain();

    // The same with SP = 0, so the proceed returns the committed hit
    bank = (bank + 1) % 4;
    evict_first(bank, set, 0, handles);
    id = queue_commit(handles[0], board.model.distance(handles[0]) >> 1, 24'h123456);
    proceed_id = queue_step(OP_PROCEED, handles[0]);
    wait_answered(proceed_id);
    expect_code(id, CODE_OK);
    expect_code(proceed_id, CODE_DONE);
    release_all(handles, 1);
    drain();

    // A proceed that joins the queue while its handle's fill is in flight keeps the filled
    // way, although another handle of the set waits for one
    bank = (bank + 1) % 4;
    evict_first(bank, set, 4, handles);
    first = handles[0];
    pin(handles[WAYS]);
    release_context(handles[1], 2);
    wait_update_window();
    handles.push_back(handle_in(bank, set, WAYS + 1));
    init_handle(handles[WAYS + 1]);
    drain();
    second = handles[1];
    step_expect(OP_ABORT, handles[WAYS + 1], CODE_OK);
    wait_update_window();
    if (board.location[first] != LOC_ABSENT || board.location[second] != LOC_ABSENT)
      board.fail("the two chosen contexts were not both in memory");
    id = queue_commit(first, board.model.distance(first) >> 1, 24'h00f00d);
    waited = 0;
    while (board.location[first] != LOC_FILLING && waited < 300) begin
      @(posedge clk);
      waited++;
    end
    proceed_id = queue_step(OP_PROCEED, first);
    void'(queue_commit(second, board.model.distance(second) >> 1, 24'h00cafe));
    wait_answered(proceed_id);
    expect_code(proceed_id, CODE_SENT);
    wait_context(first);
    release_context(first, 2);
    drain();
    release_all(handles, 1);
    drain();
  endtask

  // Requests that meet on one bank or one handle
  task automatic test_hazards();
    int pinned_handles[$];
    int bank;
    int target;
    int other;
    int unsigned id;
    int unsigned update_ids[$];
    update_request_t request;

    set_base(random_base());
    board.directed_updates = 1;
    bank = random.below(4);

    // Three pinned contexts on the bank give updates to send
    for (int set = 0; set < 3; set++) begin
      pinned_handles.push_back(handle_in(bank, set, 1));
      init_handle(pinned_handles[set]);
    end
    target = handle_in(bank, 5, 0);
    init_handle(target);

    for (int round = 0; round < 2; round++) begin
      foreach (pinned_handles[index]) pin(pinned_handles[index]);
      update_ids.delete();

      // A commit or an evicting init, then an update on its bank in each of the next three cycles
      if (round == 0) begin
        id = queue_commit(target, board.model.distance(target) >> 1, 24'h0c0c0c);
      end else begin
        for (int tag = 1; tag <= WAYS; tag++) init_handle(handle_in(bank, 5, tag));
        drain();
        id = queue_step(OP_INIT, handle_in(bank, 5, WAYS + 1));
      end
      foreach (pinned_handles[index]) begin
        request = make_update(pinned_handles[index], 1, 0, 2 + index);
        request.after_step = int'(id);
        update_ids.push_back(request.id);
        queue_update(request);
      end
      wait_accepted(id);
      foreach (update_ids[index]) wait_update(update_ids[index]);
      wait_answered(id);
      expect_code(id, CODE_OK);
      drain();
      step_expect(OP_PROCEED, round == 0 ? target : handle_in(bank, 5, WAYS + 1), CODE_SENT);
      foreach (pinned_handles[index]) begin
        step_expect(OP_PROCEED, pinned_handles[index], CODE_SENT);
        wait_context(pinned_handles[index]);
        release_context(pinned_handles[index], 3);
      end
      wait_context(round == 0 ? target : handle_in(bank, 5, WAYS + 1));
      release_context(round == 0 ? target : handle_in(bank, 5, WAYS + 1), 4);
      drain();
    end

    // Commits on one bank between misses of that bank whose fills need victims, so that victim
    // reads and fill writes meet the commits' second cycles
    begin
      int missing[$];
      for (int set = 12; set < 16; set++) init_tags(bank, set, 0, WAYS + 2);
      drain();
      for (int set = 12; set < 16; set++) begin
        for (int tag = 0; tag < WAYS + 2; tag++) begin
          if (board.location[handle_in(bank, set, tag)] == LOC_ABSENT) missing.push_back(handle_in(bank, set, tag));
        end
      end
      foreach (missing[index]) begin
        void'(queue_commit(missing[index], board.model.distance(missing[index]) >> 1, 24'(index)));
        void'(queue_commit(target, board.model.distance(target) - 32'(index + 1), 24'(index + 16)));
      end
      id = queue_step(OP_PROCEED, target);
      wait_answered(id);
      expect_code(id, CODE_SENT);
      wait_context(target);
      release_context(target, 0);
      wait_update_window();
      step_expect(OP_PROCEED, target, CODE_DONE);
      drain();
    end

    // A commit, then a proceed with SP = 0 on the same handle, back to back
    other = handle_in((bank + 1) % 4, 9, 2);
    init_handle(other);
    pin(other);
    release_context(other, 0);
    wait_update_window();
    void'(queue_commit(other, board.model.distance(other) >> 1, 24'h5a5a5a));
    id = queue_step(OP_PROCEED, other);
    wait_answered(id);
    expect_code(id, CODE_DONE);
    void'(queue_commit(other, board.model.distance(other), 24'h000001));
    void'(queue_commit(other, board.model.distance(other) + 1, 24'h000002));
    id = queue_step(OP_PROCEED, other);
    wait_answered(id);
    expect_code(id, CODE_DONE);

    // The SP of one context leaves the others of its bank and set alone
    begin
      int neighbours[$];
      neighbours.push_back(handle_in((bank + 3) % 4, 2, 5));
      neighbours.push_back(handle_in((bank + 3) % 4, 2, 6));
      neighbours.push_back(handle_in((bank + 3) % 4, 7, 5));
      foreach (neighbours[index]) init_handle(neighbours[index]);
      pin(neighbours[0]);
      release_context(neighbours[0], 0);
      wait_update_window();
      step_expect(OP_PROCEED, neighbours[1], CODE_SENT);
      step_expect(OP_PROCEED, neighbours[2], CODE_SENT);
      step_expect(OP_PROCEED, neighbours[0], CODE_DONE);
      wait_context(neighbours[1]);
      wait_context(neighbours[2]);
      release_context(neighbours[1], 0);
      release_context(neighbours[2], 6);
      wait_update_window();
      step_expect(OP_PROCEED, neighbours[0], CODE_DONE);
      step_expect(OP_PROCEED, neighbours[1], CODE_DONE);
      step_expect(OP_PROCEED, neighbours[2], CODE_SENT);
      wait_context(neighbours[2]);
      release_context(neighbours[2], 3);
    end

    // Back-to-back steps on one handle
    other = handle_in((bank + 2) % 4, 11, 3);
    void'(queue_step(OP_INIT, other));
    id = queue_step(OP_PROCEED, other);
    void'(queue_step(OP_PROCEED, other));
    void'(queue_step(OP_COMMIT, other));
    void'(queue_step(OP_INIT, other));
    void'(queue_step(OP_ABORT, other));
    void'(queue_step(OP_PROCEED, other));
    wait_answered(id);
    expect_code(id, CODE_SENT);
    drain();
    release_context(other, 2);
    wait_update_window();
    void'(queue_step(OP_INIT, other));
    void'(queue_commit(other, 32'h4000_0000, 24'h111111));
    void'(queue_commit(other, 32'h3f80_0000, 24'h222222));
    void'(queue_commit(other, 32'h3f80_0000, 24'h333333));
    id = queue_step(OP_PROCEED, other);
    void'(queue_step(OP_ABORT, other));
    void'(queue_step(OP_INIT, other));
    wait_answered(id);
    expect_code(id, CODE_SENT);
    drain();
    release_context(other, 1);
    wait_update_window();
    void'(queue_step(OP_INIT, other));
    void'(queue_step(OP_ABORT, other));
    void'(queue_step(OP_INIT, other));
    id = queue_step(OP_PROCEED, other);
    wait_answered(id);
    expect_code(id, CODE_SENT);
    wait_context(other);
    release_context(other, 5);
    drain();

    // A step and an update on one bank in one cycle, then on one handle
    target = handle_in(bank, 12, 4);
    other = handle_in(bank, 13, 4);
    init_handle(target);
    init_handle(other);
    pin(target);
    request = make_update(target, 1, 0, 6);
    id = next_step_id;
    request.with_step = int'(id);
    queue_update(request);
    void'(queue_commit(other, 32'h0100_0000, 24'h777777));
    wait_update(request.id);
    wait_accepted(id);
    if (!same_cycle(id, request.id))
      board.fail("the step and the update of one bank did not meet in one cycle");
    drain();
    pin(target);
    request = make_update(target, 1, 0, 4);
    id = next_step_id;
    request.with_step = int'(id);
    queue_update(request);
    void'(queue_step(OP_PROCEED, target));
    wait_update(request.id);
    wait_accepted(id);
    if (!same_cycle(id, request.id)) board.fail("the step and the update of one handle did not meet in one cycle");
    wait_answered(id);
    expect_code(id, CODE_SENT);
    wait_context(target);
    release_context(target, 1);
    step_expect(OP_PROCEED, other, CODE_SENT);
    wait_context(other);
    release_context(other, 1);
    drain();
  endtask

  function automatic bit same_cycle(input int unsigned step_id, input int unsigned update_id);
    if (!accepted_steps.exists(step_id) || !update_cycle.exists(update_id)) return 0;
    return accepted_steps[step_id].accepted_cycle == update_cycle[update_id];
  endfunction

  // Dropped updates set UPD_ERR and change nothing
  task automatic expect_update_error(input int handle, input int retire, input int start, input int sp,
                                     input int way_offset, input int name_handle);
    update_request_t request;
    logic [31:0] value;
    request = make_update(handle, retire, start, sp);
    request.handle = name_handle;
    request.way = (request.way + way_offset) % 4;
    request.expect_drop = 1;
    if (board.model.update_applies(name_handle, request.way, sp, retire, start))
      board.fail($sformatf("error case on handle 0x%03x would be applied", name_handle));
    queue_update(request);
    wait_update(request.id);
    repeat (20) @(posedge apb_clk);
    apb_read(REG_STATUS, value);
    if (!value[STATUS_UPD_ERR]) board.fail($sformatf("UPD_ERR not set after a dropped update (STATUS 0x%08x)", value));
    board.check_status(value, $realtime, 0.0);
    apb_write(REG_STATUS, 32'h0000_0001);
    repeat (20) @(posedge apb_clk);
    apb_read(REG_STATUS, value);
    if (value[STATUS_UPD_ERR]) board.fail($sformatf("UPD_ERR still set after it was cleared (STATUS 0x%08x)", value));
    board.check_status(value, $realtime, 0.0);
  endtask

  task automatic test_errors();
    int handle;
    int neighbour;
    int idle_handle;
    int freed;
    int bank;
    logic [31:0] value;

    set_base(random_base());
    board.directed_updates = 1;
    bank = random.below(4);
    handle = handle_in(bank, 6, 0);
    neighbour = handle_in(bank, 6, 1);
    idle_handle = handle_in(bank, 6, 2);
    freed = handle_in(bank, 7, 0);
    init_handle(handle);
    init_handle(neighbour);
    init_handle(idle_handle);
    init_handle(freed);
    pin(handle);
    pin(neighbour);
    check_register(REG_STATUS);

    // Count would pass three, retire above the count
    expect_update_error(handle, 0, 3, 2, 0, handle);
    expect_update_error(handle, 2, 0, 2, 0, handle);
    do_update(handle, 1, 2, 3);
    expect_update_error(handle, 1, 3, 2, 0, handle);
    expect_update_error(handle, 3, 0, 2, 0, handle);

    // SP above six
    expect_update_error(handle, 1, 0, 7, 0, handle);

    // Way of another handle, a way the set does not have, and a tag that is not in the named way
    expect_update_error(handle, 1, 0, 2, board.model.way[neighbour] - board.model.way[handle] + 4, handle);
    if (WAYS < 4) expect_update_error(handle, 1, 0, 2, 3 - board.model.way[handle], handle);
    expect_update_error(handle, 1, 0, 2, 0, handle_in(bank, 6, 9));

    // Count zero, and a way that was freed
    expect_update_error(idle_handle, 1, 0, 2, 0, idle_handle);
    pin(freed);
    step_expect(OP_ABORT, freed, CODE_OK);
    release_context(freed, 1);
    wait_update_window();
    expect_update_error(freed, 1, 0, 2, 0, freed);

    // Nothing changed: the counts and rows are as before the dropped updates
    step_expect(OP_PROCEED, handle, CODE_BUSY);
    step_expect(OP_PROCEED, idle_handle, CODE_SENT);
    wait_context(idle_handle);
    do_update(handle, 1, 0, 3);
    step_expect(OP_PROCEED, handle, CODE_BUSY);
    do_update(handle, 1, 0, 3);
    step_expect(OP_PROCEED, handle, CODE_SENT);
    wait_context(handle);
    release_context(handle, 1);
    release_context(neighbour, 1);
    release_context(idle_handle, 1);
    drain();
    repeat (20) @(posedge apb_clk);
    apb_read(REG_STATUS, value);
    board.check_status(value, $realtime, 0.0);
  endtask

  // Core reset alone in mid-traffic
  task automatic test_reset_core();
    logic [39:0] base;
    logic [31:0] value;
    int unsigned id;
    update_request_t request;
    bit error;
    int waits;

    base = random_base();
    set_base(base);
    board.directed_updates = 0;
    auto_updates = 1;
    iu.delay_max = 30;
    source.use_sets(16, 8);
    mem_latency_min = 4;
    mem_latency_max = 60;
    ctx_ready_percent = 90;
    status_ready_percent = 90;
    mem_ready_percent = 85;

    for (int round = 0; round < 2; round++) begin
      traffic = TRAFFIC_RANDOM;
      idle(1500);
      traffic = TRAFFIC_NONE;

      @(negedge clk);
      rst_n = 1'b0;
      repeat (12 + round * 9) @(negedge clk);

      // A step and an update wait at the port as the reset ends, and an APB read follows
      id = next_step_id;
      void'(queue_step(OP_INIT, handle_in(round, 3, 5)));
      request = make_update(handle_in(round, 4, 6), 1, 0, 1);
      request.expect_drop = 1;
      queue_update(request);
      rst_n = 1'b1;
      fork
        begin
          apb_access(0, REG_CTX_BASE_LO, '0, value, error, waits);
          if (waits != 0) board.fail($sformatf("APB access after core reset took %0d wait states", waits));
          if (value !== {base[31:6], 6'd0}) board.fail($sformatf("CTX_BASE_LO reads 0x%08x after core reset", value));
        end
        begin
          repeat (6) @(negedge clk);
          if (!updates_done.exists(request.id)) board.fail("the update waiting as the core reset ended was not taken");
        end
      join
      wait_accepted(id, 2000);
      wait_answered(id);
      expect_code(id, CODE_OK);
      check_register(REG_CTX_BASE_HI);

      // The update after reset named no context
      repeat (20) @(posedge apb_clk);
      apb_read(REG_STATUS, value);
      if (!value[STATUS_UPD_ERR] || !value[STATUS_CORE_READY])
        board.fail($sformatf("STATUS reads 0x%08x after the dropped update", value));
      apb_write(REG_STATUS, 32'h0000_0003);
      repeat (20) @(posedge apb_clk);
      check_register(REG_STATUS);
    end

    // Traffic after reset must use the kept CTX_BASE
    traffic = TRAFFIC_RANDOM;
    idle(1500);
    settle();
  endtask

  // APB reset alone in mid-traffic, one cut by a core reset, and both together
  task automatic test_reset_apb();
    logic [39:0] base;
    logic [31:0] value;
    bit error;
    int waits;

    base = random_base();
    set_base(base);
    board.directed_updates = 0;
    auto_updates = 1;
    source.use_sets(16, 8);
    mem_latency_max = 40;
    ctx_ready_percent = 90;
    status_ready_percent = 90;
    traffic = TRAFFIC_RANDOM;
    idle(600);

    // APB reset alone: the core goes on, and the first access waits for the reload
    @(negedge apb_clk);
    apb_rst_n = 1'b0;
    repeat (6) @(negedge apb_clk);
    apb_rst_n = 1'b1;
    apb_access(0, REG_CTX_BASE_LO, '0, value, error, waits);
    if (waits == 0) board.fail("the first APB access after an APB reset did not wait for the reload");
    if (value !== {base[31:6], 6'd0}) board.fail($sformatf("CTX_BASE_LO reads 0x%08x after APB reset, the core holds 0x%08x",
                                                            value, {base[31:6], 6'd0}));
    check_base_registers();
    repeat (20) @(posedge apb_clk);
    check_register(REG_STATUS);
    idle(600);
    settle();

    // An APB reset whose reload is cut by a core reset ends with the reset values
    traffic = TRAFFIC_RANDOM;
    idle(300);
    @(negedge apb_clk);
    apb_rst_n = 1'b0;
    repeat (5) @(negedge apb_clk);
    apb_rst_n = 1'b1;
    @(negedge clk);
    traffic = TRAFFIC_NONE;
    rst_n = 1'b0;
    fork
      begin
        repeat (300) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        // No APB access waits on a core in reset
        repeat (4) @(negedge apb_clk);
        apb_access(0, REG_CTX_BASE_LO, '0, value, error, waits);
        if (value !== 32'd0) board.fail($sformatf("CTX_BASE_LO reads 0x%08x during the core reset", value));
      end
    join
    apb_base = '0;
    board.core_base = '0;
    wait_core_ready();
    check_base_registers();
    check_register(REG_STATUS);
    traffic = TRAFFIC_RANDOM;
    idle(1000);
    traffic = TRAFFIC_NONE;

    // Both resets together, from a new base
    core_reset(10);
    wait_core_ready();
    base = random_base();
    set_base(base);
    traffic = TRAFFIC_RANDOM;
    idle(600);
    traffic = TRAFFIC_NONE;
    @(negedge apb_clk);
    apb_rst_n = 1'b0;
    rst_n = 1'b0;
    repeat (4) @(negedge apb_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    apb_base = '0;
    board.core_base = '0;
    wait_core_ready();
    apb_access(0, REG_CTX_BASE_HI, '0, value, error, waits);
    if (value !== 32'd0) board.fail($sformatf("CTX_BASE_HI reads 0x%08x after both resets", value));
    check_base_registers();
    traffic = TRAFFIC_RANDOM;
    idle(1000);
    settle();
  endtask

  // Scenario files

  function automatic int parse_number(input string token, output bit ok);
    int value;
    ok = 1;
    if (token.len() > 2 && (token.substr(0, 1) == "0x" || token.substr(0, 1) == "0X")) begin
      value = token.substr(2, token.len() - 1).atohex();
    end else begin
      value = token.atoi();
      if (token != $sformatf("%0d", value)) ok = 0;
    end
    return value;
  endfunction

  function automatic int split(input string line, output string words[$]);
    string word;
    words.delete();
    word = "";
    for (int index = 0; index < line.len(); index++) begin
      byte character;
      character = line[index];
      if (character == "#") break;
      if (character == " " || character == "\t" || character == "\n" || character == 8'h0d) begin
        if (word.len() != 0) words.push_back(word);
        word = "";
      end else begin
        word = {word, string'(character)};
      end
    end
    if (word.len() != 0) words.push_back(word);
    return words.size();
  endfunction

  task automatic read_lines(input string path, output string lines[$]);
    int file;
    string line;
    lines.delete();
    file = $fopen(path, "r");
    if (file == 0) begin
      board.fail($sformatf("cannot open %s", path));
      return;
    end
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0) break;
      lines.push_back(line);
    end
    $fclose(file);
  endtask

  // A step waits for any open outcome on its handle; an update waits for its handle's context
  task automatic scenario_step(input logic [1:0] op, input int handle, input int tag, input logic [31:0] distance,
                               input logic [23:0] primitive_index, input update_request_t follow, input bit has_follow);
    int unsigned id;
    int waited;
    waited = 0;
    while ((board.ambiguous[handle] || board.allocation_open(handle)) && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    if (op == OP_COMMIT) id = queue_commit(handle, distance, primitive_index, tag);
    else id = queue_step(op, handle, tag);
    if (has_follow) begin
      follow.after_step = int'(id);
      queue_update(follow);
    end
    wait_accepted(id, 5000);
  endtask

  task automatic wait_update_ready(input int handle);
    int waited;
    waited = 0;
    while ((board.context_owed(handle) || board.outstanding_count[handle] != 0) && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
  endtask

  // An eviction write can leave after the status of the init that chose it
  task automatic wait_victim(input int handle);
    int waited;
    waited = 0;
    while (board.expected_victim[set_of(handle)] >= 0 && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
  endtask

  task automatic run_case(input string path);
    string lines[$];
    string words[$];
    string next_words[$];
    int line_number;
    bit ok;
    bit all_ok;
    int values[5];
    update_request_t follow;
    bit has_follow;
    int errors_before;

    errors_before = board.errors;
    read_lines(path, lines);
    $display("rqc_tb: case %s, %0d lines", path, lines.size());
    line_number = 0;
    while (line_number < lines.size()) begin
      int count;
      string command;
      count = split(lines[line_number], words);
      line_number++;
      if (count == 0) continue;
      command = words[0];
      all_ok = 1;
      for (int index = 1; index < count && index <= 5; index++) begin
        values[index - 1] = parse_number(words[index], ok);
        all_ok &= ok;
      end
      if (!all_ok) begin
        board.fail($sformatf("%s line %0d: cannot read a number in '%s'", path, line_number, lines[line_number - 1]));
        continue;
      end

      // An update right after a step is offered in the cycle after the step is taken
      has_follow = 0;
      if (command inside {"init", "proceed", "commit", "abort"} && line_number < lines.size()) begin
        if (split(lines[line_number], next_words) >= 4 && next_words[0] == "update") begin
          int update_values[4];
          bit update_ok;
          update_ok = 1;
          for (int index = 1; index < next_words.size() && index <= 4; index++) begin
            update_values[index - 1] = parse_number(next_words[index], ok);
            update_ok &= ok;
          end
          if (update_ok && update_values[0] != values[0]) begin
            follow = make_update(update_values[0], update_values[1], update_values[2],
                                 next_words.size() > 4 ? update_values[3] : random.range(1, MAX_SP));
            has_follow = 1;
            line_number++;
          end
        end
      end

      case (command)
        "init": if (count == 3) scenario_step(OP_INIT, values[0], values[1], 0, 0, follow, has_follow);
                else board.fail($sformatf("%s line %0d: init takes a handle and a tag", path, line_number));
        "proceed": if (count == 3) scenario_step(OP_PROCEED, values[0], values[1], 0, 0, follow, has_follow);
                   else board.fail($sformatf("%s line %0d: proceed takes a handle and a tag", path, line_number));
        "commit": if (count == 5) scenario_step(OP_COMMIT, values[0], values[1], values[2], 24'(values[3]), follow, has_follow);
                  else board.fail($sformatf("%s line %0d: commit takes a handle, a tag, a distance and a primitive_index", path,
                                            line_number));
        "abort": if (count == 3) scenario_step(OP_ABORT, values[0], values[1], 0, 0, follow, has_follow);
                 else board.fail($sformatf("%s line %0d: abort takes a handle and a tag", path, line_number));
        "update": begin
          if (count == 4 || count == 5) begin
            update_request_t request;
            wait_update_ready(values[0]);
            request = make_update(values[0], values[1], values[2], count == 5 ? values[3] : random.range(1, MAX_SP));
            queue_update(request);
            wait_update(request.id, 5000);
          end else begin
            board.fail($sformatf("%s line %0d: update takes a handle, retire, start and an optional SP", path, line_number));
          end
        end
        "idle": if (count == 2) idle(values[0]);
                else board.fail($sformatf("%s line %0d: idle takes a cycle count", path, line_number));
        "mem_hold": if (count == 2) mem_hold_cycles = values[0];
                    else board.fail($sformatf("%s line %0d: mem_hold takes a cycle count", path, line_number));
        "ctx_hold": if (count == 2) ctx_hold_cycles = values[0];
                    else board.fail($sformatf("%s line %0d: ctx_hold takes a cycle count", path, line_number));
        "drain": drain();
        "expect_evict": if (count == 2) begin
                          wait_victim(values[0]);
                          board.expect_victim(values[0]);
                        end else board.fail($sformatf("%s line %0d: expect_evict takes a handle", path, line_number));
        default: board.fail($sformatf("%s line %0d: unknown command '%s'", path, line_number, command));
      endcase
      if (values[0] >= HANDLES && command inside {"init", "proceed", "commit", "abort", "update", "expect_evict"})
        board.fail($sformatf("%s line %0d: handle 0x%0x is out of range", path, line_number, values[0]));
    end
    drain();
    for (int set = 0; set < SET_COUNT; set++) begin
      if (board.expected_victim[set] >= 0)
        board.fail($sformatf("%s: no eviction of handle 0x%03x came", path, board.expected_victim[set]));
      board.expected_victim[set] = -1;
    end
    foreach (board.victims_due[index])
      board.fail($sformatf("%s: no eviction of handle 0x%03x came, which the pseudo-LRU bits chose", path,
                           board.victims_due[index]));
    board.victims_due.delete();
    $display("rqc_tb: case %s, %0d evictions followed from the pseudo-LRU bits", path, board.victims_checked);
    if (board.errors != errors_before) $display("rqc_tb: case %s failed", path);
  endtask

  task automatic test_cases();
    string index_lines[$];
    string words[$];
    int cases;
    set_base(random_base());
    board.directed_updates = 1;
    board.victim_tracking = 1;
    read_lines("tests/cases/index.txt", index_lines);
    cases = 0;
    foreach (index_lines[line]) begin
      if (split(index_lines[line], words) == 0) continue;
      if (cases != 0) begin
        core_reset(8);
        wait_core_ready();
      end
      run_case({"tests/cases/", words[0]});
      cases++;
    end
    if (cases == 0) board.fail("tests/cases/index.txt lists no case");
    $display("rqc_tb: %0d cases run", cases);
  endtask

endmodule
