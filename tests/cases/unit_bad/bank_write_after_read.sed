# file: rwv_ref_bank.sv
# lines: 11
# A write also waits in the cycle after a read, so a bank whose two feeders
# read at full rate has no cycle left for its write register
/^  logic        write_now;$/a\
  logic        read_before;
s/^\(  assign write_now   = write_valid && !read_any\);$/\1 \&\& !read_before;/
s/^\(  assign write_ready = !write_valid || \)!read_any;$/\1(!read_any \&\& !read_before);/
/^  assign write_ready = /a\
\
  always_ff @(posedge clk or negedge rst_n) begin\
    if (!rst_n) begin\
      read_before <= 1'b0;\
    end else begin\
      read_before <= read_any;\
    end\
  end
