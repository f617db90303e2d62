// One bank: state and stack macros, their S2 request registers and S3 output registers
module rqc_bank (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    // S2 request
    input  logic         state_ce,
    input  logic         stack_ce,
    input  logic         write,
    input  logic [5:0]   address,
    input  logic         state_load,
    input  logic [255:0] state_wdata,
    input  logic         stack_load,
    input  logic [255:0] stack_wdata,

    // S3 read data
    output logic [255:0] state_rdata_q,
    output logic [255:0] stack_rdata_q
);

    logic         state_ce_q;
    logic         stack_ce_q;
    logic         write_q;
    logic [5:0]   address_q;
    logic [255:0] state_wdata_q;
    logic [255:0] stack_wdata_q;
    logic [255:0] state_rdata;
    logic [255:0] stack_rdata;
    logic         state_wdata_clk;
    logic         stack_wdata_clk;

    always_ff @(posedge clk) begin
        if (reset) begin
            state_ce_q <= 1'b0;
            stack_ce_q <= 1'b0;
        end else begin
            state_ce_q <= state_ce;
            stack_ce_q <= stack_ce;
        end
    end

    always_ff @(posedge clk) begin
        write_q   <= write;
        address_q <= address;
    end

    // Write data
    rqc_clock_gate u_state_wdata_gate (
        .clk         (clk),
        .enable      (state_load),
        .test_enable (scan_en),
        .gated_clk   (state_wdata_clk)
    );

    rqc_clock_gate u_stack_wdata_gate (
        .clk         (clk),
        .enable      (stack_load),
        .test_enable (scan_en),
        .gated_clk   (stack_wdata_clk)
    );

    always_ff @(posedge state_wdata_clk) begin
        state_wdata_q <= state_wdata;
    end

    always_ff @(posedge stack_wdata_clk) begin
        stack_wdata_q <= stack_wdata;
    end

    // Macros
    rqc_sram_64x256 u_state_ram (
        .clk          (clk),
        .chip_enable  (state_ce_q),
        .write_enable (write_q),
        .address      (address_q),
        .write_data   (state_wdata_q),
        .read_data    (state_rdata)
    );

    rqc_sram_64x256 u_stack_ram (
        .clk          (clk),
        .chip_enable  (stack_ce_q),
        .write_enable (write_q),
        .address      (address_q),
        .write_data   (stack_wdata_q),
        .read_data    (stack_rdata)
    );

    // The macro holds its output between reads, so the S3 register needs no enable
    always_ff @(posedge clk) begin
        state_rdata_q <= state_rdata;
        stack_rdata_q <= stack_rdata;
    end

endmodule
