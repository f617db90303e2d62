`timescale 1ns / 1ps
// Scan shift through every chain of the netlist, at the shift period on both clocks
module scan_tb;

  // Chain lengths and inversions, traced from the netlist
  `include "chains.svh"

  function automatic int longest_chain();
    int longest = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    end
    return longest;
  endfunction

  localparam int LONGEST = longest_chain();
  localparam int ALTERNATING_BITS = 64;
  localparam int PATTERN_BITS = ALTERNATING_BITS + 3 * LONGEST;
  localparam int SHIFTS = PATTERN_BITS + LONGEST;
  localparam int SHOWN_MISMATCHES = 5;

  // Clocks and tester inputs

  logic        clk = 1'b0;
  logic        apb_clk = 1'b0;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  always #5 clk = ~clk;
  always #5 apb_clk = ~apb_clk;

  rqc dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .apb_clk         (apb_clk),
    .apb_rst_n       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .sh_step_valid   (1'b0),
    .sh_step_ready   (),
    .sh_step_cmd     (64'd0),
    .sh_step_payload (256'd0),
    .sh_status_valid (),
    .sh_status_ready (1'b0),
    .sh_status_data  (),
    .ix_ctx_valid    (),
    .ix_ctx_ready    (1'b0),
    .ix_ctx_data     (),
    .ix_ctx_tag      (),
    .ix_upd_valid    (1'b0),
    .ix_upd_ready    (),
    .ix_upd_data     (384'd0),
    .mem_req_valid   (),
    .mem_req_ready   (1'b0),
    .mem_req_write   (),
    .mem_req_addr    (),
    .mem_req_data    (),
    .mem_rsp_valid   (1'b0),
    .mem_rsp_ready   (),
    .mem_rsp_data    (256'd0),
    .apb_psel        (1'b0),
    .apb_penable     (1'b0),
    .apb_pwrite      (1'b0),
    .apb_paddr       (12'd0),
    .apb_pwdata      (32'd0),
    .apb_prdata      (),
    .apb_pready      (),
    .apb_pslverr     ()
  );

  // Patterns: alternating bits, a single one walking through zeros, a single zero walking
  // through ones, then a pseudo-random run that differs from chain to chain
  bit pattern [CHAIN_COUNT][SHIFTS];

  initial begin
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      automatic logic [15:0] lfsr = 16'hACE1 ^ 16'(chain * 16'h1F35);
      for (int bit_index = 0; bit_index < SHIFTS; bit_index++) begin
        automatic int offset = bit_index - ALTERNATING_BITS;
        if (bit_index < ALTERNATING_BITS) begin
          pattern[chain][bit_index] = bit_index[0];
        end else if (offset < LONGEST) begin
          pattern[chain][bit_index] = offset == 0;
        end else if (offset < 2 * LONGEST) begin
          pattern[chain][bit_index] = offset != LONGEST;
        end else begin
          pattern[chain][bit_index] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
    end
  end

  // Shift: drive at the falling edge, compare what the rising edge moved out

  int compared [CHAIN_COUNT];
  int mismatches [CHAIN_COUNT];

  initial begin
    automatic int failed_chains = 0;

    #1;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) scan_in[chain] = pattern[chain][0];

    for (int shift = 0; shift < SHIFTS; shift++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        automatic int sent = shift - CHAIN_LENGTH[chain] + 1;
        if (sent >= 0 && sent < PATTERN_BITS) begin
          automatic logic expected = pattern[chain][sent] ^ CHAIN_INVERTS[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= SHOWN_MISMATCHES) begin
              $display("chain %0d: shift %0d gave %b for bit %0d, expected %b",
                       chain, shift, scan_out[chain], sent, expected);
            end
          end
        end
        if (shift + 1 < SHIFTS) scan_in[chain] = pattern[chain][shift + 1];
      end
    end

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("chain %2d: length %4d, inverting %0d, %0d bits compared, %0d mismatches",
               chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain], compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] < 2 * CHAIN_LENGTH[chain]) failed_chains++;
    end

    if (failed_chains != 0) begin
      $error("scan shift: %0d of %0d chains failed", failed_chains, CHAIN_COUNT);
    end else begin
      $display("scan shift: all %0d chains passed", CHAIN_COUNT);
    end
    $finish;
  end

endmodule
