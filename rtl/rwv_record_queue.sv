// =============================================================================
// rwv_record_queue.sv  -  rewrite record queue and formatter record port
// =============================================================================

module rwv_record_queue (
  input  logic        clk,
  input  logic        rst_n,

  // Record scanner
  input  logic        push,
  input  logic [3:0]  push_track,
  input  logic [15:0] push_pair,
  input  logic [4:0]  push_cause,
  output logic        room,

  // Formatter record stream
  output logic        fmt_rec_valid,
  input  logic        fmt_rec_ready,
  output logic [31:0] fmt_rec_data,

  // Counters
  output logic        rec_fire,
  output logic [4:0]  rec_cause
);

  localparam int DEPTH = 16;

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------

  logic [DEPTH-1:0][24:0] entry;
  logic [3:0]             write_index;
  logic [3:0]             read_index;
  logic [4:0]             count;
  logic [24:0]            push_entry;
  logic                   port_free;
  logic                   bypass;
  logic                   store;
  logic                   unload;
  logic [4:0]             count_next;

  assign push_entry = {push_track, push_pair, push_cause};
  assign port_free  = !fmt_rec_valid || fmt_rec_ready;
  assign bypass     = push && port_free && count == '0;
  assign store      = push && !bypass;
  assign unload     = port_free && count != '0;
  assign count_next = count + 5'(store) - 5'(unload);

  always_ff @(posedge clk) begin
    if (store) begin
      entry[write_index] <= push_entry;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
      room        <= 1'b0;
    end else begin
      if (store) begin
        write_index <= write_index + 1'b1;
      end
      if (unload) begin
        read_index <= read_index + 1'b1;
      end
      count <= count_next;
      room  <= count_next != 5'(DEPTH);
    end
  end

  // ---------------------------------------------------------------------------
  // Port register
  // ---------------------------------------------------------------------------

  // An empty queue passes a new record straight to the port register, which
  // keeps the scanner-to-port latency at one cycle.
  logic [24:0] port_entry;

  assign port_entry = unload ? entry[read_index] : push_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fmt_rec_valid <= 1'b0;
      fmt_rec_data  <= '0;
      rec_fire      <= 1'b0;
      rec_cause     <= '0;
    end else begin
      if (port_free) begin
        fmt_rec_valid <= unload || bypass;
        if (unload || bypass) begin
          fmt_rec_data <= {port_entry[24:5], 7'd0, port_entry[4:0]};
        end
      end
      rec_fire  <= fmt_rec_valid && fmt_rec_ready;
      rec_cause <= fmt_rec_data[4:0];
    end
  end

endmodule
