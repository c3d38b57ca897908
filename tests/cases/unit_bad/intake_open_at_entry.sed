# file: rwv_ref_buffer.sv
# lines: 4
# Each pool entry keeps its track's open flag from the cycle in which it was
# filled, so a waiting word 0 never sees its slot free
/^  logic \[ENTRIES-1:0\]        entry_match;$/a\
  logic [ENTRIES-1:0]        entry_open_held;
/^        entry_match\[entry\]  <= 1'b0;$/a\
        entry_open_held[entry] <= 1'b0;
/^        entry_unread\[entry\] <= in_unread || stopped\[in_track\[3\]\];$/a\
        entry_open_held[entry] <= track_open[in_track];
s/^\(    assign entry_open\[entry\]       = \)track_open\[entry_track\[entry\]\];$/\1entry_open_held[entry];/
