// =============================================================================
// rwv_domain_ctrl.sv  -  stop and start control of one read domain
// =============================================================================

module rwv_domain_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       cmd_stop,
  input  logic       cmd_start,
  input  logic       lock_raw,
  input  logic       toggle_raw,
  input  logic       live_raw,
  input  logic       overflow_raw,
  output logic       gate_en,
  output logic       domain_run,
  output logic       fifo_clear,
  output logic       read_enable,
  output logic       stopped,
  output logic       stop_pulse,
  output logic [1:0] state,
  output logic [2:0] last_cause
);

  import rwv_pkg::DOMAIN_STOPPED;
  import rwv_pkg::DOMAIN_STARTING;
  import rwv_pkg::DOMAIN_RUNNING;

  localparam int         TOGGLE_WINDOW  = 32;
  localparam logic [2:0] CAUSE_NONE     = 3'd0;
  localparam logic [2:0] CAUSE_COMMAND  = 3'd1;
  localparam logic [2:0] CAUSE_LOCK     = 3'd2;
  localparam logic [2:0] CAUSE_OVERFLOW = 3'd3;
  localparam logic [2:0] CAUSE_CLOCK    = 3'd4;

  // ===========================================================================
  // Synchronizers
  // ===========================================================================

  logic lock_seen;
  logic toggle_seen;
  logic live_seen;
  logic overflow_seen;

  rwv_sync u_lock_sync     (.clk(clk), .rst_n(rst_n), .d(lock_raw),     .q(lock_seen));
  rwv_sync u_toggle_sync   (.clk(clk), .rst_n(rst_n), .d(toggle_raw),   .q(toggle_seen));
  rwv_sync u_live_sync     (.clk(clk), .rst_n(rst_n), .d(live_raw),     .q(live_seen));
  rwv_sync u_overflow_sync (.clk(clk), .rst_n(rst_n), .d(overflow_raw), .q(overflow_seen));

  // ===========================================================================
  // Read clock activity
  // ===========================================================================

  logic       toggle_last;
  logic       toggle_edge;
  logic [5:0] toggle_age;
  logic       clock_recent;

  assign toggle_edge  = toggle_seen != toggle_last;
  assign clock_recent = toggle_age < 6'(TOGGLE_WINDOW);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_last <= 1'b0;
      toggle_age  <= 6'(TOGGLE_WINDOW);
    end else begin
      toggle_last <= toggle_seen;
      if (toggle_edge) begin
        toggle_age <= '0;
      end else if (clock_recent) begin
        toggle_age <= toggle_age + 1'b1;
      end
    end
  end

  // A start can follow a stop before live_seen has fallen, so only a rising
  // edge of live_seen is taken as the restarted domain.
  logic live_last;
  logic live_rise;

  assign live_rise = live_seen && !live_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_last <= 1'b0;
    end else begin
      live_last <= live_seen;
    end
  end

  // ===========================================================================
  // State machine
  // ===========================================================================

  logic [2:0] stop_cause;
  logic [1:0] state_next;

  // Overflow is a cause in RUNNING only, where its synchronizer has been
  // cleared by the domain reset since the last stop.
  always_comb begin
    stop_cause = CAUSE_NONE;
    if (cmd_stop) begin
      stop_cause = CAUSE_COMMAND;
    end else if (!lock_seen) begin
      stop_cause = CAUSE_LOCK;
    end else if (overflow_seen && state == DOMAIN_RUNNING) begin
      stop_cause = CAUSE_OVERFLOW;
    end else if (!clock_recent) begin
      stop_cause = CAUSE_CLOCK;
    end
  end

  logic start_taken;

  assign start_taken = cmd_start && lock_seen && clock_recent;

  always_comb begin
    case (state)
      DOMAIN_STARTING: begin
        if (stop_cause != CAUSE_NONE) begin
          state_next = DOMAIN_STOPPED;
        end else if (live_rise) begin
          state_next = DOMAIN_RUNNING;
        end else begin
          state_next = DOMAIN_STARTING;
        end
      end
      DOMAIN_RUNNING: begin
        if (stop_cause != CAUSE_NONE) begin
          state_next = DOMAIN_STOPPED;
        end else begin
          state_next = DOMAIN_RUNNING;
        end
      end
      default: begin
        if (start_taken) begin
          state_next = DOMAIN_STARTING;
        end else begin
          state_next = DOMAIN_STOPPED;
        end
      end
    endcase
  end

  logic stopping;

  assign stopping = state != DOMAIN_STOPPED && state_next == DOMAIN_STOPPED;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= DOMAIN_STOPPED;
      gate_en    <= 1'b0;
      domain_run <= 1'b0;
      fifo_clear <= 1'b1;
      stop_pulse <= 1'b0;
      last_cause <= CAUSE_NONE;
    end else begin
      state      <= state_next;
      gate_en    <= state_next != DOMAIN_STOPPED;
      domain_run <= state_next != DOMAIN_STOPPED;
      fifo_clear <= state_next != DOMAIN_RUNNING;
      stop_pulse <= stopping;
      if (stopping) begin
        last_cause <= stop_cause;
      end
    end
  end

  assign read_enable = state == DOMAIN_RUNNING;
  assign stopped     = state == DOMAIN_STOPPED;

endmodule
