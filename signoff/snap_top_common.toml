# ============================================================================
# snap_top_common.toml  top settings shared by both grades
# ============================================================================

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "ring_rst_n"]
modes  = ["func"]
reason = "core and ring reset inputs, asserted asynchronously and released through their reset synchronizers"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "ring_rst_n"]
modes  = ["shift"]
reason = "test mode passes each reset port around its synchronizer, so that the tester controls it"

[[crossing]]
scheme = "other"
from   = ["rx_rst0_n", "rx_rst1_n", "rx_rst2_n", "rx_rst3_n"]
reason = "receive reset inputs, passed straight to each lane partition, whose own sign-off checks its receive reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.req_toggle", "u_regs.ack_toggle"]
reason = "request and acknowledge toggles of the ring handshake, each into a two-flop synchronizer of the other side"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.ring_in_reset", "u_regs.core_in_reset"]
reason = "reset state of the ring and core domains, each into a two-flop synchronizer of the other side"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.req_write", "u_ring.req_space", "u_ring.req_address", "u_ring.req_write_data"]
reason = "request fields, held while the request toggle differs from the acknowledge and loaded after the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.ack_status", "u_regs.ack_read_data"]
reason = "acknowledge status and read data, held with the acknowledge toggle and loaded after the synchronized toggle changes"

# ----------------------------------------------------------------------------
# Inserted logic
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after global placement"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "snap_seq"
text   = ["default: begin"]
reason = "the state register leaves reset at RUN and takes only the six state codes, so no input leads to codes 6 and 7"

[[coverage.exclude]]
module = "snap_ring_node"
text   = ["default: begin"]
reason = "the node state leaves reset at idle and takes only its six state codes, so no input leads to the two unused codes"
