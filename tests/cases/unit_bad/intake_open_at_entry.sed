# file: rwv_ref_buffer.sv
# lines: 4
# The head keeps the open flag of its track from the cycle in which the word
# entered, so a waiting word 0 never sees its slot free
/^  logic        head_match;$/a\
  logic        head_open;
/^      head_match  <= 1'b0;$/a\
      head_open   <= 1'b0;
/^        head_match  <= source_match;$/a\
        head_open   <= track_open[source_track];
s/^\(  assign starting   = head_valid && !continuing\) && track_open\[head_track\];$/\1 \&\& head_open;/
