# ------------------------------------------------------------------------------
# bilby_hpart.toml   Sign-off configuration of the partitioner block
# ------------------------------------------------------------------------------

include = "signoff/bilby_hpart.limits.toml"
design  = "design.json"
patience = 4

# clk_cfg is clk_core divided by two outside the block, rising edges aligned
related_clocks = [["clk_core", "clk_cfg"]]

# Build folder of the flow (make BUILD=...), so that a trial build can be judged
[vars]
build = "build"

[files]
synth = "$build/bilby_hpart/1_synth.v"
odb   = "$build/bilby_hpart/7_final.odb"
gds   = "$build/bilby_hpart/7_final.gds"

# ------------------------------------------------------------------------------
# Derived kit: M8, M9, V7 and V8 removed
# ------------------------------------------------------------------------------

[platform]
lef = ["$build/kit/asap7_tech_m7.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"]
gds = ["$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds",
       "$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_R_220121a.gds",
       "$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["views/fakeregfile_128x64.sv"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# ------------------------------------------------------------------------------
# Port drive, load and the budgets that the specification leaves to the block
# ------------------------------------------------------------------------------

[[timing.port]]
name     = "*"
driver   = "BUFx4_ASAP7_75t_L"
load_ff  = 5

# Scan ports are quiet in func; a quarter period bounds the scan-out paths
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.236]
output_ns = [0.0, 0.236]

# Tester budgets in shift, a quarter of the 10 ns shift period
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Tester budgets in capture, the same quarter of the 10 ns period as in shift
[[timing.port]]
name      = "*"
modes     = ["capture"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

# ------------------------------------------------------------------------------
# Clocks and crossings
# ------------------------------------------------------------------------------

# The locked limits give clock entries for func and shift only; capture runs
# every clock at the shift rate, with the shift entry's uncertainty.
[[timing.clock]]
name           = "*"
modes          = ["capture"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_cfg_n", "rst_nb_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each into a two-flop synchronizer of its own domain"

# In capture, test_mode bypasses the synchronizers and each reset pin reaches
# the synchronous resets of its domain directly. The tester drives it on that
# domain's clock, and it is timed as an input with the tester budget.
[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_cfg_n", "rst_nb_n"]
modes  = ["capture"]
reason = "test_mode bypasses the reset synchronizers; the tester drives each reset on its own clock, timed as a synchronous input with the tester budget"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers OKAY (00) or SLVERR (10) only, so bit 0 of each response is always low"

# ------------------------------------------------------------------------------
# Scan, added after synthesis
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by the layout flow; the RTL ties scan_out low"
