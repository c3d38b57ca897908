# file: rwv_record_scanner.sv
# lines: 1
# The search ignores the rotation mask, so it always starts at slot 0
s/^\( *assign upper *= graded\) & {1'b1, rotation_mask};$/\1;/
