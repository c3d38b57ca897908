// =============================================================================
// rwv_front_end.sv  -  read-back front end of one die
// =============================================================================

module rwv_front_end #(
  parameter int FIFO_DEPTH = 32
) (
  input  logic            clk_rd_pin,
  input  logic [63:0]     rd_data,
  input  logic [7:0]      rd_valid,
  input  logic            clk_scan,
  input  logic            test_mode,
  input  logic            scan_en,
  input  logic            rst_core_n,
  input  logic            clk,
  input  logic            rst_n,
  input  logic            gate_en,
  input  logic            domain_run,
  input  logic            fifo_clear,
  input  logic [7:0]      pop,
  output logic [7:0][7:0] head_data,
  output logic [7:0]      head_valid,
  output logic [7:0][5:0] fill,
  output logic            toggle_raw,
  output logic            live_raw,
  output logic            overflow_raw
);

  localparam int LANES    = rwv_pkg::LANES;
  localparam int PTR_BITS = $clog2(FIFO_DEPTH) + 1;

  // ===========================================================================
  // Clock root
  // ===========================================================================

  logic clk_rd_root;
  logic clk_rd_gated;
  logic gate_open;

  rwv_clock_mux u_root_mux (
    .clk0    (clk_rd_pin),
    .clk1    (clk_scan),
    .select  (test_mode),
    .clk_out (clk_rd_root)
  );

  // The enable flops are cleared directly by gate_en, so the gate closes
  // without a read clock edge, and released on the ungated clock. Closing can
  // clip one gated pulse, which is harmless because domain_run falls in the
  // same core cycle and holds the domain in reset.
  logic gate_request_n;

  assign gate_request_n = rst_core_n && (gate_en || test_mode);

  rwv_reset_sync u_gate_sync (
    .clk       (clk_rd_root),
    .rst_n_in  (gate_request_n),
    .test_mode (test_mode),
    .rst_n_out (gate_open)
  );

  rwv_clock_gate u_root_gate (
    .clk_in      (clk_rd_root),
    .enable      (gate_open),
    .test_enable (scan_en),
    .clk_out     (clk_rd_gated)
  );

  // ===========================================================================
  // Toggle monitor on the ungated clock
  // ===========================================================================

  logic toggle_rst_n;

  rwv_reset_sync u_toggle_reset (
    .clk       (clk_rd_root),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (toggle_rst_n)
  );

  always_ff @(posedge clk_rd_root or negedge toggle_rst_n) begin
    if (!toggle_rst_n) begin
      toggle_raw <= 1'b0;
    end else begin
      toggle_raw <= !toggle_raw;
    end
  end

  // ===========================================================================
  // Domain reset
  // ===========================================================================

  logic domain_request_n;
  logic domain_rst_n;

  assign domain_request_n = rst_core_n && (domain_run || test_mode);

  rwv_reset_sync u_domain_reset (
    .clk       (clk_rd_gated),
    .rst_n_in  (domain_request_n),
    .test_mode (test_mode),
    .rst_n_out (domain_rst_n)
  );

  // The core samples a flop of its own, not the reset net
  always_ff @(posedge clk_rd_gated or negedge domain_rst_n) begin
    if (!domain_rst_n) begin
      live_raw <= 1'b0;
    end else begin
      live_raw <= 1'b1;
    end
  end

  // ===========================================================================
  // Pin registers
  // ===========================================================================

  logic [63:0] pin_data;
  logic [7:0]  pin_valid;

  always_ff @(posedge clk_rd_gated or negedge domain_rst_n) begin
    if (!domain_rst_n) begin
      pin_data  <= '0;
      pin_valid <= '0;
    end else begin
      pin_data  <= rd_data;
      pin_valid <= rd_valid;
    end
  end

  // ===========================================================================
  // Track FIFOs
  // ===========================================================================

  logic [LANES-1:0]               lane_overflow;
  logic [LANES-1:0][PTR_BITS-1:0] lane_fill;

  for (genvar t = 0; t < LANES; t++) begin : g_lane
    rwv_async_fifo #(
      .DEPTH          (FIFO_DEPTH)
    ) u_fifo (
      .wr_clk         (clk_rd_gated),
      .wr_rst_n       (domain_rst_n),
      .wr_valid       (pin_valid[t]),
      .wr_data        (pin_data[8*t +: 8]),
      .wr_test_enable (scan_en),
      .wr_overflow    (lane_overflow[t]),
      .rd_clk         (clk),
      .rd_rst_n       (rst_n),
      .rd_clear       (fifo_clear),
      .rd_pop         (pop[t]),
      .rd_data        (head_data[t]),
      .rd_valid       (head_valid[t]),
      .rd_fill        (lane_fill[t])
    );

    assign fill[t] = 6'(lane_fill[t]);
  end

  // Overflow flag
  always_ff @(posedge clk_rd_gated or negedge domain_rst_n) begin
    if (!domain_rst_n) begin
      overflow_raw <= 1'b0;
    end else if (|lane_overflow) begin
      overflow_raw <= 1'b1;
    end
  end

endmodule
