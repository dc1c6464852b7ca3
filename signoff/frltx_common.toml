# ==============================================================================
# frltx_common.toml - modes, ports, macros and crossings of every frltx run
# ==============================================================================

# dma_clk is core_clk divided by two at the source, with rising edges aligned
related_clocks = [["core_clk", "dma_clk"]]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/frltx_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/frltx_shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets the specification leaves to the project
# ------------------------------------------------------------------------------

# Scan ports in func are timed against their chain's clock
[[timing.port]]
name       = "scan_*"
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]

# Every port in shift is timed against scan_clk
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0, 2.5]
output_ns = [0, 2.5]

# ------------------------------------------------------------------------------
# Macros, with the project's behavioural models
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

# ------------------------------------------------------------------------------
# Scan, added after synthesis
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"


# ------------------------------------------------------------------------------
# Reset inputs
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "dma_rst_n", "phy_rst_n", "bus_rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "asynchronous reset inputs, each taken into every domain that it clears by a two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "dma_rst_n", "phy_rst_n", "bus_rst_n", "reg_rst_n"]
modes  = ["shift"]
reason = "test_mode holds every synchronized reset inactive in shift, and the synchronizer flops that a reset input reaches are off the scan chains"

# ------------------------------------------------------------------------------
# Register port, reg_clk and core_clk
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_csr_port.request_level"]
reason = "register request level into core_clk through u_request_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_csr_port.request_write", "u_csr_port.request_addr", "u_csr_port.request_wdata"]
reason = "request fields are loaded on the reg_clk edge that raises request_level and held until the response returns, and the core side takes them on the synchronized request"

[[crossing]]
scheme = "synchroniser"
from   = ["u_csr_port.response_level"]
reason = "acknowledge level back into reg_clk through u_response_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_csr_port.response_hold"]
reason = "read data is loaded on the core_clk edge that raises response_level and, having no reset, held until the core side serves the next request, so the reg side takes it on the synchronized response even after a core-side reset has cleared response_level"

# ------------------------------------------------------------------------------
# PHY FIFOs, core_clk and phy_clk
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_phy_fifo_*.write_gray_q", "u_phy_fifo_*.read_gray_q"]
reason = "Gray-coded FIFO pointers, which change one bit a step, through two-flop synchronizers of the other side"

[[crossing]]
scheme = "qualified"
from   = ["u_phy_fifo_*.storage_q"]
reason = "a FIFO word is written on the core_clk edge that moves the write pointer, and the read side takes it only once that pointer has passed its two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_phy_start.started"]
reason = "PHY start flag into phy_clk through u_start_sync, shared by the four read sides"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes between the dma_clk and core_clk trees, which both carry scan_clk in shift, and each holds the bit for half a cycle against the skew between them"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# At least 10% under release 1.1's 148.6 mW on the workload
[[goal]]
figure = "power_mw"
max    = 133.7
