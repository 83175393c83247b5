# ------------------------------------------------------------------------------
# thp_tributary_r112.toml
# Sign-off configuration of release 1.1.2 at 1.42 GHz
# ------------------------------------------------------------------------------

# The lock holds a configuration to the limits of its name, which a
# variant of the base's name shares.
include = ["signoff/thp_tributary.limits.toml", "signoff/thp_tributary.feeds.toml"]
name    = "thp_tributary-r112"
design  = "eco/reset_read/design.json"

# Release 1.1's base with the reset mends of releases 1.1.1 and 1.1.2,
# which make read_base links into final/.
[vars]
layout = "build/reset_read_base/final"

[files]
synth = "build/reset_read/synth/thp_tributary.v"
def   = "$layout/thp_tributary.def"
gds   = "$layout/thp_tributary.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc", "constraints/reset_read.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each into its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.xfer_req*", "u_reg_cdc.xfer_ack*"]
reason = "four-phase request and acknowledge of the register port"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.xfer_write*", "u_regs.xfer_addr*", "u_regs.xfer_wdata*", "u_reg_cdc.xfer_rdata*"]
reason = "access words held stable while the synchronized request or acknowledge is high"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["err_sign[0]", "err_sign[1]", "err_sign[2]", "err_sign[3]",
          "err_sign[5]", "err_sign[6]", "err_sign[7]", "err_sign[8]",
          "err_sign[9]", "err_sign[10]", "err_sign[11]", "err_sign[13]",
          "err_sign[14]", "err_sign[15]", "err_sign[16]", "err_sign[17]",
          "err_sign[18]", "err_sign[19]", "err_sign[21]", "err_sign[22]",
          "err_sign[23]", "err_sign[24]", "err_sign[25]", "err_sign[26]",
          "err_sign[27]", "err_sign[29]", "err_sign[30]", "err_sign[31]"]
reason = "adaptation correlates lanes 4, 12, 20 and 28 only, so the other error signs are not read"

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]",
          "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]",
          "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]",
          "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]",
          "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]",
          "reg_wdata[31]"]
reason = "no register has a field above bit 15, so the upper write data is ignored"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Freeze
# ------------------------------------------------------------------------------

[frozen]
start  = "build/flow/final/thp_tributary.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "release 1.1.2 adds the region logic and the reset mends to the routed base of release 1.0.1, so its function changes, and ports, pins, outline and clock tree stay"

# ------------------------------------------------------------------------------
# Targets of release 1.1.2
# ------------------------------------------------------------------------------

# The base revision's period and symbol rate, 32 symbols at 1.42 GHz
[[goal]]
figure = "period_ns"
max    = 0.7042

[[goal]]
figure = "base_symbol_rate_gbd"
value  = "bench_symbols_per_cycle / period_ns"
min    = 45.44

# Instances added, resized (Vt swaps too) or moved over release 1.0.1. The
# frozen check gives no count of the start's instances, so the 4% limit is
# held by scripts/eco_changes.py in make read_base and signoff_r112_base,
# and the sum is only recorded here.
[[goal]]
figure = "eco_cells_changed"
value  = "cells_added + cells_resized + cells_moved"
