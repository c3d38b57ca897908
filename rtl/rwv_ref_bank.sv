// =============================================================================
// rwv_ref_bank.sv  -  reference bank of two tracks
// =============================================================================

module rwv_ref_bank (
  input  logic                 clk,
  input  logic                 rst_n,

  // Formatter words
  input  logic                 write_load,
  input  logic [8:0]           write_address,
  input  logic [63:0]          write_data,
  output logic                 write_ready,

  // Tracks 2b and 2b+1
  input  logic [1:0]           stop_track,
  input  logic [1:0][1:0]      rd_slot,
  input  logic [1:0]           rd_slot_valid,
  input  logic [1:0]           word_next,
  output logic [1:0][63:0]     ref_word,
  output logic [1:0]           ref_word_valid
);

  // ---------------------------------------------------------------------------
  // Word feeders
  // ---------------------------------------------------------------------------

  logic [1:0]      read_request;
  logic [1:0][7:0] read_address;
  logic [1:0]      read_grant;
  logic [63:0]     read_data;

  for (genvar lane = 0; lane < 2; lane++) begin : g_feeder
    rwv_word_feeder u_feeder (
      .clk            (clk),
      .rst_n          (rst_n),
      .stop           (stop_track[lane]),
      .rd_slot        (rd_slot[lane]),
      .rd_slot_valid  (rd_slot_valid[lane]),
      .read_request   (read_request[lane]),
      .read_address   (read_address[lane]),
      .read_grant     (read_grant[lane]),
      .read_data      (read_data),
      .word_next      (word_next[lane]),
      .ref_word       (ref_word[lane]),
      .ref_word_valid (ref_word_valid[lane])
    );
  end

  // ---------------------------------------------------------------------------
  // Arbitration
  // ---------------------------------------------------------------------------

  // Reads go first and alternate between the two tracks. A waiting formatter
  // word is written in the next cycle without a read.
  logic read_any;
  logic read_lane;
  logic favor_odd;

  assign read_any  = |read_request;
  assign read_lane = read_request[1] && (!read_request[0] || favor_odd);

  assign read_grant[0] = read_request[0] && !read_lane;
  assign read_grant[1] = read_request[1] &&  read_lane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      favor_odd <= 1'b0;
    end else if (read_any) begin
      favor_odd <= !read_lane;
    end
  end

  // ---------------------------------------------------------------------------
  // Write register
  // ---------------------------------------------------------------------------

  logic        write_valid;
  logic [8:0]  write_address_q;
  logic [63:0] write_data_q;
  logic        write_now;

  assign write_now   = write_valid && !read_any;
  assign write_ready = !write_valid || !read_any;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else if (write_load) begin
      write_valid <= 1'b1;
    end else if (write_now) begin
      write_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_load) begin
      write_address_q <= write_address;
      write_data_q    <= write_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Memory
  // ---------------------------------------------------------------------------

  rwv_sram u_sram (
    .clk        (clk),
    .read       (read_any),
    .write      (write_now),
    .address    (read_any ? {read_lane, read_address[read_lane]} : write_address_q),
    .write_data (write_data_q),
    .read_data  (read_data)
  );

endmodule
