# ------------------------------------------------------------------------------
# bilby_hpart.limits.toml   Specification limits of the partitioner block
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000                          # ceiling, twice the planned 50,000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

[power]
macro_mw = { fakeregfile_128x64 = 2.5 }

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "clk_cfg"              # clk_core divided by two
modes          = ["func"]
period_ns      = 1.886
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "clk_nb"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "*"                    # scan shift at 100 MHz
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

[[timing.port]]
name      = "s_axis_*"                  # ingress, north
modes     = ["func"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name      = "m_axis_*"                  # egress, south
modes     = ["func"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name      = "s_axil_*"                  # registers, south, clk_cfg
modes     = ["func"]
input_ns  = [0.0, 0.945]
output_ns = [0.0, 0.945]

[[timing.port]]
name      = "nb_in_*"                   # pass-through, west
modes     = ["func"]
input_ns  = [0.0, 0.500]

[[timing.port]]
name      = "nb_out_*"                  # pass-through, east
modes     = ["func"]
output_ns = [0.0, 0.500]

# ------------------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_sustained_rows_per_cycle"   # uniform keys, 16 partitions
min    = 3.8

[[goal]]
figure = "bench_peak_rows_per_cycle"
min    = 4.0

# ------------------------------------------------------------------------------
# Outline, fixed at RTL freeze: core 155.52 x 203.04 um at 48% utilization and
# an aspect of 1.3, with a 2.16 um margin, gives a die of 159.84 x 207.36 um
# ------------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 33145
