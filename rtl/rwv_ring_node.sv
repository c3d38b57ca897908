// =============================================================================
// rwv_ring_node.sv  -  register ring node, ring clock side
// =============================================================================

module rwv_ring_node
  import rwv_pkg::SNAP_BITS;
#(
  parameter logic [3:0] RING_NODE = 4'h3
) (
  input  logic                 clk_ring,
  input  logic                 ring_rst_n,
  input  logic                 ring_in_valid,
  input  logic [15:0]          ring_in_data,
  output logic                 ring_out_valid,
  output logic [15:0]          ring_out_data,
  input  logic                 core_rst_n_raw,
  output logic                 wr_req,
  output logic [7:0]           wr_addr,
  output logic [31:0]          wr_data,
  input  logic                 wr_ack_raw,
  input  logic                 snap_req_raw,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SNAP_BITS-1:0] snap_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                 snap_ack
);

  localparam logic [31:0] ID_VALUE = 32'h5257_0001;

  localparam logic [7:0] ADDR_ID          = 8'h00;
  localparam logic [7:0] ADDR_STATUS      = 8'h02;
  localparam logic [7:0] ADDR_SYM_LIMIT   = 8'h03;
  localparam logic [7:0] ADDR_BURST_LIMIT = 8'h04;
  localparam logic [7:0] ADDR_RECORDS     = 8'h05;
  localparam logic [7:0] ADDR_PAIRS       = 8'h06;
  localparam logic [7:0] ADDR_CUTS        = 8'h07;
  localparam logic [7:0] ADDR_PEAK_FILL   = 8'h08;
  localparam logic [7:0] ADDR_DISAGREE    = 8'h09;
  localparam logic [7:0] ADDR_WARN_LIMIT  = 8'h0A;
  localparam logic [7:0] ADDR_WARN_PAIRS  = 8'h0B;

  localparam int ACK_BIT = 10;

  // ===========================================================================
  // Crossings
  // ===========================================================================

  // core_alive falls asynchronously with rst_core_n, so that no access is
  // acknowledged once the core is in reset. A flop that samples it on the
  // way down may resolve either way. Both outcomes are safe, because the core
  // drops a write request that was pending across its reset, and a read is
  // then served from shadows that were still valid.
  logic core_alive;

  rwv_sync u_core_alive (
    .clk   (clk_ring),
    .rst_n (core_rst_n_raw),
    .d     (1'b1),
    .q     (core_alive)
  );

  logic wr_ack_seen;
  logic snap_req_seen;

  rwv_sync u_wr_ack_sync (
    .clk   (clk_ring),
    .rst_n (ring_rst_n),
    .d     (wr_ack_raw),
    .q     (wr_ack_seen)
  );

  rwv_sync u_snap_req_sync (
    .clk   (clk_ring),
    .rst_n (ring_rst_n),
    .d     (snap_req_raw),
    .q     (snap_req_seen)
  );

  // The synchronizers show their reset value for two cycles after a ring
  // reset. A low acknowledge or request is trusted only after that.
  logic [1:0] settle;
  logic       settled;

  always_ff @(posedge clk_ring or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      settle <= '0;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  assign settled = settle[1];

  // ===========================================================================
  // Shadows
  // ===========================================================================

  logic        snap_capture;
  logic [1:0]  state_a;
  logic [1:0]  state_b;
  logic [2:0]  cause_a;
  logic [2:0]  cause_b;
  logic [7:0]  sym_limit;
  logic [8:0]  burst_limit;
  logic [31:0] records;
  logic [31:0] pairs;
  logic [31:0] cuts;
  logic [5:0]  peak_a;
  logic [5:0]  peak_b;
  logic [15:0] disagree;
  logic [7:0]  warn_limit;
  logic [15:0] warn_pairs;

  assign snap_capture = snap_req_seen && !snap_ack;

  always_ff @(posedge clk_ring or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      snap_ack <= 1'b0;
    end else begin
      snap_ack <= snap_req_seen;
    end
  end

  always_ff @(posedge clk_ring or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      state_a     <= '0;
      state_b     <= '0;
      cause_a     <= '0;
      cause_b     <= '0;
      sym_limit   <= '0;
      burst_limit <= '0;
      records     <= '0;
      pairs       <= '0;
      cuts        <= '0;
      peak_a      <= '0;
      peak_b      <= '0;
      disagree    <= '0;
      warn_limit  <= '0;
      warn_pairs  <= '0;
    end else if (snap_capture) begin
      state_a     <= snap_data[32*ADDR_STATUS      +  0 +: 2];
      state_b     <= snap_data[32*ADDR_STATUS      +  2 +: 2];
      cause_a     <= snap_data[32*ADDR_STATUS      +  4 +: 3];
      cause_b     <= snap_data[32*ADDR_STATUS      +  8 +: 3];
      sym_limit   <= snap_data[32*ADDR_SYM_LIMIT   +  0 +: 8];
      burst_limit <= snap_data[32*ADDR_BURST_LIMIT +  0 +: 9];
      records     <= snap_data[32*ADDR_RECORDS     +  0 +: 32];
      pairs       <= snap_data[32*ADDR_PAIRS       +  0 +: 32];
      cuts        <= snap_data[32*ADDR_CUTS        +  0 +: 32];
      peak_a      <= snap_data[32*ADDR_PEAK_FILL   +  0 +: 6];
      peak_b      <= snap_data[32*ADDR_PEAK_FILL   +  8 +: 6];
      disagree    <= snap_data[32*ADDR_DISAGREE    +  0 +: 16];
      warn_limit  <= snap_data[32*ADDR_WARN_LIMIT  +  0 +: 8];
      warn_pairs  <= snap_data[32*ADDR_WARN_PAIRS  +  0 +: 16];
    end
  end

  // A refresh counts only when its request rose after the last reset was
  // seen, so the first capture after a reset never sets the flag.
  logic shadow_valid;
  logic refresh_armed;

  always_ff @(posedge clk_ring or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      shadow_valid  <= 1'b0;
      refresh_armed <= 1'b0;
    end else if (!core_alive) begin
      shadow_valid  <= 1'b0;
      refresh_armed <= 1'b0;
    end else begin
      if (settled && !snap_req_seen) begin
        refresh_armed <= 1'b1;
      end
      if (snap_capture && refresh_armed) begin
        shadow_valid <= 1'b1;
      end
    end
  end

  // Read value
  logic [31:0] register_value;

  always_comb begin
    case (ring_in_data[7:0])
      ADDR_ID:          register_value = ID_VALUE;
      ADDR_STATUS:      register_value = {15'd0, shadow_valid, 5'd0, cause_b, 1'b0, cause_a, state_b, state_a};
      ADDR_SYM_LIMIT:   register_value = {24'd0, sym_limit};
      ADDR_BURST_LIMIT: register_value = {23'd0, burst_limit};
      ADDR_RECORDS:     register_value = records;
      ADDR_PAIRS:       register_value = pairs;
      ADDR_CUTS:        register_value = cuts;
      ADDR_PEAK_FILL:   register_value = {18'd0, peak_b, 2'd0, peak_a};
      ADDR_DISAGREE:    register_value = {16'd0, disagree};
      ADDR_WARN_LIMIT:  register_value = {24'd0, warn_limit};
      ADDR_WARN_PAIRS:  register_value = {16'd0, warn_pairs};
      default:          register_value = '0;
    endcase
  end

  // ===========================================================================
  // Framing
  // ===========================================================================

  typedef enum logic [2:0] {
    FRAME_RESYNC,
    FRAME_HEADER,
    FRAME_DATA_HIGH,
    FRAME_DATA_LOW,
    FRAME_GAP
  } frame_t;

  frame_t frame;
  frame_t frame_next;

  // Out of reset no beat is forwarded until an idle beat has been seen, so
  // the tail of a frame whose header was lost never leaves the node.
  always_comb begin
    frame_next = frame;
    case (frame)
      FRAME_HEADER:    if (ring_in_valid) frame_next = FRAME_DATA_HIGH;
      FRAME_DATA_HIGH: frame_next = ring_in_valid ? FRAME_DATA_LOW : FRAME_HEADER;
      FRAME_DATA_LOW:  frame_next = ring_in_valid ? FRAME_GAP      : FRAME_HEADER;
      default:         if (!ring_in_valid) frame_next = FRAME_HEADER;
    endcase
  end

  always_ff @(posedge clk_ring or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      frame <= FRAME_RESYNC;
    end else begin
      frame <= frame_next;
    end
  end

  // Header decode
  logic       header;
  logic       header_ours;
  logic       write_idle;
  logic       read_accept;
  logic       write_accept;

  assign header       = ring_in_valid && frame == FRAME_HEADER;
  assign header_ours  = header && ring_in_data[15:12] == RING_NODE && !ring_in_data[ACK_BIT];
  assign write_idle   = settled && !wr_req && !wr_ack_seen;
  assign read_accept  = header_ours && !ring_in_data[11] && shadow_valid;
  assign write_accept = header_ours &&  ring_in_data[11] && core_alive && write_idle;

  logic        frame_read;
  logic        frame_write;
  logic [31:0] read_value;

  always_ff @(posedge clk_ring or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      frame_read  <= 1'b0;
      frame_write <= 1'b0;
      read_value  <= '0;
    end else begin
      if (header) begin
        frame_read  <= read_accept;
        frame_write <= write_accept;
      end
      if (read_accept) begin
        read_value <= register_value;
      end
    end
  end

  // ===========================================================================
  // Forwarding
  // ===========================================================================

  logic        data_high;
  logic        data_low;
  logic [15:0] beat_out;

  assign data_high = ring_in_valid && frame == FRAME_DATA_HIGH;
  assign data_low  = ring_in_valid && frame == FRAME_DATA_LOW;

  always_comb begin
    beat_out = ring_in_data;
    if (read_accept || write_accept) begin
      beat_out[ACK_BIT] = 1'b1;
    end else if (data_high && frame_read) begin
      beat_out = read_value[31:16];
    end else if (data_low && frame_read) begin
      beat_out = read_value[15:0];
    end
  end

  always_ff @(posedge clk_ring or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else begin
      ring_out_valid <= ring_in_valid && frame != FRAME_RESYNC;
      ring_out_data  <= beat_out;
    end
  end

  // ===========================================================================
  // Write channel
  // ===========================================================================

  logic load_high;
  logic load_low;
  logic request;

  assign load_high = data_high && frame_write && write_idle;
  assign load_low  = data_low  && frame_write && write_idle;
  assign request   = load_low && core_alive;

  // Address and data have no reset and load only while the channel is idle,
  // so a ring reset in mid-handshake cannot change what the core captures.
  always_ff @(posedge clk_ring) begin
    if (write_accept) begin
      wr_addr <= ring_in_data[7:0];
    end
    if (load_high) begin
      wr_data[31:16] <= ring_in_data;
    end
    if (load_low) begin
      wr_data[15:0] <= ring_in_data;
    end
  end

  always_ff @(posedge clk_ring or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      wr_req <= 1'b0;
    end else if (request) begin
      wr_req <= 1'b1;
    end else if (wr_ack_seen) begin
      wr_req <= 1'b0;
    end
  end

endmodule
