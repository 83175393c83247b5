# ------------------------------------------------------------------------------
# repair_price.tcl
# Area price of slack in laypnr's timing repair
# ------------------------------------------------------------------------------

# Sourced by the clock tree, route and ECO stages ahead of their repairs.
# laypnr's repair weighs each step's area against the period it gains, at
# 1.2% of area for 1% of period unless told otherwise, and stopped after the
# tree and on global routes with a quarter of the core still free. The core
# has room and the specification sets no cell area, so slack is priced
# higher.
set_opt_config -area_per_period 10
