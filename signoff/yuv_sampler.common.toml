# ----------------------------------------------------------------------------
# yuv_sampler.common.toml    Settings shared by every release's configuration
# ----------------------------------------------------------------------------

# aclk is clk divided by two outside the block, with coinciding rising edges
related_clocks = [["clk", "aclk"]]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are put in by the layout flow after the floorplan"

# ----------------------------------------------------------------------------
# Shift-mode port budgets
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "probe_*"
modes     = ["shift"]
input_ns  = [0.0, 2.025]
output_ns = [0.0, 2.025]

[[timing.port]]
name      = "fill_*"
modes     = ["shift"]
input_ns  = [0.0, 2.475]
output_ns = [0.0, 2.475]

[[timing.port]]
name      = "sample_*"
modes     = ["shift"]
input_ns  = [0.0, 2.25]
output_ns = [0.0, 2.25]

[[timing.port]]
name      = "axi_*"
modes     = ["shift"]
input_ns  = [0.0, 2.25]
output_ns = [0.0, 2.25]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.25]
output_ns = [0.0, 2.25]

[[timing.port]]
name     = "aresetn"
modes    = ["shift"]
input_ns = [0.0, 2.25]

[[timing.port]]
name     = "rst_n"
modes    = ["shift"]
input_ns = [0.0, 1.125]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from one clock to the other"

[[allow]]
what   = "unread_input"
names  = ["axi_wdata[7]", "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]",
          "axi_wdata[15]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]",
          "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]",
          "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[3]"]
reason = "reserved register bits, which ignore writes"
