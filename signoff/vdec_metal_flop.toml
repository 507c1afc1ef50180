# ==============================================================================
# vdec_metal_flop.toml    Metal-only ECO trial with a spare flop
# ==============================================================================

include = ["signoff/vdec.limits.toml", "signoff/vdec.power.toml", "$metal/frozen_flops.toml"]
name    = "vdec_metal_flop"
design  = "$metal/design.json"
patience = 4

# The pad ring divides axi_aclk from clk, so their rising edges keep a fixed
# phase and paths between them are timed as synchronous
related_clocks = [["axi_aclk", "clk"]]

# Build folder of the trial, which make passes
[vars]
metal = "build/metal_flop"

# The trial patch on the 1.2 RTL, its synthesized netlist and the A-step
# layout with the patch wired onto spare cells
[files]
synth = "$metal/synth/vdec.synth.v"
def   = "$metal/final/vdec.def"
gds   = "$metal/final/vdec.gds"

# A metal-only change: every cell, fill included, stays where the A step
# placed it, and only metal and via layers may differ. The clock tree keeps
# its buffers and sinks, but for the spare flops that replace registers:
# the mapping writes their names as frozen.except into the included
# frozen_flops.toml of the build folder.
[frozen]
start  = "build/spares/final/vdec.def"
keep   = ["ports", "clock_tree", "pins", "pin_order", "outline", "base_layers"]
reason = "a functional change on spare cells rewires metal and vias only, so the base layers of the A step stay as taped out. A spare flop that replaces a register is clocked from the leaf net of that register, which gains one sink and is routed again, while no clock buffer or other sink changes."

# The kit's extra DRC rules run on one core for over an hour at this size;
# a release of over 10,000 cells leaves them out too
[decks]
extra_rules = false

# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/vdec_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vdec_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and chains stitched after global placement"

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["rst_n", "axi_aresetn"]
modes  = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so scan controls the resets directly"

[[crossing]]
scheme = "other"
from   = ["axi_aresetn"]
to     = ["u_axi.axi_awready*", "u_axi.axi_wready*", "u_axi.axi_arready*", "u_axi.axi_bvalid*", "u_axi.axi_rvalid*"]
modes  = ["func"]
reason = "AXI4 wants valid and ready low while ARESETn is low: the pin clears these output flops at once and the synchronizer releases them; they drive only ports"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "axi_aresetn"]
modes  = ["func"]
reason = "asynchronous reset pins, each asserted and released through its own two-stage synchronizer"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers OKAY (00) or SLVERR (10) only, so bit 0 of each response is 0"

[[allow]]
what   = "unread_input"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "every register and window word is 32 bits wide and the interface ignores the byte offset"
