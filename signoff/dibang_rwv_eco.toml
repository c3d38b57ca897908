# =============================================================================
# dibang_rwv_eco.toml  -  sign-off of the release 1.2 margin counter ECO
# =============================================================================

include = ["signoff/dibang_rwv_eco.limits.toml", "$power_sources"]
design  = "designs/dibang_rwv_eco.json"

# The start is the routed release 1.1 layout that make builds from the frozen
# scripts. The feed points are those of release 1.1, since the grid is kept.
[vars]
power_sources = "signoff/power_sources.toml"
layout_def    = "build/eco/flow/results/6_final.def"
start_def     = "build/flow/signoff/results/6_final.def"

# -----------------------------------------------------------------------------
# Built files
# -----------------------------------------------------------------------------
[files]
synth = "build/eco/synth/dibang_rwv.v"
def   = "$layout_def"
gds   = "build/eco/flow/results/6_final.gds"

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
# The entries are those of release 1.1. The new snapshot registers match
# u_core_regs.snap_* and the new shadows u_ring_node.*, so no entry is added.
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
# Frozen against release 1.1
# -----------------------------------------------------------------------------
[frozen]
start = "$start_def"
keep  = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# Cells of the ECO that the release 1.1 clock tree did not have: new leaf
# buffers on branch buffers with a free slot, and the new flops as sinks of
# the leaves they tap. Filler cells are drawn again around the new cells.
except = ["eco_clock_leaf_*", "u_core_regs.warn_limit*", "u_core_regs.warn_pairs*", "u_core_regs.snap_warn_*",
          "u_ring_node.warn_limit*", "u_ring_node.warn_pairs*"]
reason = "new leaf buffers of at most eight sinks on branch buffers with a free slot, and the 72 new flops as sinks of those leaves or of leaves that had a free slot (specification, section 10.4)"

# -----------------------------------------------------------------------------
# Goals of the ECO
# -----------------------------------------------------------------------------
# Workload power at typical, as for release 1.1
[[goal]]
figure = "power_mw"
max    = 61.0

# No start cell moved, and at most twice the planned 300 cells added
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 600

# Bounds derived in specification section 10.6 before the first run
[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 770
