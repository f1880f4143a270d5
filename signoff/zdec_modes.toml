# Timing modes, crossings and scan insertion for zdec

# The four scan clocks come from one tester with fixed edges, so the paths between the scan groups are synchronous.
related_clocks = [["scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3"]]

# Modes

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[timing]
# Crossings and the reset inputs are bounded to one core period.
max_delay_ns = 1.0

# Ring crossing

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_ring.acknowledge", "u_ring.refresh"]
reason = "Four-phase request and acknowledge levels and the core's refresh request, each into a two-flop synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_ring.snapshot_*"]
reason = "The snapshot is written on the ring_clk edge that raises the request and held until the acknowledge returns. The core loads it only on the synchronized request."

# Resets

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "Each reset input enters a two-flop synchronizer in its own domain and is used as a synchronous reset after it. From release 1.3 ring_rst_n also enters a two-flop synchronizer on clk (u_ring.u_ring_released_sync), whose output holds the core's capture of the configuration while the ring is in reset."

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["capture", "shift"]
reason = "The scan modes have no reset bypass. The tester drives both resets into the same synchronizers, whose flops are ordinary chain flops. Release 1.3's synchronizer of ring_rst_n on clk is clocked by scan_clk3 here, and its flops are chain flops too."

# Scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The scan flops and the 16 chains are inserted after synthesis, and scan_out is tied low in the RTL until then."
