// Waiting-miss and fill-read bounds of revision C0, bound into rqc to see queue and scoreboard
module rqc_c0_wait_check
  import rqc_c0_bounds_pkg::*;
#(
  parameter int WAYS = 3,
  parameter int ENTRY_BITS = 73
) (
  input logic                        clk,
  input logic                        reset,

  input logic                        valid_q [4][16][WAYS],
  input logic                        filling_q [4][16][WAYS],
  input logic [1:0]                  count_q [4][16][WAYS],
  input logic                        hold_q [4][16][WAYS],
  input logic                        commit_q [4][16][WAYS],
  input logic                        fill_space,
  input logic                        victim_space,
  input logic                        status_space,
  input logic                        link_space,

  input logic [31:0][ENTRY_BITS-1:0] entry,
  input logic [31:0]                 entry_valid_q,
  input logic [31:0]                 entry_head_q,
  input logic [31:0]                 entry_alloc_q,
  input logic [31:0]                 entry_set_first_q,
  input logic [31:0]                 replay_oh_q,

  input logic                        step_take,
  input logic                        alloc_fill,
  input logic                        write_init,
  input logic                        resident,
  input logic                        replay_valid,
  input logic [10:0]                 step_handle,

  input logic                        read_ready,
  input logic                        send_write,
  input logic                        send_read
);

  longint unsigned cycle = 0;
  int unsigned     counted [32];
  bit              counting [32];
  longint unsigned arrival [32];
  logic [31:0]     valid_before;
  logic [31:0]     waiting_before;
  int unsigned     read_writes;

  initial wait_check_bound = 1'b1;

  function automatic bit way_open(int bank, int set);
    for (int w = 0; w < WAYS; w++) begin
      if (!valid_q[bank][set][w] && !filling_q[bank][set][w]) return 1'b1;
      if (valid_q[bank][set][w] && count_q[bank][set][w] == 2'd0 && !hold_q[bank][set][w] && !commit_q[bank][set][w])
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void clear();
    counted        = '{default: 0};
    counting       = '{default: 1'b0};
    valid_before   = '0;
    waiting_before = '0;
    read_writes    = 0;
  endfunction

  // A way taken in S1 while an older head of its set waits. A new step is younger than every
  // waiting head, so it may take no way of such a set, and a retry must be the oldest.
  function automatic void check_order(logic [31:0] waiting);
    int taker;
    if (!(step_take && (alloc_fill || (write_init && !resident)))) return;
    taker = -1;
    if (replay_valid)
      for (int i = 0; i < 32; i++) if (replay_oh_q[i] && waiting[i]) taker = i;
    if (taker >= 0) miss_order.events++;
    for (int j = 0; j < 32; j++) begin
      if (!waiting[j] || j == taker || entry[j][5:0] != step_handle[5:0]) continue;
      if (taker < 0)
        fail(miss_order, cycle, $sformatf("a %s of handle 0x%03x took a way while the miss of handle 0x%03x (entry %0d, cycle %0d) of its set waits",
                                          replay_valid ? "replay" : "new step", step_handle, entry[j][10:0], j, arrival[j]));
      else if (arrival[j] < arrival[taker])
        fail(miss_order, cycle, $sformatf("the waiting miss of handle 0x%03x (entry %0d, cycle %0d) took a way while the miss of handle 0x%03x (entry %0d, cycle %0d) of its set waits",
                                          step_handle, taker, arrival[taker], entry[j][10:0], j, arrival[j]));
    end
  endfunction

  // First waiting head of each set. Cycles without a free fill slot or victim buffer, or
  // with the status queue or link buffer full, are not counted.
  function automatic void follow_misses();
    logic [31:0] waiting;
    waiting = entry_valid_q & entry_head_q & ~entry_alloc_q;
    for (int i = 0; i < 32; i++) if (entry_valid_q[i] && !valid_before[i]) arrival[i] = cycle;
    check_order(waiting);
    for (int i = 0; i < 32; i++) begin
      if (waiting_before[i] && entry_valid_q[i] && !waiting[i] && counting[i]) waiting_miss.events++;
      if (!(waiting[i] && entry_set_first_q[i])) begin
        counting[i] = 1'b0;
        counted[i]  = 0;
      end else if (!way_open(entry[i][1:0], entry[i][5:2])) begin
        counting[i] = 1'b1;
        counted[i]  = 0;
      end else begin
        counting[i] = 1'b1;
        if (fill_space && victim_space && status_space && link_space) begin
          counted[i]++;
          if (counted[i] > waiting_miss.worst) waiting_miss.worst = counted[i];
          if (counted[i] == WAITING_MISS_LIMIT + 1)
            fail(waiting_miss, cycle, $sformatf("the waiting miss of handle 0x%03x (entry %0d, cycle %0d) has had a way of its set open in %0d counted cycles, the limit is %0d",
                                                entry[i][10:0], i, arrival[i], counted[i], WAITING_MISS_LIMIT));
        end
      end
    end
    valid_before   = entry_valid_q;
    waiting_before = waiting;
  endfunction

  // Fill reads. A write is counted as it enters the request register, which is one deep and
  // in order, so it is one that went ahead of the read. At the port the second write of the
  // read's own eviction would count too, since the read is ready once that write is in the
  // register.
  function automatic void follow_reads();
    if (send_read) begin
      fill_read.events++;
      read_writes = 0;
    end else if (read_ready && send_write) begin
      read_writes++;
      if (read_writes > fill_read.worst) fill_read.worst = read_writes;
      if (read_writes == FILL_READ_LIMIT + 1)
        fail(fill_read, cycle, $sformatf("a ready fill read has waited behind %0d victim write requests, the limit is %0d",
                                         read_writes, FILL_READ_LIMIT));
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (reset !== 1'b0) begin
      clear();
    end else if ($isunknown({fill_space, victim_space, status_space, link_space, entry_valid_q, entry_head_q, entry_alloc_q,
                             entry_set_first_q, step_take, replay_valid, read_ready, send_write, send_read})) begin
      fail(unknown_inputs, cycle, "unknown queue, scoreboard-room or memory-port inputs");
      clear();
    end else begin
      follow_misses();
      follow_reads();
    end
  end

  final report();

endmodule

// B0 keeps no list of waiting heads per set and retries any of them, so on the B0 RTL every
// waiting head counts as the first of its set
`ifdef RQC_BOUNDS_B0
`define RQC_BOUNDS_SET_FIRST '1
`else
`define RQC_BOUNDS_SET_FIRST u_evict_fill.entry_set_first_q
`endif

bind rqc rqc_c0_wait_check #(.WAYS(WAYS)) u_c0_wait_check (
  .clk               (clk),
  .reset             (core_reset),
  .valid_q           (u_tag.valid_q),
  .filling_q         (u_tag.filling_q),
  .count_q           (u_tag.count_q),
  .hold_q            (u_tag.hold_q),
  .commit_q          (u_tag.commit_q),
  .fill_space        (fill_space),
  .victim_space      (victim_space),
  .status_space      (status_space_q),
  .link_space        (link_space_q),
  .entry             (u_evict_fill.entry),
  .entry_valid_q     (u_evict_fill.entry_valid_q),
  .entry_head_q      (u_evict_fill.entry_head_q),
  .entry_alloc_q     (u_evict_fill.entry_alloc_q),
  .entry_set_first_q (`RQC_BOUNDS_SET_FIRST),
  .replay_oh_q       (u_evict_fill.replay_oh_q),
  .step_take         (step_take),
  .alloc_fill        (u_tag.alloc_fill),
  .write_init        (u_tag.write_init),
  .resident          (u_tag.resident),
  .replay_valid      (replay_valid_q),
  .step_handle       (step_handle),
  .read_ready        (u_evict_fill.read_ready),
  .send_write        (u_evict_fill.send_write),
  .send_read         (u_evict_fill.send_read)
);
