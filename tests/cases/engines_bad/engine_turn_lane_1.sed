# file: dibang_rwv.sv
# lines: 1
# Each single engine's track takes the turn of the idle lane 1, which is never set
s/^\(    assign engine_turn\[TRACK\] = turn\)\[0\];$/\1[1];/
