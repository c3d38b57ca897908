# =============================================================================
# dibang_rwv.toml  -  sign-off configuration of the flat level
# =============================================================================

include = ["signoff/dibang_rwv.limits.toml", "$power_sources"]
design  = "design.json"

# The feed points follow the chip's TopMetal2 pitch, and a run at another pitch
# names its own file with -D power_sources=FILE. A run on an earlier stage of
# the layout, such as the goals on a first placement, names its DEF with
# -D layout_def=FILE.
[vars]
power_sources = "signoff/power_sources.toml"
layout_def    = "build/flow/signoff/results/6_final.def"

# -----------------------------------------------------------------------------
# Built files
# -----------------------------------------------------------------------------
[files]
synth = "build/flow/signoff/results/1_2_yosys.v"
def   = "$layout_def"
gds   = "build/flow/signoff/results/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# -----------------------------------------------------------------------------
# Memories
# -----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# -----------------------------------------------------------------------------
# Scan, added in the layout flow
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched by location in the layout flow"

# -----------------------------------------------------------------------------
# Clock-domain crossings
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["rda_lock", "rdb_lock"]
to     = ["g_die[*].u_domain_ctrl.u_lock_sync.stage1"]
reason = "the lock pins of the read-channel dies are asynchronous to every clock"

[[crossing]]
scheme = "synchroniser"
from   = ["g_die[*].u_front_end.g_lane[*].u_fifo.rd_gray", "g_die[*].u_front_end.g_lane[*].u_fifo.wr_gray"]
reason = "FIFO pointers cross in Gray code, one bit changing per step"

[[crossing]]
scheme = "synchroniser"
from   = ["g_die[*].u_front_end.overflow_raw", "g_die[*].u_front_end.toggle_raw"]
reason = "overflow flag and clock-activity toggle are levels that the core samples through two flops"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_regs.snap_req", "u_core_regs.wr_ack", "u_ring_node.snap_ack", "u_ring_node.wr_req"]
reason = "level request and acknowledge of the four-phase ring and core handshakes"

[[crossing]]
scheme = "reset"
from   = ["rst_ring_n"]
to     = ["u_ring_reset_sync.stage1", "u_ring_reset_sync.stage2"]
reason = "ring reset port, asserted asynchronously and released through two flops"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "g_die[*].u_domain_ctrl.domain_run", "g_die[*].u_domain_ctrl.gate_en", "g_die[*].u_front_end.live_raw"]
reason = "core reset port, and the domain controls' stop, which asserts a read domain's reset and clears its gate enable asynchronously; each is released through two flops on the receiving clock"

[[crossing]]
scheme = "qualified"
from   = ["u_core_regs.snap_*"]
to     = ["u_ring_node.*"]
reason = "core snapshot held stable under the four-phase handshake; the ring loads its shadows only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.wr_data", "u_ring_node.wr_addr"]
reason = "ring write address and data held stable under the four-phase handshake; the core captures them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["g_die[*].u_front_end.g_lane[*].u_fifo.storage"]
to     = ["g_track[*].u_track.held_data_q"]
reason = "FIFO words, read only at addresses that the synchronized Gray write pointer shows written"

[[crossing]]
scheme = "other"
from   = ["g_die[*].u_front_end.*", "u_ring_node.*"]
to     = ["scan_out"]
modes  = ["func"]
reason = "chain ends reach scan_out, which is read only in shift mode, where every chain is clocked by clk_scan"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
# Taken over the workload run's sustained traffic only, between the two
# figures that the run prints, so that bring-up and the ramp do not dilute it
[power]
workload = "test=workload"
from_ns  = "sustained_start_ns"
to_ns    = "sustained_end_ns"

# -----------------------------------------------------------------------------
# Goals of the design
# -----------------------------------------------------------------------------
# Workload power at typical over the sustained window: release 1.2's 62.32 mW
# over the same window times 135/120 (specification, section 9.3)
[[goal]]
figure = "power_mw"
max    = 70.1
