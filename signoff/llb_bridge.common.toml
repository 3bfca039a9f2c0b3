# PORTS
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps the flops for scan flops and stitches the chains; the RTL declares the scan ports and drives scan_out low"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["g_rx_lane*.u_deskew_fifo.write_gray*", "g_rx_lane*.u_deskew_fifo.fetch_gray*", "g_tx_lane*.u_tx_lane_fifo.write_gray*", "g_tx_lane*.u_tx_lane_fifo.read_gray*"]
reason = "lane FIFO pointers cross in Gray code, one bit changing per step, through two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_config_crossing.request*", "u_regs.u_config_crossing.acknowledge*", "u_regs.u_status_crossing.request*", "u_regs.u_status_crossing.acknowledge*"]
reason = "request and acknowledge toggles of the configuration and status handshakes, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["g_rx_lane*.u_deskew_fifo.g_entry*.word*", "g_tx_lane*.u_tx_lane_fifo.g_entry*.word*"]
reason = "a FIFO entry is read only once the synchronized write pointer shows it, and is not written again until the synchronized read pointer has passed it"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_config_crossing.held*", "u_regs.u_status_crossing.held*"]
reason = "the held word is stable from its request toggle until the acknowledge returns, and is loaded when the synchronized request arrives"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "phy_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin clears three-stage reset synchronizers asynchronously, one in every domain that it reaches, and is released by each domain's own clock"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "phy_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in test mode the synchronizers are bypassed and the tester drives each reset pin as an input timed to the shift clocks"
