// =============================================================================
// rwv_async_fifo.sv  -  one track byte FIFO with Gray pointers
// =============================================================================

module rwv_async_fifo #(
  parameter int DEPTH = 32
) (
  // Write side
  input  logic                      wr_clk,
  input  logic                      wr_rst_n,
  input  logic                      wr_valid,
  input  logic [7:0]                wr_data,
  input  logic                      wr_test_enable,
  output logic                      wr_overflow,

  // Read side
  input  logic                      rd_clk,
  input  logic                      rd_rst_n,
  input  logic                      rd_clear,
  input  logic                      rd_pop,
  output logic [7:0]                rd_data,
  output logic                      rd_valid,
  output logic [$clog2(DEPTH):0]    rd_fill
);

  localparam int ADDR_BITS = $clog2(DEPTH);
  localparam int PTR_BITS  = ADDR_BITS + 1;

  typedef logic [PTR_BITS-1:0] pointer_t;

  function automatic pointer_t gray_to_binary(input pointer_t gray);
    pointer_t binary;
    binary[PTR_BITS-1] = gray[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  logic [DEPTH-1:0][7:0] storage;

  pointer_t wr_binary;
  pointer_t wr_gray;
  pointer_t wr_gray_seen;
  pointer_t rd_binary;
  pointer_t rd_gray;
  pointer_t rd_gray_seen;

  // ===========================================================================
  // Write side
  // ===========================================================================

  // Read pointer into the write domain
  for (genvar b = 0; b < PTR_BITS; b++) begin : g_rd_sync
    rwv_sync u_sync (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_gray[b]),
      .q     (rd_gray_seen[b])
    );
  end

  logic     wr_full;
  logic     wr_take;
  pointer_t wr_binary_next;

  assign wr_full        = wr_gray == {~rd_gray_seen[PTR_BITS-1 -: 2], rd_gray_seen[PTR_BITS-3:0]};
  assign wr_take        = wr_valid && !wr_full;
  assign wr_overflow    = wr_valid && wr_full;
  assign wr_binary_next = wr_binary + 1'b1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary <= '0;
      wr_gray   <= '0;
    end else if (wr_take) begin
      wr_binary <= wr_binary_next;
      wr_gray   <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  // Write data by group of eight entries
  // Only the group that the write pointer is in sees the write data, and the
  // others see zero. A gated entry holds its clock low, which leaves the
  // master latch of its scan flops open, so a D pin that followed every beat
  // would draw most of the storage's power.
  localparam int GROUPS     = DEPTH / 8;
  localparam int GROUP_BITS = ADDR_BITS - 3;

  logic [GROUPS-1:0][7:0] group_data;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic group_select;

    assign group_select  = wr_binary[ADDR_BITS-1:3] == GROUP_BITS'(g);
    assign group_data[g] = wr_data & {8{group_select}};
  end

  // Storage entries
  // Each entry is clocked through its own gate, opened only for the write
  // that targets it, so the storage bits carry no enable logic. The reset
  // stays, because the head byte is loaded in every core cycle and an entry
  // that was never written would otherwise read as X in four-state runs.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_select;
    logic entry_clk;

    assign entry_select = wr_take && (wr_binary[ADDR_BITS-1:0] == ADDR_BITS'(e));

    rwv_clock_gate u_gate (
      .clk_in      (wr_clk),
      .enable      (entry_select),
      .test_enable (wr_test_enable),
      .clk_out     (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge wr_rst_n) begin
      if (!wr_rst_n) begin
        storage[e] <= '0;
      end else begin
        storage[e] <= group_data[e / 8];
      end
    end
  end

  // ===========================================================================
  // Read side
  // ===========================================================================

  // Write pointer into the read domain
  for (genvar b = 0; b < PTR_BITS; b++) begin : g_wr_sync
    rwv_sync u_sync (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (wr_gray[b]),
      .q     (wr_gray_seen[b])
    );
  end

  // The write pointer returns to zero asynchronously when the read domain
  // stops, so its synchronized copy can be torn for two cycles and no longer
  // matches the read pointer. While rd_clear is high the read pointer is held
  // at zero and the head is hidden. rd_clear must fall only after the domain
  // reset has been seen asserted and then released, so that both pointers
  // count from zero and no stale entry is read.
  logic     rd_empty;
  logic     rd_take;
  pointer_t rd_binary_next;

  assign rd_empty       = rd_gray == wr_gray_seen;
  assign rd_valid       = !rd_empty && !rd_clear;
  assign rd_take        = rd_valid && rd_pop;
  assign rd_binary_next = rd_binary + 1'b1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary <= '0;
      rd_gray   <= '0;
    end else if (rd_clear) begin
      rd_binary <= '0;
      rd_gray   <= '0;
    end else if (rd_take) begin
      rd_binary <= rd_binary_next;
      rd_gray   <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

  assign rd_data = storage[rd_binary[ADDR_BITS-1:0]];
  assign rd_fill = rd_clear ? '0 : gray_to_binary(wr_gray_seen) - rd_binary;

endmodule
