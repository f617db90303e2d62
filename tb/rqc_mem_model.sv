`timescale 1ns / 1ps
// Memory behind the block: in-order reads, two beats each, with random or held ready and latency
module rqc_mem_model (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         mem_req_valid,
    output logic         mem_req_ready,
    input  logic         mem_req_write,
    input  logic [39:0]  mem_req_addr,
    input  logic [255:0] mem_req_data,
    output logic         mem_rsp_valid,
    input  logic         mem_rsp_ready,
    output logic [255:0] mem_rsp_data,

    input  int           ready_percent,
    input  logic         hold,
    input  int           latency_min,
    input  int           latency_max,
    input  int           beat_gap_max,
    input  longint       seed
);

  typedef struct {
    logic [255:0]    data;
    longint unsigned due;
  } beat_t;

  logic [255:0]    rows[logic [34:0]];
  beat_t           beats[$];
  longint unsigned now;
  longint unsigned last_due;
  logic [63:0]     random_state;
  logic            seeded;


  function automatic logic [63:0] step_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int pick(int low, int high);
    if (high <= low) return low;
    return low + int'(step_random() % 64'(longint'(high) - longint'(low) + 1));
  endfunction

  // Rows never written read as noise, so no result can rest on them
  function automatic logic [255:0] read_row(logic [34:0] index);
    logic [255:0] value;
    if (rows.exists(index)) return rows[index];
    for (int word = 0; word < 4; word++) value[64*word +: 64] = step_random();
    return value;
  endfunction

  initial begin
    seeded = 0;
    now = 0;
    last_due = 0;
    random_state = 64'h1;
    mem_req_ready = 1'b0;
    mem_rsp_valid = 1'b0;
    mem_rsp_data = '0;
  end

  always @(posedge clk) begin
    beat_t beat;
    longint unsigned due;
    if (!seeded) begin
      random_state = 64'h2545_f491_4f6c_dd1d ^ 64'(seed);
      if (random_state == 0) random_state = 64'h1;
      seeded = 1;
    end
    now++;

    if (rst_n !== 1'b1) begin
      beats.delete();
      last_due = now;
      mem_req_ready <= 1'b0;
      mem_rsp_valid <= 1'b0;
    end else begin
      if (mem_req_valid === 1'b1 && mem_req_ready) begin
        if (mem_req_write) begin
          rows[mem_req_addr[39:5]] = mem_req_data;
        end else begin
          due = now + longint'(pick(latency_min, latency_max));
          if (due <= last_due) due = last_due + 1;
          beat.data = read_row(mem_req_addr[39:5]);
          beat.due = due;
          beats.push_back(beat);
          beat.data = read_row(mem_req_addr[39:5] + 35'd1);
          beat.due = due + longint'(pick(1, beat_gap_max + 1));
          beats.push_back(beat);
          last_due = beat.due;
        end
      end

      if (mem_rsp_valid && mem_rsp_ready === 1'b1) begin
        void'(beats.pop_front());
      end
      if (beats.size() != 0 && beats[0].due <= now + 1) begin
        mem_rsp_valid <= 1'b1;
        mem_rsp_data <= beats[0].data;
      end else begin
        mem_rsp_valid <= 1'b0;
      end

      mem_req_ready <= !hold && pick(0, 99) < ready_percent;
    end
  end

endmodule
