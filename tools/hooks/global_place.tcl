# ------------------------------------------------------------------------------
# global_place.tcl
# Global placement with laypnr's seed
# ------------------------------------------------------------------------------

# Sourced by flow/place.tcl in place of its plain call, with density set
# there. OpenROAD's placer has no seed of its own.
global_placement -timing_driven -routability_driven -density $density \
    -random_seed $::env(PLACE_SEED)
