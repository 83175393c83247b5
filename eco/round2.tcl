# ------------------------------------------------------------------------------
# round2.tcl
# Second timing ECO round, on round 1's database
# ------------------------------------------------------------------------------

# The routes and extraction of round 1 move the slack of the paths that it
# mended, so its steps run once more on its result.
source [file dirname [info script]]/round1.tcl
