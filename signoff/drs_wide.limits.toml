# ------------------------------------------------------------------------------
# drs_wide.limits.toml: sign-off limits of the 256 x 128 record-bank derivative
#
# The limits of drs, with the macro power of the one macro type that this
# level holds: each record bank and each connection-state copy is a
# fakeram_256x128 at 3.5 mW. It stands alone, since included files add up.
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000                     # twice the planned 50,000

[limits]
ir_drop_pct = 3.0                  # per rail

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.5

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.889
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

# ------------------------------------------------------------------------------
# Port budgets, functional mode
# ------------------------------------------------------------------------------

[[timing.port]]
name      = "ack_*"
modes     = ["func"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "send_*"
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "sample_*"
modes     = ["func"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "txbus_*"
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# ------------------------------------------------------------------------------
# Port budgets, scan shift at 100 MHz
# ------------------------------------------------------------------------------

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_records_per_cycle"
min    = 7.9

[[goal]]
figure = "bench_max_ack_to_sample_cycles"
max    = 12

# Area recovery: a 2:1 outline at least 15% below the 43,653 um2 die of the
# 52% starting outline, which releases up to 1.3 kept.
[[goal]]
figure = "die_area_um2"
max    = 37100
