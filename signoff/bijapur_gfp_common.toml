# ------------------------------------------------------------------------------
# bijapur_gfp_common.toml : sign-off settings shared by the configurations
# ------------------------------------------------------------------------------
# Each configuration's file (bijapur_gfp.toml, bijapur_gfp_c12.toml) includes
# its locked limits and this file, and adds its design description, its build
# files and what follows from its client count.

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/bijapur_gfp_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bijapur_gfp_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

# The kit's register file models have the wrong ports.
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the functional flops after the floorplan and the chains are stitched after global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "negative-level lockup latches where a scan chain passes from one clock tree to another"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_penable", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the bridge takes an access in its setup phase and holds pready low until the answer, so the access phase's penable adds nothing; no register has a writable bit above 26"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# Scan outputs
[[crossing]]
scheme = "other"
from   = ["*"]
to     = ["scan_out"]
reason = "in func scan_out only mirrors the last flop of its chain and the tester reads it in shift alone"

# Raw resets into their synchronizers
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_rst_sync.u_stage1", "u_core_rst_sync.u_stage2", "u_pclk_core_rst_sync.u_stage1", "u_pclk_core_rst_sync.u_stage2",
          "u_ing_port_rst_sync.u_stage1", "u_ing_port_rst_sync.u_stage2", "u_egr_port_rst_sync.u_stage1", "u_egr_port_rst_sync.u_stage2"]
modes  = ["func"]
reason = "core_rst_n clears and presets the two-flop reset_sync chains of core_clk, of pclk and of both ports, which release on their own clock"

[[crossing]]
scheme = "reset"
from   = ["pkt_rst_n"]
to     = ["u_pkt_rst_sync.u_stage1", "u_pkt_rst_sync.u_stage2", "u_ing_port_rst_sync.u_stage1", "u_ing_port_rst_sync.u_stage2"]
modes  = ["func"]
reason = "pkt_rst_n clears and presets the pkt_clk reset_sync chains of the domain and of the ingress port, which release on pkt_clk"

[[crossing]]
scheme = "reset"
from   = ["odu_rst_n"]
to     = ["u_odu_rst_sync.u_stage1", "u_odu_rst_sync.u_stage2", "u_egr_port_rst_sync.u_stage1", "u_egr_port_rst_sync.u_stage2"]
modes  = ["func"]
reason = "odu_rst_n clears and presets the odu_clk reset_sync chains of the domain and of the egress port, which release on odu_clk"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_pclk_rst_sync.u_stage1", "u_pclk_rst_sync.u_stage2"]
modes  = ["func"]
reason = "presetn clears and presets the pclk reset_sync chain, which releases on pclk"

# Reset group handshakes
[[crossing]]
scheme = "synchroniser"
from   = ["u_ing_pkt_group.req_q", "u_ing_core_group.req_q", "u_egr_odu_group.req_q", "u_egr_core_group.req_q",
          "u_apb_pclk_group.req_q", "u_apb_core_group.req_q",
          "u_ing_pkt_group.u_req_sync.stage2", "u_ing_core_group.u_req_sync.stage2", "u_egr_odu_group.u_req_sync.stage2",
          "u_egr_core_group.u_req_sync.stage2", "u_apb_pclk_group.u_req_sync.stage2", "u_apb_core_group.u_req_sync.stage2"]
reason = "each reset group's request is a level held until acknowledged, taken by the other side's sync_bit, and the synchronized request returns as the acknowledge through a second sync_bit"

# APB toggles
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.req_toggle", "u_apb_bridge.ack_toggle"]
reason = "the bridge's request and answer are single toggles that change once an access, each taken by a two-flop sync_bit on the other clock"

# FIFO and staging pointers
[[crossing]]
scheme = "synchroniser"
from   = ["u_ingress_fifo.wr_gray", "u_ingress_fifo.rd_gray"]
reason = "the ingress FIFO's write and read pointers are Gray coded and registered, so one bit changes a step, and each bit has its own sync_bit"

[[crossing]]
scheme = "synchroniser"
from   = ["u_egress_staging.write_gray", "u_egress_port.rd_gray"]
reason = "the staging write counts and the egress read counts are Gray coded registers that move one step a clock outside a clear or a region load, and each bit has its own sync_bit"

[[crossing]]
scheme = "synchroniser"
from   = ["u_egress_port.underrun_gray"]
reason = "the underrun count is a registered 4-bit Gray code that moves one step an event, each bit taken by its own sync_bit in core_clk"

# Flow control and link handshakes
[[crossing]]
scheme = "synchroniser"
from   = ["u_ingress_port.xoff_launch"]
reason = "each client's XOFF is a level registered in core_clk and taken by its own sync_bit in pkt_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_egress_staging.link_req", "u_egress_staging.g_odu_link[*].ack_q"]
reason = "each client's live request and its acknowledge are levels held until the other side answers, each taken by a sync_bit"

# Data qualified by the synchronizers
[[crossing]]
scheme   = "qualified"
from     = ["u_ingress_fifo.error_bits"]
to       = ["u_ingress_fifo.land_error_q"]
gated_by = ["u_ingress_fifo.g_wr_sync[*].u_sync.stage2"]
reason   = "an error bit is written beside its word and read only at an address behind the synchronized write pointer, so it has been stable for two core_clk cycles"

[[crossing]]
scheme   = "qualified"
from     = ["u_egress_staging.core_base", "u_egress_staging.core_last"]
to       = ["u_egress_staging.odu_base", "u_egress_staging.odu_last"]
gated_by = ["u_egress_staging.g_odu_link[*].u_req_sync.stage2"]
reason   = "a client's region is held in core_clk while its live request is up, and odu_base and odu_last load it once, on load_q after the synchronized request"

[[crossing]]
scheme   = "qualified"
from     = ["u_apb_bridge.hold_addr", "u_apb_bridge.hold_wdata", "u_apb_bridge.hold_write"]
to       = ["u_apb_bridge.reg_addr", "u_apb_bridge.reg_wdata", "u_apb_bridge.reg_write"]
gated_by = ["u_apb_bridge.u_req_sync.stage2"]
reason   = "the access is held in pclk from before the request toggles until the answer, and reg_* load it once the synchronized toggle differs from the one last seen"

[[crossing]]
scheme   = "qualified"
from     = ["u_apb_bridge.answer_rdata", "u_apb_bridge.answer_error"]
to       = ["u_apb_bridge.apb_prdata", "u_apb_bridge.apb_pslverr"]
gated_by = ["u_apb_bridge.u_ack_sync.stage2"]
reason   = "the answer is held in core_clk before the acknowledge toggles and until the next request, and apb_prdata and apb_pslverr load it once the synchronized toggle matches the request"
