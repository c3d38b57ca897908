// =============================================================================
// scan_shift_tb.sv  -  scan chain flush of the gate-level netlist
// =============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam int  CHAINS       = 16;
  localparam real SCAN_PERIOD  = 40.0;
  localparam int  RESET_CYCLES = 4;
  localparam int  IDLE_CYCLES  = 2;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  logic        clk_scan   = 1'b0;
  logic        test_mode  = 1'b1;
  logic        scan_en    = 1'b1;
  logic        rst_core_n = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic [15:0] scan_in    = '0;
  wire  [15:0] scan_out;

  wire         fmt_rec_valid;
  wire         fmt_ref_ready;
  wire         ring_out_valid;
  wire  [31:0] fmt_rec_data;
  wire  [15:0] ring_out_data;

  dibang_rwv dut (
    .clk_core       (1'b0),
    .clk_rda        (1'b0),
    .clk_rdb        (1'b0),
    .clk_ring       (1'b0),
    .clk_scan       (clk_scan),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .fmt_rec_ready  (1'b0),
    .fmt_rec_valid  (fmt_rec_valid),
    .fmt_rec_data   (fmt_rec_data),
    .fmt_ref_ready  (fmt_ref_ready),
    .fmt_ref_valid  (1'b0),
    .fmt_ref_data   (64'd0),
    .fmt_ref_pair   (16'd0),
    .fmt_ref_track  (4'd0),
    .rda_lock       (1'b0),
    .rda_valid      (8'd0),
    .rda_data       (64'd0),
    .rdb_lock       (1'b0),
    .rdb_valid      (8'd0),
    .rdb_data       (64'd0),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  always #(SCAN_PERIOD / 2) clk_scan = ~clk_scan;

  // ---------------------------------------------------------------------------
  // Pattern
  // ---------------------------------------------------------------------------
  // Every chain starts with 1111 0, its own number and 0, then runs a 32-bit
  // LFSR seeded from its number, so that no two chains carry the same stream.

  logic [31:0] lfsr [CHAINS];

  function automatic logic [9:0] header(int chain);
    return {4'b1111, 1'b0, chain[3:0], 1'b0};
  endfunction

  function automatic logic next_bit(int chain, int step);
    logic [31:0] value;
    if (step < 10)
      return header(chain)[9 - step];
    value = lfsr[chain];
    lfsr[chain] = {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
    return value[31];
  endfunction

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------
  // One trace line a cycle: the scan_in value set up before a rising edge of
  // clk_scan, and scan_out sampled at the falling edge after it.

  int     cycles;
  string  trace_name;
  integer trace;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles <= 0)
      $fatal(1, "scan_shift_tb: +cycles=N is required");
    if (!$value$plusargs("trace=%s", trace_name))
      $fatal(1, "scan_shift_tb: +trace=FILE is required");
    trace = $fopen(trace_name, "w");
    if (trace == 0)
      $fatal(1, "scan_shift_tb: cannot write %s", trace_name);

    for (int chain = 0; chain < CHAINS; chain++)
      lfsr[chain] = 32'(chain + 1) * 32'h9E37_79B9;

    // reset, then idle in shift mode
    repeat (RESET_CYCLES) @(negedge clk_scan);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    repeat (IDLE_CYCLES) @(negedge clk_scan);

    $fdisplay(trace, "# cycle scan_in scan_out (bit 15 first)");
    for (int step = 0; step < cycles; step++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = next_bit(chain, step);
      @(negedge clk_scan);
      $fdisplay(trace, "%0d %b %b", step, scan_in, scan_out);
    end

    $fdisplay(trace, "# end %0d", cycles);
    $fclose(trace);
    $display("scan_shift_tb: %0d cycles written to %s", cycles, trace_name);
    $finish;
  end

endmodule
