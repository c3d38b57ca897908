# Dibang-RWV sign-off limits, from the statement of work: the 135 MHz speed grade
kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Functional clocks: setup uncertainty 3% of the period, hold 50 ps;
# core at 135 MHz, read clocks up to 45 MHz
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.407
uncertainty_ns = [0.05, 0.222]

[[timing.clock]]
name = "clk_rda"
modes = ["func"]
period_ns = 22.222
uncertainty_ns = [0.05, 0.667]

[[timing.clock]]
name = "clk_rdb"
modes = ["func"]
period_ns = 22.222
uncertainty_ns = [0.05, 0.667]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Scan shift at 25 MHz from the test clock pin
[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Read-back data valid 2.0 to 11.0 ns after the forwarded rising edge at the pin
[[timing.port]]
name = "rda_data*"
modes = ["func"]
input_ns = [2.0, 11.0]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rda_valid*"
modes = ["func"]
input_ns = [2.0, 11.0]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rdb_data*"
modes = ["func"]
input_ns = [2.0, 11.0]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rdb_valid*"
modes = ["func"]
input_ns = [2.0, 11.0]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 10

# Formatter ports: 3.3 ns input and output delay
[[timing.port]]
name = "fmt_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

# Ring ports: 20 ns input and output delay
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Scan ports in shift mode: half the 25 MHz period outside the block, as for the ring
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Reset ports in shift mode: driven by the tester against clk_scan, so that
# recovery and removal are timed in both modes
[[timing.port]]
name = "rst_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Every other port, clocks included, in both modes
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 10

# Throughput: one byte per track every three core cycles
[[goal]]
figure = "bench_cycles_per_track_byte"
max = 3.0

# Rewrite record at most 13 core cycles after the pair's last byte leaves its FIFO
[[goal]]
figure = "bench_record_latency_cycles"
max = 13

# Outline fixed at RTL freeze: 52% utilization at 1.5:1, die 2,855.04 x 1,912.68 um
[[goal]]
figure = "die_area_um2"
min = 5460000
max = 5461000
