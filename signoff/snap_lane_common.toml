# ============================================================================
# snap_lane_common.toml  partition settings shared by both grades
# ============================================================================

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# PHY receive, on rx_clk
[[timing.port]]
name     = ["phy_rx*"]
modes    = ["func"]
input_ns = [0.0, 0.44]

# PHY transmit, on clk_core
[[timing.port]]
name      = ["phy_tx*"]
modes     = ["func"]
output_ns = [0.0, 0.49]

# fabric ready and valid inputs, whose top ports stand above their pins
[[timing.port]]
name     = ["fab_rx_ready", "fab_tx_valid"]
modes    = ["func"]
input_ns = [0.0, 0.60]

# fabric, both directions, through the top's band
[[timing.port]]
name      = ["fab_*"]
modes     = ["func"]
input_ns  = [0.0, 0.63]
output_ns = [0.0, 0.63]

# scan ports in functional mode
[[timing.port]]
name       = ["scan_*", "test_mode"]
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# every other port, flop to flop with the top, half a cycle each side
[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# every port in scan shift at 100 MHz
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]

# drivers and loads in every mode, as at the top
[[timing.port]]
name    = ["fab_*"]
load_ff = 10.0

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rx_rst_n"]
modes  = ["func"]
reason = "receive reset input, asserted asynchronously and released through the receive reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rx_rst_n"]
modes  = ["shift"]
reason = "test mode passes the receive reset port around its synchronizer, so that the tester controls it"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rx_fifo.write_gray", "u_rx_fifo.read_gray"]
reason = "receive FIFO pointers in Gray code, each into a two-flop synchronizer of the other side"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rx_port.rx_rst"]
reason = "receive reset state, into a two-flop synchronizer of the core side"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rx_fifo.reset_request", "u_rx_fifo.reset_ack"]
reason = "request and acknowledge of the FIFO's core reset handshake, each a level held until the other side answers, into a two-flop synchronizer of the other side"

[[crossing]]
scheme = "qualified"
from   = ["u_rx_fifo.g_entry*.stored"]
reason = "receive FIFO entries, read only once the synchronized write pointer shows them written"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = [
          "fab_tx_data[64]", "fab_tx_data[65]", "fab_tx_data[66]", "fab_tx_data[67]",
          "fab_tx_data[68]", "fab_tx_data[69]", "fab_tx_data[70]", "fab_tx_data[71]",
          "fab_tx_data[72]", "fab_tx_data[73]", "fab_tx_data[74]", "fab_tx_data[75]",
          "fab_tx_data[76]", "fab_tx_data[77]", "fab_tx_data[78]", "fab_tx_data[79]",
]
reason = "the transmit pipeline replaces the stamp field of every fabric flit with its own stamp, so bits 79 to 64 are read by nothing (Tojil-SNAP interface specification, section 2.1)"

# ----------------------------------------------------------------------------
# Inserted logic
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after global placement"
