# ------------------------------------------------------------------------------
# tools.mk
# Command lines of the synthesis, layout, simulation and proof tools
# ------------------------------------------------------------------------------

# Every tool runs on a fixed number of threads, so that runs side by side
# share the machine and a result does not depend on its size.
THREADS ?= 4

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH         = gatesyn tools/synth.tcl
SYNTH_REGION  = gatesyn tools/synth_region.tcl
SYNTH_READ    = gatesyn tools/synth_read.tcl
SYNTH_VERSION = gatesyn --version

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# $(LAYOUT) SCRIPT runs one stage script and exits.
LAYOUT         = laypnr -no_init -no_splash -threads $(THREADS) -exit
LAYOUT_VERSION = laypnr -version

# Stage scripts source these in place of their plain OpenROAD calls, or
# ahead of their repairs.
export GLOBAL_PLACE_TCL = tools/hooks/global_place.tcl
export CTS_TREE_TCL     = tools/hooks/cts_tree.tcl
export REPAIR_PRICE_TCL = tools/hooks/repair_price.tcl

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

# $(call SIMULATE,TOP,FILES,PLUSARGS). Kit cells run without their timing.
SIMULATE         = poppy sim --threads $(THREADS) --seed 1 -nospecify --top $(1) $(2) $(3)
SIMULATE_LIST    = -f $(1)
SIMULATE_VERSION = poppy --version

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# $(call PROVE,FOLDER,JOB): the prover refuses inputs reached through a
# link or lying in its working folder, so it runs in the real folder that
# holds the job's inputs one level down.
PROVE         = cd $(realpath $(1)) && eqcheck --config $(2)
PROVE_VERSION = eqcheck --version

# $(call PREPARE_PROOF,NETLIST,FOLDER,REMOVED,HELD[,HINTS,DESIGN]) writes the
# reference, a copy of a layout netlist without the REMOVED outputs, and the
# job, which holds the HELD inputs (NAME=VALUE), into FOLDER. The synthesis
# stages of the same build folder serve as hints, or those of HINTS, and
# DESIGN names another design file than design.json.
PREPARE_PROOF = DESIGN_JSON=$(or $(6),design.json) EQUIV_NETLIST=$(1) EQUIV_OUT=$(2) EQUIV_REMOVED="$(3)" EQUIV_HELD="$(4)" \
    EQUIV_HINTS=$(or $(5),$(FLOW_OUT)/synth/stages) THREADS=$(THREADS) gatesyn tools/equiv_netlist.tcl
