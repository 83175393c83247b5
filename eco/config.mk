# ------------------------------------------------------------------------------
# config.mk
# Settings of the timing ECO rounds of the ECO revision
# ------------------------------------------------------------------------------

# Rounds start from the frozen base's routed, filled database and time the
# core clock at the ECO period (ps), which the Makefile sets.
export ECO_BASE          = $(FLOW_OUT)/final/$(DESIGN_NAME)
export ECO_BUILD        ?= build/eco_revision

# Setup repair aims a little past the period, for the router's detours on
# the edited nets. Hold keeps the margin of the routed stages.
export ECO_SETUP_MARGIN  = 2
export ECO_HOLD_MARGIN   = 5
export ECO_PASSES        = 10

# Limits of the revision: SLVT share of the logic cells (%) and instances
# added, resized or moved over the base's (%).
export ECO_SLVT_SHARE    = 32
export ECO_CHANGE_SHARE  = 4

# Vt passes ahead of the repair: at most ECO_VT_BATCH cells a pass.
export ECO_VT_PASSES     = 30
export ECO_VT_BATCH      = 200

# Sizing after the repair: at most ECO_SIZE_BATCH cells tried a pass.
export ECO_SIZE_PASSES   = 6
export ECO_SIZE_BATCH    = 150
