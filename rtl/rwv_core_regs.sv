// =============================================================================
// rwv_core_regs.sv  -  ring registers, core clock side
// =============================================================================

module rwv_core_regs
  import rwv_pkg::SNAP_BITS;
  import rwv_pkg::LANES;
  import rwv_pkg::CAUSE_DISAGREE;
  import rwv_pkg::CAUSE_CUT;
  import rwv_pkg::CAUSE_UNREAD;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  wr_req_raw,
  input  logic [7:0]            wr_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]           wr_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  wr_ack,
  output logic                  snap_req,
  output logic [SNAP_BITS-1:0]  snap_data,
  input  logic                  snap_ack_raw,
  output logic [7:0]            sym_limit,
  output logic [8:0]            burst_limit,
  output logic [7:0]            warn_limit,
  output logic                  cmd_stop_a,
  output logic                  cmd_start_a,
  output logic                  cmd_stop_b,
  output logic                  cmd_start_b,
  input  logic [1:0]            state_a,
  input  logic [1:0]            state_b,
  input  logic [2:0]            cause_a,
  input  logic [2:0]            cause_b,
  input  logic [LANES-1:0][5:0] fill_a,
  input  logic [LANES-1:0][5:0] fill_b,
  input  logic                  rec_fire,
  input  logic [4:0]            rec_cause,
  input  logic                  grade_fire,
  input  logic                  grade_warn
);

  localparam logic [7:0] ADDR_CONTROL     = 8'h01;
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

  localparam logic [7:0] SYM_LIMIT_RESET   = 8'd2;
  localparam logic [8:0] BURST_LIMIT_RESET = 9'd4;
  localparam logic [7:0] WARN_LIMIT_RESET  = 8'd1;

  // ===========================================================================
  // Crossings
  // ===========================================================================

  logic wr_req_seen;
  logic snap_ack_seen;

  rwv_sync u_wr_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (wr_req_raw),
    .q     (wr_req_seen)
  );

  rwv_sync u_snap_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snap_ack_raw),
    .q     (snap_ack_seen)
  );

  // The synchronizers show their reset value for two cycles after a reset
  logic [1:0] settle;
  logic       settled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  assign settled = settle[1];

  // ===========================================================================
  // Write capture
  // ===========================================================================

  // A request that is already high when the core leaves reset was acknowledged
  // on the ring before the reset. It is answered but not performed, so that no
  // command issued before a core reset acts after it.
  logic stale;
  logic capture;

  assign capture = wr_req_seen && !wr_ack && !stale;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stale  <= 1'b1;
      wr_ack <= 1'b0;
    end else begin
      if (settled && !wr_req_seen) begin
        stale <= 1'b0;
      end
      wr_ack <= wr_req_seen;
    end
  end

  logic write_control;
  logic write_peak_fill;

  assign write_control   = capture && wr_addr == ADDR_CONTROL;
  assign write_peak_fill = capture && wr_addr == ADDR_PEAK_FILL;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_limit   <= SYM_LIMIT_RESET;
      burst_limit <= BURST_LIMIT_RESET;
    end else if (capture) begin
      if (wr_addr == ADDR_SYM_LIMIT) begin
        sym_limit <= wr_data[7:0];
      end
      if (wr_addr == ADDR_BURST_LIMIT) begin
        burst_limit <= wr_data[8:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      warn_limit <= WARN_LIMIT_RESET;
    end else if (capture && wr_addr == ADDR_WARN_LIMIT) begin
      warn_limit <= wr_data[7:0];
    end
  end

  // Commands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_stop_a  <= 1'b0;
      cmd_start_a <= 1'b0;
      cmd_stop_b  <= 1'b0;
      cmd_start_b <= 1'b0;
    end else begin
      cmd_stop_a  <= write_control && wr_data[0];
      cmd_start_a <= write_control && wr_data[1];
      cmd_stop_b  <= write_control && wr_data[2];
      cmd_start_b <= write_control && wr_data[3];
    end
  end

  // ===========================================================================
  // Counters
  // ===========================================================================

  logic [31:0] records;
  logic [31:0] pairs;
  logic [15:0] cut_records;
  logic [15:0] unread_records;
  logic [15:0] disagree_records;
  logic [15:0] warn_pairs;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      records          <= '0;
      pairs            <= '0;
      cut_records      <= '0;
      unread_records   <= '0;
      disagree_records <= '0;
      warn_pairs       <= '0;
    end else begin
      if (rec_fire) begin
        records <= records + 1'b1;
      end
      if (grade_fire) begin
        pairs <= pairs + 1'b1;
      end
      if (grade_fire && grade_warn) begin
        warn_pairs <= warn_pairs + 1'b1;
      end
      if (rec_fire && rec_cause[CAUSE_CUT]) begin
        cut_records <= cut_records + 1'b1;
      end
      if (rec_fire && rec_cause[CAUSE_UNREAD]) begin
        unread_records <= unread_records + 1'b1;
      end
      if (rec_fire && rec_cause[CAUSE_DISAGREE]) begin
        disagree_records <= disagree_records + 1'b1;
      end
    end
  end

  // ===========================================================================
  // Peak FIFO occupancy
  // ===========================================================================

  // Registered fill, pair maxima, largest lane per die, then the peak
  // The maximum is taken as a registered tree because a serial scan over
  // eight lanes was the longest core path after placement.
  logic [LANES-1:0][5:0]   fill_a_q;
  logic [LANES-1:0][5:0]   fill_b_q;
  logic [LANES/2-1:0][5:0] pair_a_q;
  logic [LANES/2-1:0][5:0] pair_b_q;
  logic [5:0]              largest_a;
  logic [5:0]              largest_b;
  logic [5:0]              largest_a_q;
  logic [5:0]              largest_b_q;
  logic [5:0]              peak_a;
  logic [5:0]              peak_b;

  function automatic logic [5:0] larger(input logic [5:0] first, input logic [5:0] second);
    return (first > second) ? first : second;
  endfunction

  assign largest_a = larger(larger(pair_a_q[0], pair_a_q[1]), larger(pair_a_q[2], pair_a_q[3]));
  assign largest_b = larger(larger(pair_b_q[0], pair_b_q[1]), larger(pair_b_q[2], pair_b_q[3]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_a_q    <= '0;
      fill_b_q    <= '0;
      pair_a_q    <= '0;
      pair_b_q    <= '0;
      largest_a_q <= '0;
      largest_b_q <= '0;
      peak_a      <= '0;
      peak_b      <= '0;
    end else begin
      fill_a_q    <= fill_a;
      fill_b_q    <= fill_b;
      for (int p = 0; p < LANES / 2; p++) begin
        pair_a_q[p] <= larger(fill_a_q[2*p], fill_a_q[2*p+1]);
        pair_b_q[p] <= larger(fill_b_q[2*p], fill_b_q[2*p+1]);
      end
      largest_a_q <= largest_a;
      largest_b_q <= largest_b;
      if (write_peak_fill) begin
        peak_a <= '0;
        peak_b <= '0;
      end else begin
        if (largest_a_q > peak_a) begin
          peak_a <= largest_a_q;
        end
        if (largest_b_q > peak_b) begin
          peak_b <= largest_b_q;
        end
      end
    end
  end

  // ===========================================================================
  // Snapshot
  // ===========================================================================

  // Word a of the snapshot holds the value of register a. Unused words and
  // bits are tied to zero.
  logic [1:0]  snap_state_a;
  logic [1:0]  snap_state_b;
  logic [2:0]  snap_cause_a;
  logic [2:0]  snap_cause_b;
  logic [7:0]  snap_sym_limit;
  logic [8:0]  snap_burst_limit;
  logic [31:0] snap_records;
  logic [31:0] snap_pairs;
  logic [15:0] snap_cut_records;
  logic [15:0] snap_unread_records;
  logic [5:0]  snap_peak_a;
  logic [5:0]  snap_peak_b;
  logic [15:0] snap_disagree_records;
  logic [7:0]  snap_warn_limit;
  logic [15:0] snap_warn_pairs;
  logic        snap_load;

  assign snap_load = !snap_req && !snap_ack_seen && settled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_req <= 1'b0;
    end else if (snap_load) begin
      snap_req <= 1'b1;
    end else if (snap_ack_seen) begin
      snap_req <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_state_a          <= '0;
      snap_state_b          <= '0;
      snap_cause_a          <= '0;
      snap_cause_b          <= '0;
      snap_sym_limit        <= '0;
      snap_burst_limit      <= '0;
      snap_records          <= '0;
      snap_pairs            <= '0;
      snap_cut_records      <= '0;
      snap_unread_records   <= '0;
      snap_peak_a           <= '0;
      snap_peak_b           <= '0;
      snap_disagree_records <= '0;
      snap_warn_limit       <= '0;
      snap_warn_pairs       <= '0;
    end else if (snap_load) begin
      snap_state_a          <= state_a;
      snap_state_b          <= state_b;
      snap_cause_a          <= cause_a;
      snap_cause_b          <= cause_b;
      snap_sym_limit        <= sym_limit;
      snap_burst_limit      <= burst_limit;
      snap_records          <= records;
      snap_pairs            <= pairs;
      snap_cut_records      <= cut_records;
      snap_unread_records   <= unread_records;
      snap_peak_a           <= peak_a;
      snap_peak_b           <= peak_b;
      snap_disagree_records <= disagree_records;
      snap_warn_limit       <= warn_limit;
      snap_warn_pairs       <= warn_pairs;
    end
  end

  always_comb begin
    snap_data = '0;
    snap_data[32*ADDR_STATUS      +  0 +: 2]  = snap_state_a;
    snap_data[32*ADDR_STATUS      +  2 +: 2]  = snap_state_b;
    snap_data[32*ADDR_STATUS      +  4 +: 3]  = snap_cause_a;
    snap_data[32*ADDR_STATUS      +  8 +: 3]  = snap_cause_b;
    snap_data[32*ADDR_SYM_LIMIT   +  0 +: 8]  = snap_sym_limit;
    snap_data[32*ADDR_BURST_LIMIT +  0 +: 9]  = snap_burst_limit;
    snap_data[32*ADDR_RECORDS     +  0 +: 32] = snap_records;
    snap_data[32*ADDR_PAIRS       +  0 +: 32] = snap_pairs;
    snap_data[32*ADDR_CUTS        +  0 +: 16] = snap_cut_records;
    snap_data[32*ADDR_CUTS        + 16 +: 16] = snap_unread_records;
    snap_data[32*ADDR_PEAK_FILL   +  0 +: 6]  = snap_peak_a;
    snap_data[32*ADDR_PEAK_FILL   +  8 +: 6]  = snap_peak_b;
    snap_data[32*ADDR_DISAGREE    +  0 +: 16] = snap_disagree_records;
    snap_data[32*ADDR_WARN_LIMIT  +  0 +: 8]  = snap_warn_limit;
    snap_data[32*ADDR_WARN_PAIRS  +  0 +: 16] = snap_warn_pairs;
  end

endmodule
