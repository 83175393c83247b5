# ------------------------------------------------------------------------------
# reset_read.sdc
# Read data of an access that meets a core reset
# ------------------------------------------------------------------------------

# Times in ps. Read after func.sdc in release 1.1.2's functional mode.

set core_period 704.2
if {[info exists ::env(CORE_CLK_PERIOD)]} { set core_period $::env(CORE_CLK_PERIOD) }

# While the core is in reset, the read data registers take the reset value
# of the held address in every cycle until the synchronized request is seen.
# The address must settle there before the request's second synchronizer
# stage takes it, at least one core period after the first stage did, so
# the path is bounded to one period less 50 ps for the skew between the
# register clock's leaves and between the core clock's.
set held_address [get_cells {u_regs?xfer_write* u_regs?xfer_addr*}]
set read_data    [get_cells {u_reg_cdc?xfer_rdata*}]
set_max_delay [expr {$core_period - 50}] -ignore_clock_latency -from $held_address -to $read_data
