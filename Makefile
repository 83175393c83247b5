# ------------------------------------------------------------------------------
# Makefile
# Flow stages and checks of the tributary precoder
# ------------------------------------------------------------------------------

SHELL       := bash
.SHELLFLAGS := -o pipefail -c

# A stage that fails leaves no output that a later call would take as new,
# and each layout stage removes its database before it runs, so that one
# left from an earlier run is never taken for its result.
.DELETE_ON_ERROR:

include tools/tools.mk
include flow/config.mk

DESIGN  := thp_tributary
FLOW    := $(FLOW_OUT)
SIGNOFF := signoff/thp_tributary.toml
PENDING := signoff/pending

# ------------------------------------------------------------------------------
# Design files
# ------------------------------------------------------------------------------

design = $(shell python3 -c "import json; d = json.load(open('design.json')); print(' '.join($(1)))")

RTL          := $(call design,d['files'])
BENCH        := $(call design,d['bench']['files'])
BENCH_TOP    := $(call design,[d['bench']['top']])
BENCH_RUNS   := $(call design,['|'.join(run.split()) for run in d['bench']['plusargs']])
MACRO_MODELS := tb/models/fakeregfile_64x64.v

# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------

# Periods (ps). The signed-off SDC gives the base period when read without
# CORE_CLK_PERIOD. The base revision was synthesized and repaired toward
# REPAIR_PERIOD and is frozen with it, so it stays 675.7 ps although the
# ECO revision is timed at 675.6 ps, the 1.48 GHz period rounded down.
BASE_PERIOD   := 704.2
REPAIR_PERIOD := 675.7
ECO_PERIOD    := 675.6

FLOW_SETTINGS := REPAIR_PERIOD=$(REPAIR_PERIOD) MACRO_LATE_DERATE=$(MACRO_LATE_DERATE)
LAYOUT_ENV    := CORE_CLK_PERIOD=$(REPAIR_PERIOD) MACRO_LATE_DERATE=$(MACRO_LATE_DERATE)

# Sign-off reads the SDC as committed, without the flow's settings.
SIGNOFF_ENV := env -u CORE_CLK_PERIOD -u MACRO_LATE_DERATE

# The gate on the routed database times the base period, with the register
# file at the flow's derate.
GATE_ENV := env -u CORE_CLK_PERIOD MACRO_LATE_DERATE=$(MACRO_LATE_DERATE)

# Scan is held off in the proof of a layout netlist, and its outputs are
# taken off both sides.
SCAN_HELD    := scan_en=0
SCAN_OUTPUTS := scan_out

# ------------------------------------------------------------------------------
# Stamps
# ------------------------------------------------------------------------------

# A stage's stamp holds the hashes of its inputs and settings, and is
# rewritten only when they change, so that stages follow content, not
# dates.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^); echo 'settings: $(1)'; } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@D): inputs changed"; fi
endef

FORCE:

comma := ,

LAYOUT_COMMON := flow/setup.tcl flow/config.mk constraints/func.sdc

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

.PHONY: synth floorplan scan place cts route eco final

synth:     $(FLOW)/synth/$(DESIGN).v
floorplan: $(FLOW)/floorplan/$(DESIGN).odb
scan:      $(FLOW)/scan/$(DESIGN).odb
place:     $(FLOW)/place/$(DESIGN).odb
cts:       $(FLOW)/cts/$(DESIGN).odb
route:     $(FLOW)/route/$(DESIGN).odb
eco:       $(FLOW)/eco/$(DESIGN).odb
final:     $(FLOW)/final/$(DESIGN).odb

$(FLOW)/synth/inputs.sha: design.json $(RTL) tools/synth.tcl constraints/func.sdc FORCE
	$(call stamp,$(FLOW_SETTINGS))

$(FLOW)/synth/$(DESIGN).v: $(FLOW)/synth/inputs.sha
	SYNTH_OUT=$(@D) SYNTH_PERIOD=$(REPAIR_PERIOD) SYNTH_MACRO_DERATE=$(MACRO_LATE_DERATE) \
	    THREADS=$(THREADS) $(SYNTH) 2>&1 | tee $(@D)/synth.log

# The floorplan swaps the flip-flops through its scan hook. The scan stage
# swaps any that are left, fails on a register without a scan twin, and
# records the database of the scan netlist.
$(FLOW)/floorplan/inputs.sha: $(FLOW)/synth/$(DESIGN).v flow/floorplan.tcl flow/pdn.tcl flow/scan_insert.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,$(FLOW_SETTINGS))

$(FLOW)/floorplan/$(DESIGN).odb: $(FLOW)/floorplan/inputs.sha
	@rm -f $@
	$(LAYOUT_ENV) $(LAYOUT) flow/floorplan.tcl 2>&1 | tee $(@D)/floorplan.log

$(FLOW)/scan/inputs.sha: $(FLOW)/floorplan/$(DESIGN).odb flow/scan_insert.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,$(FLOW_SETTINGS))

$(FLOW)/scan/$(DESIGN).odb: $(FLOW)/scan/inputs.sha
	@rm -f $@
	$(LAYOUT_ENV) $(LAYOUT) flow/scan_insert.tcl 2>&1 | tee $(@D)/scan.log

$(FLOW)/place/inputs.sha: $(FLOW)/scan/$(DESIGN).odb flow/place.tcl flow/scan_stitch.tcl $(GLOBAL_PLACE_TCL) $(LAYOUT_COMMON) FORCE
	$(call stamp,$(FLOW_SETTINGS))

$(FLOW)/place/$(DESIGN).odb: $(FLOW)/place/inputs.sha
	@rm -f $@
	$(LAYOUT_ENV) SCAN_CHAINS=$(@D)/scan_chains.tsv $(LAYOUT) flow/place.tcl 2>&1 | tee $(@D)/place.log

$(FLOW)/place/$(DESIGN).def: $(FLOW)/place/$(DESIGN).odb

$(FLOW)/cts/inputs.sha: $(FLOW)/place/$(DESIGN).odb flow/cts.tcl $(CTS_TREE_TCL) $(REPAIR_PRICE_TCL) $(LAYOUT_COMMON) FORCE
	$(call stamp,$(FLOW_SETTINGS))

$(FLOW)/cts/$(DESIGN).odb: $(FLOW)/cts/inputs.sha
	@rm -f $@
	$(LAYOUT_ENV) $(LAYOUT) flow/cts.tcl 2>&1 | tee $(@D)/cts.log

$(FLOW)/route/inputs.sha: $(FLOW)/cts/$(DESIGN).odb flow/route.tcl $(REPAIR_PRICE_TCL) $(LAYOUT_COMMON) FORCE
	$(call stamp,$(FLOW_SETTINGS))

$(FLOW)/route/$(DESIGN).odb: $(FLOW)/route/inputs.sha
	@rm -f $@
	$(LAYOUT_ENV) $(LAYOUT) flow/route.tcl 2>&1 | tee $(@D)/route.log

$(FLOW)/route/$(DESIGN).v: $(FLOW)/route/$(DESIGN).odb

$(FLOW)/eco/inputs.sha: $(FLOW)/route/$(DESIGN).odb flow/eco.tcl $(REPAIR_PRICE_TCL) $(LAYOUT_COMMON) FORCE
	$(call stamp,$(FLOW_SETTINGS))

$(FLOW)/eco/$(DESIGN).odb: $(FLOW)/eco/inputs.sha
	@rm -f $@
	$(LAYOUT_ENV) $(LAYOUT) flow/eco.tcl 2>&1 | tee $(@D)/eco.log

$(FLOW)/eco/$(DESIGN).v $(FLOW)/eco/$(DESIGN).def: $(FLOW)/eco/$(DESIGN).odb

$(FLOW)/final/inputs.sha: $(FLOW)/eco/$(DESIGN).odb flow/final.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,$(FLOW_SETTINGS))

$(FLOW)/final/$(DESIGN).odb: $(FLOW)/final/inputs.sha
	@rm -f $@
	$(LAYOUT_ENV) $(LAYOUT) flow/final.tcl 2>&1 | tee $(@D)/final.log

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

.PHONY: bench equiv equiv_routed gate xcheck gatecheck check slvt early picture units eco_picture scan_sim derate feeds ci versions

# The RTL instantiates kit cells (clock gates), whose models are copied
# under build/ at run time.
CELL_MODELS := $(FLOW)/cell_models

$(CELL_MODELS)/files.f: scripts/scan_shift.py
	python3 scripts/scan_shift.py --cells-only --out $(@D)

# Every run that design.json lists, one after the other. The bench reports
# a miss by its closing line, not by the simulator's exit status, so both
# are read.
BENCH_LOG := $(FLOW)/bench
bench: $(CELL_MODELS)/files.f
	@mkdir -p $(BENCH_LOG)
	$(foreach run,$(BENCH_RUNS),$(call SIMULATE,$(BENCH_TOP),$(call SIMULATE_LIST,$<) $(MACRO_MODELS) $(RTL) $(BENCH),$(subst |, ,$(run))) 2>&1 | tee $(BENCH_LOG)/run.log && grep -q '^BENCH PASS' $(BENCH_LOG)/run.log && ) true

# The synthesized netlist against the RTL, with the synthesis stages as hints.
equiv: $(FLOW)/synth/$(DESIGN).v
	$(call PROVE,$(FLOW),synth/equiv.yaml) 2>&1 | tee $(abspath $(FLOW))/synth/equiv.log

# The routed netlist against the RTL, with the synthesis stages as hints.
EQUIV_ROUTED := $(FLOW)/equiv_routed
equiv_routed: $(FLOW)/eco/$(DESIGN).v
	@mkdir -p $(EQUIV_ROUTED)
	$(call PREPARE_PROOF,$<,$(EQUIV_ROUTED),$(SCAN_OUTPUTS),$(SCAN_HELD)) 2>&1 | tee $(EQUIV_ROUTED)/prepare.log
	$(call PROVE,$(FLOW),$(notdir $(EQUIV_ROUTED))/equiv.yaml) 2>&1 | tee $(abspath $(EQUIV_ROUTED))/equiv.log

# Figures of the routed database in every mode of the sign-off
# configuration, the layout figures with the first, judged against the
# open items.
GATE       := $(FLOW)/eco/gate
GATE_MODES  = $(shell python3 scripts/route_gate.py --config $(SIGNOFF) --list-modes)
gate: $(FLOW)/eco/$(DESIGN).odb
	@mkdir -p $(GATE)
	@rm -f $(GATE)/*.tsv
	$(foreach entry,$(GATE_MODES),$(GATE_ENV) GATE_STAGE=eco GATE_MODE=$(firstword $(subst :, ,$(entry))) \
	    GATE_SDC="$(subst $(comma), ,$(lastword $(subst :, ,$(entry))))" \
	    GATE_LAYOUT=$(if $(filter $(entry),$(firstword $(GATE_MODES))),1,0) \
	    GATE_REPORT=$(GATE)/$(firstword $(subst :, ,$(entry))).tsv \
	    $(LAYOUT) scripts/route_gate.tcl 2>&1 | tee $(GATE)/$(firstword $(subst :, ,$(entry))).log && ) true
	python3 scripts/route_gate.py --config $(SIGNOFF) --figures $(GATE) --pending $(PENDING)

# No control or data output unknown after each reset, from an all-unknown
# start in four states; the simulator's exit status is read as well as the
# closing line.
XCHECK_RTL ?= $(RTL)
XCHECK_ID  ?= 54480001
xcheck: $(CELL_MODELS)/files.f
	@mkdir -p $(FLOW)
	$(call SIMULATE,reset_xcheck_tb,$(call SIMULATE_LIST,$<) $(MACRO_MODELS) $(XCHECK_RTL) tests/reset_xcheck_tb.sv,+id=$(XCHECK_ID)) 2>&1 | tee $(FLOW)/xcheck.log
	grep -q '^XCHECK PASS' $(FLOW)/xcheck.log

# The clock gate rules of the design specification (section 6.3) at every
# clock gate cell, through a checker bound into the cell: each enable high
# while the synchronized core reset is, and at most one gate open in an idle
# cycle. Sign-off's bench may not reach inside the design, so this check
# stands beside it.
gatecheck: $(CELL_MODELS)/files.f
	@mkdir -p $(FLOW)
	$(call SIMULATE,clock_gate_tb,$(call SIMULATE_LIST,$<) $(MACRO_MODELS) $(RTL) tests/clock_gate_tb.sv,) 2>&1 | tee $(FLOW)/gatecheck.log
	grep -q '^GATECHECK PASS' $(FLOW)/gatecheck.log

check: $(FLOW)/place/$(DESIGN).def
	python3 scripts/check_floorplan.py --def $< --report $(FLOW)/place/check.rpt

slvt: $(FLOW)/eco/$(DESIGN).def
	python3 scripts/slvt_share.py $<

early: $(FLOW)/place/$(DESIGN).def
	$(SIGNOFF_ENV) signoff run $(SIGNOFF) --early $< $(if $(EARLY_OUT),--out $(EARLY_OUT))

# Pictures are drawn by OpenROAD without its window.
PICTURE_ENV := QT_QPA_PLATFORM=offscreen
PICTURE_RUN := openroad -no_init -threads $(THREADS) -exit

# Floorplan picture of the final layout, or of PICTURE_DEF
PICTURE_DEF ?= $(FLOW)/final/$(DESIGN).def
picture: doc/figures/floorplan.png

doc/figures/floorplan.png: $(PICTURE_DEF) flow/picture.tcl flow/units.tcl flow/config.mk
	$(PICTURE_ENV) PICTURE_DEF=$(PICTURE_DEF) PICTURE_PNG=$@ $(PICTURE_RUN) flow/picture.tcl

# Placement of each unit and the distance from each port to its registers,
# for the final layout or UNITS_DEF. The report is written on every call.
UNITS_DEF    ?= $(FLOW)/final/$(DESIGN).def
UNITS_LIST   ?= flow/units.tcl
UNITS_REPORT ?= $(FLOW)/units.rpt
units: $(UNITS_DEF)
	@mkdir -p $(dir $(UNITS_REPORT))
	UNITS_DEF=$(UNITS_DEF) UNITS_LIST=$(UNITS_LIST) UNITS_REPORT=$(UNITS_REPORT) \
	    openroad -no_init -threads $(THREADS) -exit scripts/unit_report.tcl

# Cells added, resized and moved between two layouts of the design
ECO_PICTURE ?= doc/figures/eco_changes.png
eco_picture: $(ECO_PICTURE)

$(ECO_PICTURE): $(BASE_DEF) $(ECO_DEF) scripts/eco_picture.tcl flow/config.mk
	@if [ -z "$(BASE_DEF)" ] || [ -z "$(ECO_DEF)" ]; then echo "eco_picture: give BASE_DEF and ECO_DEF"; exit 1; fi
	$(PICTURE_ENV) BASE_DEF=$(BASE_DEF) ECO_DEF=$(ECO_DEF) PICTURE_PNG=$@ $(PICTURE_RUN) scripts/eco_picture.tcl

# Shift through every chain of the placed netlist with scan_en high.
SCAN_SIM := $(FLOW)/scan_sim
scan_sim: $(FLOW)/place/$(DESIGN).odb
	python3 scripts/scan_shift.py --chains $(FLOW)/place/scan_chains.tsv \
	    --netlist $(FLOW)/place/scan_chains.v --out $(SCAN_SIM)
	$(call SIMULATE,scan_shift_tb,$(call SIMULATE_LIST,$(SCAN_SIM)/files.f),) 2>&1 | tee $(SCAN_SIM)/sim.log


# The sign-off configuration's feed points, rewritten from the floorplan's
# M9 straps. The result is committed; the target fails when it differs, so
# that a change of the grid is seen.
FEEDS := signoff/thp_tributary.feeds.toml
feeds: $(FLOW)/floorplan/$(DESIGN).odb
	{ sed '/^\[power\]/,$$d' $(FEEDS); echo '[power]'; cat $(FLOW)/floorplan/feed_points.toml; } > $(FLOW)/floorplan/feeds.toml
	@if cmp -s $(FLOW)/floorplan/feeds.toml $(FEEDS); then echo "feeds: unchanged"; else cp $(FLOW)/floorplan/feeds.toml $(FEEDS); echo "feeds: $(FEEDS) rewritten"; false; fi

ci:
	scripts/ci.sh

versions:
	@$(SYNTH_VERSION); $(LAYOUT_VERSION); $(SIMULATE_VERSION); $(PROVE_VERSION)

# ------------------------------------------------------------------------------
# Hand-off views, checks of the final layout and sign-off
# ------------------------------------------------------------------------------

.PHONY: views views_101 scan_sim_final clocks signoff signoff_base

# The ECO revision's final layout, on the same outline, pins and tree
ECO_BUILD ?= build/eco_revision
ECO_FINAL ?= $(ECO_BUILD)/final

VIEWS      := $(FLOW)/views
VIEWS_WORK := $(FLOW)/views_work
FINAL      := $(FLOW)/final/$(DESIGN)

$(FINAL).gds $(FINAL).v $(FINAL).def: $(FINAL).odb
$(ECO_FINAL)/$(DESIGN).gds: $(ECO_FINAL)/$(DESIGN).odb

# Views of each revision, two for each of releases 1.0.1, 1.1, 1.1.1 and 1.1.2
VIEW_REVISIONS := base eco r11_base r11_eco r111_base r111_eco r112_base r112_eco
VIEW_MODES     := func shift
VIEW_CORNERS   := ss ff

VIEW_FINAL_base    := $(FLOW)/final
VIEW_OUT_base      := $(VIEWS)
VIEW_WORK_base     := $(VIEWS_WORK)
VIEW_PERIOD_base   := $(BASE_PERIOD)
VIEW_SETTINGS_base :=

VIEW_FINAL_eco     := $(ECO_FINAL)
VIEW_OUT_eco       := $(ECO_BUILD)/views
VIEW_WORK_eco      := $(ECO_BUILD)/views_work
VIEW_PERIOD_eco    := $(ECO_PERIOD)
VIEW_SETTINGS_eco  := CORE_CLK_PERIOD=$(ECO_PERIOD)

VIEW_FINAL_r11_base    := build/region_base/final
VIEW_OUT_r11_base      := build/region_base/views
VIEW_WORK_r11_base     := build/region_base/views_work
VIEW_PERIOD_r11_base   := $(BASE_PERIOD)
VIEW_SETTINGS_r11_base :=

VIEW_FINAL_r111_base    := build/reset_base/final
VIEW_OUT_r111_base      := build/reset_base/views
VIEW_WORK_r111_base     := build/reset_base/views_work
VIEW_PERIOD_r111_base   := $(BASE_PERIOD)
VIEW_SETTINGS_r111_base :=

VIEW_FINAL_r111_eco     := build/reset_eco/final
VIEW_OUT_r111_eco       := build/reset_eco/views
VIEW_WORK_r111_eco      := build/reset_eco/views_work
VIEW_PERIOD_r111_eco    := $(ECO_PERIOD)
VIEW_SETTINGS_r111_eco  := CORE_CLK_PERIOD=$(ECO_PERIOD)

VIEW_FINAL_r112_base    := build/reset_read_base/final
VIEW_OUT_r112_base      := build/reset_read_base/views
VIEW_WORK_r112_base     := build/reset_read_base/views_work
VIEW_PERIOD_r112_base   := $(BASE_PERIOD)
VIEW_SETTINGS_r112_base := VIEW_EXTRA_SDC=func:constraints/reset_read.sdc
VIEW_INPUTS_r112_base   := constraints/reset_read.sdc

VIEW_FINAL_r112_eco     := build/reset_read_eco/final
VIEW_OUT_r112_eco       := build/reset_read_eco/views
VIEW_WORK_r112_eco      := build/reset_read_eco/views_work
VIEW_PERIOD_r112_eco    := $(ECO_PERIOD)
VIEW_SETTINGS_r112_eco  := CORE_CLK_PERIOD=$(ECO_PERIOD) VIEW_EXTRA_SDC=func:constraints/reset_read.sdc
VIEW_INPUTS_r112_eco    := constraints/reset_read.sdc

VIEW_FINAL_r11_eco     := build/region_eco/final
VIEW_OUT_r11_eco       := build/region_eco/views
VIEW_WORK_r11_eco      := build/region_eco/views_work
VIEW_PERIOD_r11_eco    := $(ECO_PERIOD)
VIEW_SETTINGS_r11_eco  := CORE_CLK_PERIOD=$(ECO_PERIOD)

# The views follow the signed-off constraints, so the SDC is read without
# the flow's settings. The base revision takes the SDC's own period, and
# the check holds it to BASE_PERIOD.
view_env = $(SIGNOFF_ENV) $(VIEW_SETTINGS_$(1)) VIEW_REVISION=$(1) VIEW_CORE_PERIOD=$(VIEW_PERIOD_$(1)) \
    VIEW_FINAL=$(VIEW_FINAL_$(1)) VIEWS_OUT=$(VIEW_OUT_$(1)) VIEWS_WORK=$(VIEW_WORK_$(1))

view_models = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_OUT_$(1))/$(DESIGN)_$(1)_$(mode)_$(corner).lib))
view_files  = $(addprefix $(VIEW_OUT_$(1))/$(DESIGN),.gds .lef .v _physical.v _pins.txt \
    $(VIEW_CORNERS:%=_%.spef) $(VIEW_MODES:%=_%.sdc)) $(call view_models,$(1))

# Each step of a revision has its own stamp and log in the work folder. The
# later steps take the layout step's stamp for the database, which saves
# hashing it again.
# $(call view_rules,REVISION)
define view_rules
$(VIEW_WORK_$(1))/layout/inputs.sha: $(VIEW_FINAL_$(1))/$(DESIGN).odb $(VIEW_FINAL_$(1))/$(DESIGN).gds flow/views.tcl flow/config.mk FORCE
	$$(call stamp,$(LIB_VTS) $(RCX_RULES))

$(VIEW_OUT_$(1))/$(DESIGN).lef: $(VIEW_WORK_$(1))/layout/inputs.sha
	$(call view_env,$(1)) VIEW_STEP=layout $(LAYOUT) flow/views.tcl 2>&1 | tee $$(<D)/layout.log

$(addprefix $(VIEW_OUT_$(1))/$(DESIGN),.gds .v _physical.v _pins.txt $(VIEW_CORNERS:%=_%.spef)): $(VIEW_OUT_$(1))/$(DESIGN).lef

$(VIEW_MODES:%=$(VIEW_WORK_$(1))/sdc_%/inputs.sha): $(VIEW_WORK_$(1))/sdc_%/inputs.sha: \
    $(VIEW_WORK_$(1))/layout/inputs.sha $(VIEW_CORNERS:%=$(VIEW_OUT_$(1))/$(DESIGN)_%.spef) constraints/%.sdc $(VIEW_INPUTS_$(1)) FORCE
	$$(call stamp,$(LIB_VTS) $(VIEW_SETTINGS_$(1)))

$(VIEW_MODES:%=$(VIEW_OUT_$(1))/$(DESIGN)_%.sdc): $(VIEW_OUT_$(1))/$(DESIGN)_%.sdc: $(VIEW_WORK_$(1))/sdc_%/inputs.sha
	$(call view_env,$(1)) VIEW_STEP=sdc VIEW_MODE=$$* $(LAYOUT) flow/views.tcl 2>&1 | tee $$(<D)/sdc.log
endef

# $(call view_model_rules,REVISION,MODE,CORNER)
define view_model_rules
$(VIEW_WORK_$(1))/model_$(2)_$(3)/inputs.sha: $(VIEW_WORK_$(1))/layout/inputs.sha $(VIEW_OUT_$(1))/$(DESIGN)_$(3).spef constraints/$(2).sdc \
    $(VIEW_INPUTS_$(1)) FORCE
	$$(call stamp,$(LIB_VTS) $(VIEW_SETTINGS_$(1)))

$(VIEW_OUT_$(1))/$(DESIGN)_$(1)_$(2)_$(3).lib: $(VIEW_WORK_$(1))/model_$(2)_$(3)/inputs.sha
	$(call view_env,$(1)) VIEW_STEP=model VIEW_MODE=$(2) VIEW_CORNER=$(3) $(LAYOUT) flow/views.tcl 2>&1 | tee $$(<D)/model.log
endef

$(foreach revision,$(VIEW_REVISIONS),$(eval $(call view_rules,$(revision))) \
    $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_model_rules,$(revision),$(mode),$(corner))))))

# The base revision's views alone, checked the same way, which its own
# sign-off needs before the ECO revision exists.
.PHONY: views_base
views_base: $(call view_files,base) scripts/check_views.tcl
	status=0; \
	$(foreach mode,$(VIEW_MODES),\
	    $(call view_env,base) VIEW_MODE=$(mode) $(LAYOUT) scripts/check_views.tcl 2>&1 \
	    | tee $(VIEW_WORK_base)/check_$(mode).log || status=1;) \
	exit $$status

# The abstract and both models of each revision and mode are read back in a
# fresh session, and the two revisions' models of each release compared.
# Each 1.1 revision's models are compared with its 1.0.1 revision's, and
# its abstract and pin list must equal them. Every check runs, and the
# target fails if any failed.
views: $(foreach revision,base eco r11_base r11_eco,$(call view_files,$(revision))) scripts/check_views.tcl scripts/compare_views.py
	status=0; \
	$(foreach revision,base eco r11_base r11_eco,$(foreach mode,$(VIEW_MODES),\
	    $(call view_env,$(revision)) VIEW_MODE=$(mode) $(LAYOUT) scripts/check_views.tcl 2>&1 \
	    | tee $(VIEW_WORK_$(revision))/check_$(mode).log || status=1;)) \
	python3 scripts/compare_views.py --base $(VIEW_WORK_base) --eco $(VIEW_WORK_eco) \
	    --modes $(VIEW_MODES) 2>&1 | tee $(VIEW_WORK_eco)/compare.log || status=1; \
	python3 scripts/compare_views.py --base $(VIEW_WORK_r11_base) --eco $(VIEW_WORK_r11_eco) \
	    --modes $(VIEW_MODES) 2>&1 | tee $(VIEW_WORK_r11_eco)/compare.log || status=1; \
	$(foreach revision,base eco,\
	    python3 scripts/compare_views.py --base $(VIEW_WORK_$(revision)) --eco $(VIEW_WORK_r11_$(revision)) \
	    --modes $(VIEW_MODES) 2>&1 | tee $(VIEW_WORK_r11_$(revision))/compare_101.log || status=1; \
	    $(foreach file,.lef _pins.txt,cmp $(VIEW_OUT_$(revision))/$(DESIGN)$(file) $(VIEW_OUT_r11_$(revision))/$(DESIGN)$(file) \
	    && echo "views: $(DESIGN)$(file) of r11_$(revision) equals release 1.0.1's" || status=1;)) \
	exit $$status

# The views of release 1.0.1's two revisions alone, as that release was
# signed off
views_101: $(call view_files,base) $(call view_files,eco) scripts/check_views.tcl scripts/compare_views.py
	status=0; \
	$(foreach revision,base eco,$(foreach mode,$(VIEW_MODES),\
	    $(call view_env,$(revision)) VIEW_MODE=$(mode) $(LAYOUT) scripts/check_views.tcl 2>&1 \
	    | tee $(VIEW_WORK_$(revision))/check_$(mode).log || status=1;)) \
	python3 scripts/compare_views.py --base $(VIEW_WORK_base) --eco $(VIEW_WORK_eco) \
	    --modes $(VIEW_MODES) 2>&1 | tee $(VIEW_WORK_eco)/compare.log || status=1; \
	exit $$status

# Shift through every chain of the final netlist, in the order traced on the
# final database.
SCAN_SIM_FINAL := $(FLOW)/scan_sim_final

$(FLOW)/final/scan_chains.tsv: $(FINAL).odb flow/scan_trace.tcl
	SCAN_CHAINS=$@ $(LAYOUT) flow/scan_trace.tcl 2>&1 | tee $(@D)/scan_trace.log

scan_sim_final: $(FLOW)/final/scan_chains.tsv $(FINAL).v
	python3 scripts/scan_shift.py --chains $< --netlist $(FINAL).v --out $(SCAN_SIM_FINAL)
	$(call SIMULATE,scan_shift_tb,$(call SIMULATE_LIST,$(SCAN_SIM_FINAL)/files.f),) 2>&1 | tee $(SCAN_SIM_FINAL)/sim.log
	grep -q 'scan shift: every chain passed' $(SCAN_SIM_FINAL)/sim.log

# Insertion and port-register spread on the final database, with the flow's
# settings as in the stage reports.
clocks: $(FINAL).odb $(VIEWS)/$(DESIGN)_ss.spef $(VIEWS)/$(DESIGN)_ff.spef
	$(LAYOUT_ENV) VIEWS_OUT=$(VIEWS) $(LAYOUT) flow/clocks.tcl 2>&1 | tee $(FLOW)/final/clocks.log

# From a clean checkout to GDS and views, then the whole sign-off run and the
# project's own checks. Every step runs even after one fails, and the summary
# gives each result. Four jobs took 26 GB at the peak of the first whole run,
# so only one whole run fits the machine at a time.
SIGNOFF_OUT     := build/signoff_whole
SIGNOFF_JOBS    := 4
SIGNOFF_SUMMARY := $(SIGNOFF_OUT).summary

# SIGNOFF_FLAGS=--record writes the run's main figures to runs/signoff.csv,
# which later runs are held to.
SIGNOFF_FLAGS   ?=
SIGNOFF_RUN      = $(SIGNOFF_ENV) signoff run $(SIGNOFF) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)

# $(call signoff_step,NAME,COMMAND)
define signoff_step
	@if $(2); then echo "PASS  $(1)" >> $(SIGNOFF_SUMMARY); else echo "FAIL  $(1)" >> $(SIGNOFF_SUMMARY); fi

endef

signoff_base: final views_base
	@rm -f $(SIGNOFF_SUMMARY)
	$(call signoff_step,sign-off run,$(SIGNOFF_RUN) 2>&1 | tee $(SIGNOFF_OUT).log)
	@verdict=$$(grep -h '^SIGNOFF ' $(SIGNOFF_OUT).log | tail -n 1); echo "      $${verdict:-no verdict}" >> $(SIGNOFF_SUMMARY)
	$(call signoff_step,floorplan check,$(MAKE) --no-print-directory check)
	$(call signoff_step,SLVT share,$(MAKE) --no-print-directory slvt)
	$(call signoff_step,four-state reset check,$(MAKE) --no-print-directory xcheck)
	$(call signoff_step,scan shift on the final netlist,$(MAKE) --no-print-directory scan_sim_final)
	$(call signoff_step,clock report,$(MAKE) --no-print-directory clocks)
	$(call signoff_step,register file derates,$(MAKE) --no-print-directory derate)
	@echo; cat $(SIGNOFF_SUMMARY)
	@! grep -q '^FAIL' $(SIGNOFF_SUMMARY)

# Release 1.0.1: both revisions, one whole run after the other, then the
# views of both. The ECO revision goes first, so that a clean checkout shows
# it building the frozen base on its own. Every part runs even after one
# fails.
signoff_101:
	@status=0; \
	$(MAKE) --no-print-directory signoff_eco || status=1; \
	$(MAKE) --no-print-directory signoff_base || status=1; \
	$(MAKE) --no-print-directory views_101 || status=1; \
	cat $(SIGNOFF_SUMMARY) $(SIGNOFF_ECO_SUMMARY); \
	exit $$status

# ------------------------------------------------------------------------------
# ECO revision
# ------------------------------------------------------------------------------

.PHONY: eco_revision equiv_eco signoff_eco

include eco/config.mk

# Each round starts from the saved database of the one before, round 1 from
# the frozen base, and times the core clock at the ECO period. The base is
# built by its own stages when it is missing, and its inputs are frozen, so
# it comes out exactly as released. Its hash stands in round 1's stamp, so
# that a new base runs every round again. On the base of run r7 one round
# met the ECO period and a second changed no cell (run e1), so one round is
# run.
ECO_ROUNDS   := 1
ECO_LAST     := $(ECO_BUILD)/round$(lastword $(ECO_ROUNDS))
ECO_FINAL    := $(ECO_BUILD)/final
ECO_SETTINGS := ECO_PERIOD=$(ECO_PERIOD) MACRO_LATE_DERATE=$(MACRO_LATE_DERATE)
ECO_ENV      := CORE_CLK_PERIOD=$(ECO_PERIOD) ECO_PERIOD=$(ECO_PERIOD) MACRO_LATE_DERATE=$(MACRO_LATE_DERATE)

$(ECO_BUILD)/base.sha: $(ECO_BASE).odb $(ECO_BASE).def FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_BASE).odb $(ECO_BASE).def > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(ECO_BASE): frozen base changed"; fi

eco_input = $(if $(filter 1,$(1)),$(ECO_BASE).odb,$(ECO_BUILD)/round$(word $(1),0 $(ECO_ROUNDS))/$(DESIGN).odb)
eco_stamp = $(if $(filter 1,$(1)),$(ECO_BUILD)/base.sha,$(call eco_input,$(1)))

define eco_round
$(ECO_BUILD)/round$(1)/inputs.sha: $(call eco_stamp,$(1)) eco/round$(1).tcl eco/config.mk scripts/merge_gds.py $(LAYOUT_COMMON) FORCE
	$$(call stamp,$(ECO_SETTINGS))

$(ECO_BUILD)/round$(1)/$(DESIGN).odb: $(ECO_BUILD)/round$(1)/inputs.sha
	@rm -f $$@
	$(ECO_ENV) ECO_INPUT=$(call eco_input,$(1)) ECO_OUT=$$(@D) $(LAYOUT) eco/round$(1).tcl 2>&1 | tee $$(@D)/round.log

$(ECO_BUILD)/round$(1)/$(DESIGN).def $(ECO_BUILD)/round$(1)/$(DESIGN).v $(ECO_BUILD)/round$(1)/$(DESIGN).gds: $(ECO_BUILD)/round$(1)/$(DESIGN).odb
endef
$(foreach round,$(ECO_ROUNDS),$(eval $(call eco_round,$(round))))

# The last round's layout under a fixed name, for sign-off, with the
# changes against the base counted over both DEFs.
ECO_FILES := $(addprefix $(ECO_FINAL)/$(DESIGN),.odb .def .v .gds)

$(ECO_FILES): $(ECO_FINAL)/%: $(ECO_LAST)/%
	@mkdir -p $(@D)
	ln -f $< $@

$(ECO_FINAL)/changes.rpt: $(ECO_FINAL)/$(DESIGN).def $(ECO_BUILD)/base.sha scripts/eco_changes.py
	python3 scripts/eco_changes.py --base $(ECO_BASE).def --eco $< --limit $(ECO_CHANGE_SHARE) --report $@.new
	mv -f $@.new $@

eco_revision: $(ECO_FILES) $(ECO_FINAL)/changes.rpt
	python3 scripts/slvt_share.py $(ECO_FINAL)/$(DESIGN).def --limit $(ECO_SLVT_SHARE)

# The last round's netlist against the RTL. The prover's working folder is
# the build folder, which holds the synthesis stages that serve as hints.
EQUIV_ECO := $(ECO_BUILD)_equiv
equiv_eco: $(ECO_FINAL)/$(DESIGN).v
	@mkdir -p $(EQUIV_ECO)
	$(call PREPARE_PROOF,$<,$(EQUIV_ECO),$(SCAN_OUTPUTS),$(SCAN_HELD)) 2>&1 | tee $(EQUIV_ECO)/prepare.log
	$(call PROVE,$(dir $(EQUIV_ECO)),$(notdir $(EQUIV_ECO))/equiv.yaml) 2>&1 | tee $(abspath $(EQUIV_ECO))/equiv.log

# The whole sign-off of the ECO configuration, then the proof and the
# limits that sign-off does not judge, each step run even after one fails.
SIGNOFF_ECO         := signoff/thp_tributary_eco.toml
SIGNOFF_ECO_OUT     := build/signoff_eco
SIGNOFF_ECO_SUMMARY := $(SIGNOFF_ECO_OUT).summary
SIGNOFF_ECO_RUN      = $(SIGNOFF_ENV) signoff run $(SIGNOFF_ECO) -D layout=$(ECO_FINAL) -j $(SIGNOFF_JOBS) \
    --out $(SIGNOFF_ECO_OUT) $(SIGNOFF_FLAGS)

signoff_eco: SIGNOFF_SUMMARY = $(SIGNOFF_ECO_SUMMARY)
signoff_eco: eco_revision
	@rm -f $(SIGNOFF_SUMMARY)
	$(call signoff_step,sign-off run,$(SIGNOFF_ECO_RUN) 2>&1 | tee $(SIGNOFF_ECO_OUT).log)
	@verdict=$$(grep -h '^SIGNOFF ' $(SIGNOFF_ECO_OUT).log | tail -n 1); echo "      $${verdict:-no verdict}" >> $(SIGNOFF_SUMMARY)
	$(call signoff_step,proof of the last round,$(MAKE) --no-print-directory equiv_eco)
	$(call signoff_step,SLVT share,python3 scripts/slvt_share.py $(ECO_FINAL)/$(DESIGN).def --limit $(ECO_SLVT_SHARE))
	$(call signoff_step,instances changed,python3 scripts/eco_changes.py --base $(ECO_BASE).def --eco $(ECO_FINAL)/$(DESIGN).def --limit $(ECO_CHANGE_SHARE))
	$(call signoff_step,register file derates,$(MAKE) --no-print-directory derate_eco)
	@echo; cat $(SIGNOFF_SUMMARY)
	@! grep -q '^FAIL' $(SIGNOFF_SUMMARY)

# ------------------------------------------------------------------------------
# Release 1.1: adaptation held inside the supported region
# ------------------------------------------------------------------------------

.PHONY: region_sources region_synth region_logic region_bench region_base region_eco \
    equiv_region_base equiv_region_eco signoff_r11_base signoff_r11_eco signoff_101

# The RTL, model and testbench of release 1.1 are release 1.0.1's with the
# patches of eco/region applied to a copy, so that rtl/, model/ and tb/
# still rebuild both frozen revisions.
REGION         := build/region
REGION_SRC     := $(REGION)/src
REGION_DESIGN  := eco/region/design.json
REGION_PATCHES := $(sort $(wildcard eco/region/*.patch))
REGION_TREES   := rtl model tb tests
REGION_COPIED  := $(shell git ls-files $(REGION_TREES) 2>/dev/null)

$(REGION_SRC)/inputs.sha: $(REGION_COPIED) $(REGION_PATCHES) FORCE
	$(call stamp,$(REGION_TREES))

# The copy's mark holds its inputs' hashes, so that the stages that take the
# mark as an input follow the sources and patches.
$(REGION_SRC)/applied: $(REGION_SRC)/inputs.sha
	rm -rf $(REGION_SRC)/rtl $(REGION_SRC)/model $(REGION_SRC)/tb $(REGION_SRC)/tests
	tar -cf - $(REGION_COPIED) | tar -xf - -C $(REGION_SRC)
	$(foreach patch,$(REGION_PATCHES),patch -d $(REGION_SRC) -p1 --no-backup-if-mismatch < $(patch) && ) true
	cp $< $@

region_sources: $(REGION_SRC)/applied

# Release 1.1's model: its tests, the search of the supported region (about
# 15 minutes on four threads) and the figure of the hold, which is committed
.PHONY: region_model region_search region_figure

region_model: $(REGION_SRC)/applied
	cd $(REGION_SRC)/model && python3 -m pytest -q -p no:cacheprovider

region_search: $(REGION_SRC)/applied
	@mkdir -p $(REGION)/search
	cd $(REGION_SRC)/model && python3 region.py 2>&1 | tee $(abspath $(REGION))/search/region.log

region_figure: $(REGION_SRC)/applied
	python3 $(REGION_SRC)/model/region_figure.py 2>&1 | tee $(REGION)/region_figure.log

region_design = $(shell python3 -c "import json; d = json.load(open('$(REGION_DESIGN)')); print(' '.join($(1)))")

REGION_RTL   = $(call region_design,d['files'])
REGION_BENCH = $(call region_design,d['bench']['files'])
REGION_RUNS  = $(call region_design,['|'.join(run.split()) for run in d['bench']['plusargs']])

# Every run of the patched bench on the patched RTL
region_bench: $(REGION_SRC)/applied $(CELL_MODELS)/files.f
	@mkdir -p $(REGION)/bench
	$(foreach run,$(REGION_RUNS),$(call SIMULATE,$(BENCH_TOP),$(call SIMULATE_LIST,$(CELL_MODELS)/files.f) $(MACRO_MODELS) $(REGION_RTL) $(REGION_BENCH),$(subst |, ,$(run))) 2>&1 | tee $(REGION)/bench/run.log && grep -q '^BENCH PASS' $(REGION)/bench/run.log && ) true

# The patched RTL as the frozen base was synthesized, for sign-off's
# equivalence check and the proofs' hints. Release 1.0.1's synthesis is run
# again beside it to write how it built its operators, and the patched RTL
# is built the same way, so that its netlist matches the frozen layouts'
# outside the change.
$(REGION)/synth101/inputs.sha: design.json $(RTL) tools/synth.tcl constraints/func.sdc FORCE
	$(call stamp,$(FLOW_SETTINGS))

$(REGION)/synth101/choices.txt: $(REGION)/synth101/inputs.sha
	SYNTH_OUT=$(@D) SYNTH_CHOICES=$@ SYNTH_PERIOD=$(REPAIR_PERIOD) SYNTH_MACRO_DERATE=$(MACRO_LATE_DERATE) \
	    THREADS=$(THREADS) $(SYNTH) 2>&1 | tee $(@D)/synth.log

$(REGION)/synth/inputs.sha: $(REGION_SRC)/applied $(REGION_DESIGN) $(REGION)/synth101/choices.txt tools/synth.tcl constraints/func.sdc FORCE
	$(call stamp,$(FLOW_SETTINGS))

$(REGION)/synth/$(DESIGN).v: $(REGION)/synth/inputs.sha
	DESIGN_JSON=$(REGION_DESIGN) SYNTH_OUT=$(@D) SYNTH_LIKE=$(REGION)/synth101/choices.txt SYNTH_PERIOD=$(REPAIR_PERIOD) \
	    SYNTH_MACRO_DERATE=$(MACRO_LATE_DERATE) THREADS=$(THREADS) $(SYNTH) 2>&1 | tee $(@D)/synth.log

region_synth: $(REGION)/synth/$(DESIGN).v

# Release 1.1's synthesized netlist against its RTL, with the synthesis
# stages as hints
.PHONY: equiv_region_synth
equiv_region_synth: $(REGION)/synth/$(DESIGN).v
	$(call PROVE,$(REGION),synth/equiv.yaml) 2>&1 | tee $(abspath $(REGION))/synth/equiv.log

# The region logic alone, with the frozen netlist's polarity at its ports
REGION_LOGIC := $(REGION)/logic/thp_region_netlist.v

$(REGION_SRC)/rtl/thp_region.v: $(REGION_SRC)/applied

$(REGION)/logic/inputs.sha: $(REGION_SRC)/rtl/thp_region.v eco/region/thp_region_netlist.v tools/synth_region.tcl constraints/region.sdc FORCE
	$(call stamp,)

$(REGION_LOGIC): $(REGION)/logic/inputs.sha
	REGION_SOURCES="$(REGION_SRC)/rtl/thp_region.v eco/region/thp_region_netlist.v" REGION_SDC=constraints/region.sdc \
	    REGION_OUT=$(@D) $(SYNTH_REGION) 2>&1 | tee $(@D)/synth.log

region_logic: $(REGION_LOGIC)

# Each released revision gets the same edit on its final database, then one
# timing round at its own period.
REGION_REVISIONS     := base eco
REGION_FROM_base     := $(FLOW)/final
REGION_FROM_eco      := $(ECO_FINAL)
REGION_STAMP_base    := $(FLOW)/final/$(DESIGN).odb
REGION_STAMP_eco     := $(ECO_FINAL)/$(DESIGN).odb
REGION_PERIOD_base   := $(BASE_PERIOD)
REGION_PERIOD_eco    := $(ECO_PERIOD)
REGION_DISPLACEMENT  := 20
REGION_TAPS          := 4

# $(call region_rules,REVISION)
define region_rules
$(REGION)_$(1)/edit/inputs.sha: $(REGION_STAMP_$(1)) $(REGION_LOGIC) eco/region.tcl scripts/merge_gds.py $(LAYOUT_COMMON) FORCE
	$$(call stamp,$(REGION_PERIOD_$(1)) $(REGION_DISPLACEMENT) $(REGION_TAPS) $(MACRO_LATE_DERATE))

$(REGION)_$(1)/edit/$(DESIGN).odb: $(REGION)_$(1)/edit/inputs.sha
	@rm -f $$@
	CORE_CLK_PERIOD=$(REGION_PERIOD_$(1)) MACRO_LATE_DERATE=$(MACRO_LATE_DERATE) REGION_INPUT=$(REGION_FROM_$(1))/$(DESIGN).odb \
	    REGION_NETLIST=$(REGION_LOGIC) REGION_OUT=$$(@D) REGION_TAPS=$(REGION_TAPS) REGION_DISPLACEMENT=$(REGION_DISPLACEMENT) \
	    $(LAYOUT) eco/region.tcl 2>&1 | tee $$(@D)/edit.log

$(REGION)_$(1)/edit/$(DESIGN).def $(REGION)_$(1)/edit/$(DESIGN).v: $(REGION)_$(1)/edit/$(DESIGN).odb

$(REGION)_$(1)/round1/inputs.sha: $(REGION)_$(1)/edit/$(DESIGN).odb eco/round1.tcl eco/config.mk scripts/merge_gds.py $(LAYOUT_COMMON) FORCE
	$$(call stamp,$(REGION_PERIOD_$(1)) $(MACRO_LATE_DERATE))

$(REGION)_$(1)/round1/$(DESIGN).odb: $(REGION)_$(1)/round1/inputs.sha
	@rm -f $$@
	CORE_CLK_PERIOD=$(REGION_PERIOD_$(1)) ECO_PERIOD=$(REGION_PERIOD_$(1)) MACRO_LATE_DERATE=$(MACRO_LATE_DERATE) \
	    ECO_INPUT=$(REGION)_$(1)/edit/$(DESIGN).odb ECO_OUT=$$(@D) $(LAYOUT) eco/round1.tcl 2>&1 | tee $$(@D)/round.log

$(REGION)_$(1)/round1/$(DESIGN).def $(REGION)_$(1)/round1/$(DESIGN).v $(REGION)_$(1)/round1/$(DESIGN).gds: $(REGION)_$(1)/round1/$(DESIGN).odb

$(addprefix $(REGION)_$(1)/final/$(DESIGN),.odb .def .v .gds): $(REGION)_$(1)/final/%: $(REGION)_$(1)/round1/%
	@mkdir -p $$(@D)
	ln -f $$< $$@

$(REGION)_$(1)/final/changes.rpt: $(REGION)_$(1)/final/$(DESIGN).def $(REGION_FROM_$(1))/$(DESIGN).def scripts/eco_changes.py
	python3 scripts/eco_changes.py --base $(REGION_FROM_$(1))/$(DESIGN).def --eco $$< --limit $(ECO_CHANGE_SHARE) --report $$@.new
	mv -f $$@.new $$@

region_$(1): $(addprefix $(REGION)_$(1)/final/$(DESIGN),.odb .def .v .gds) $(REGION)_$(1)/final/changes.rpt
	python3 scripts/slvt_share.py $(REGION)_$(1)/final/$(DESIGN).def --limit $(ECO_SLVT_SHARE)

# The revision's final netlist against release 1.1's synthesized netlist,
# by the sign-off command's own proof. With the synthesized netlist proved
# against the RTL (equiv_region_synth), the layout is proved against
# release 1.1's RTL. A direct proof of the layout netlist against the RTL
# did not end within 20 minutes (run f1).
equiv_region_$(1): $(REGION)_$(1)/final/$(DESIGN).v $(REGION)/synth/$(DESIGN).v
	$(SIGNOFF_ENV) signoff run $(SIGNOFF_R11_$(1)) --only equiv -j $(SIGNOFF_JOBS) --out build/signoff_r11_$(1)_equiv

# Shift through every chain of the revision's final netlist
$(REGION)_$(1)/final/scan_chains.tsv: $(REGION)_$(1)/final/$(DESIGN).odb flow/scan_trace.tcl
	SCAN_DB=$$< SCAN_CHAINS=$$@ $(LAYOUT) flow/scan_trace.tcl 2>&1 | tee $$(@D)/scan_trace.log

scan_sim_region_$(1): $(REGION)_$(1)/final/scan_chains.tsv $(REGION)_$(1)/final/$(DESIGN).v
	python3 scripts/scan_shift.py --chains $$< --netlist $(REGION)_$(1)/final/$(DESIGN).v --out $(REGION)_$(1)/scan_sim
	$(call SIMULATE,scan_shift_tb,$(call SIMULATE_LIST,$(REGION)_$(1)/scan_sim/files.f),) 2>&1 | tee $(REGION)_$(1)/scan_sim/sim.log
	grep -q 'scan shift: every chain passed' $(REGION)_$(1)/scan_sim/sim.log

# The revision's views alone, checked as in make views
views_r11_$(1): $(call view_files,r11_$(1)) scripts/check_views.tcl
	status=0; \
	$(foreach mode,$(VIEW_MODES),\
	    $(call view_env,r11_$(1)) VIEW_MODE=$(mode) $(LAYOUT) scripts/check_views.tcl 2>&1 \
	    | tee $(VIEW_WORK_r11_$(1))/check_$(mode).log || status=1;) \
	exit $$$$status

# The whole sign-off of the revision's configuration, whose equiv check
# proves the layout against release 1.1's synthesized netlist, then the
# proof of that netlist against the RTL, the limits that sign-off does not
# judge, the four-state reset check on release 1.1's RTL and the scan
# shift, each run even after one fails
signoff_r11_$(1): SIGNOFF_SUMMARY = build/signoff_r11_$(1).summary
signoff_r11_$(1): region_$(1) views_r11_$(1) $(REGION)/synth/$(DESIGN).v
	@rm -f $$(SIGNOFF_SUMMARY)
	$$(call signoff_step,sign-off run,$(SIGNOFF_ENV) signoff run $(SIGNOFF_R11_$(1)) -j $(SIGNOFF_JOBS) \
	    --out build/signoff_r11_$(1) $$(SIGNOFF_FLAGS) 2>&1 | tee build/signoff_r11_$(1).log)
	@verdict=$$$$(grep -h '^SIGNOFF ' build/signoff_r11_$(1).log | tail -n 1); echo "      $$$${verdict:-no verdict}" >> $$(SIGNOFF_SUMMARY)
	$$(call signoff_step,proof of release 1.1's synthesis against its RTL,$(MAKE) --no-print-directory equiv_region_synth)
	$$(call signoff_step,SLVT share,python3 scripts/slvt_share.py $(REGION)_$(1)/final/$(DESIGN).def --limit $(ECO_SLVT_SHARE))
	$$(call signoff_step,instances changed,python3 scripts/eco_changes.py --base $(REGION_FROM_$(1))/$(DESIGN).def \
	    --eco $(REGION)_$(1)/final/$(DESIGN).def --limit $(ECO_CHANGE_SHARE))
	$$(call signoff_step,four-state reset check on release 1.1's RTL,$(MAKE) --no-print-directory xcheck XCHECK_RTL="$$(REGION_RTL)" XCHECK_ID=54480101)
	$$(call signoff_step,scan shift on the final netlist,$(MAKE) --no-print-directory scan_sim_region_$(1))
	@echo; cat $$(SIGNOFF_SUMMARY)
	@! grep -q '^FAIL' $$(SIGNOFF_SUMMARY)
endef
SIGNOFF_R11_base := signoff/thp_tributary_r11.toml
SIGNOFF_R11_eco  := signoff/thp_tributary_eco_r11.toml
$(foreach revision,$(REGION_REVISIONS),$(eval $(call region_rules,$(revision))))

.PHONY: scan_sim_region_base scan_sim_region_eco views_r11_base views_r11_eco

# Release 1.1: both revisions, one whole run after the other, then the views
# of release 1.0.1's and 1.1's four layouts. From a clean checkout this
# builds both frozen revisions of release 1.0.1 on the way. Every part runs
# even after one fails.
signoff_r11:
	@status=0; \
	$(MAKE) --no-print-directory signoff_r11_eco || status=1; \
	$(MAKE) --no-print-directory signoff_r11_base || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	cat build/signoff_r11_eco.summary build/signoff_r11_base.summary; \
	exit $$status

# ------------------------------------------------------------------------------
# Release 1.1.1: the register port sees the core reset
# ------------------------------------------------------------------------------

.PHONY: reset_sources reset_bench reset_synth equiv_reset_synth reset_base reset_eco \
    equiv_reset_base equiv_reset_eco signoff_r111_base signoff_r111_eco signoff_r11 views_r111

# Release 1.1.1's RTL, model and testbench are release 1.1's with the
# patches of eco/reset applied on top, in a copy of their own.
RESET         := build/reset
RESET_SRC     := $(RESET)/src
RESET_DESIGN  := eco/reset/design.json
RESET_PATCHES := $(sort $(wildcard eco/reset/*.patch))

$(RESET_SRC)/inputs.sha: $(REGION_COPIED) $(REGION_PATCHES) $(RESET_PATCHES) FORCE
	$(call stamp,$(REGION_TREES))

$(RESET_SRC)/applied: $(RESET_SRC)/inputs.sha
	rm -rf $(RESET_SRC)/rtl $(RESET_SRC)/model $(RESET_SRC)/tb $(RESET_SRC)/tests
	tar -cf - $(REGION_COPIED) | tar -xf - -C $(RESET_SRC)
	$(foreach patch,$(REGION_PATCHES) $(RESET_PATCHES),patch -d $(RESET_SRC) -p1 --no-backup-if-mismatch < $(patch) && ) true
	cp $< $@

reset_sources: $(RESET_SRC)/applied

reset_design = $(shell python3 -c "import json; d = json.load(open('$(RESET_DESIGN)')); print(' '.join($(1)))")

RESET_RTL   = $(call reset_design,d['files'])
RESET_BENCH = $(call reset_design,d['bench']['files'])
RESET_RUNS  = $(call reset_design,['|'.join(run.split()) for run in d['bench']['plusargs']])

# The model's tests in the patched copy
.PHONY: reset_model
reset_model: $(RESET_SRC)/applied
	cd $(RESET_SRC)/model && python3 -m pytest -q -p no:cacheprovider

# The four-state reset check on the patched RTL
.PHONY: xcheck_r111
xcheck_r111: $(RESET_SRC)/applied
	$(MAKE) --no-print-directory xcheck XCHECK_RTL="$(RESET_RTL)" XCHECK_ID=54480101

# Every run of the patched bench on the patched RTL
reset_bench: $(RESET_SRC)/applied $(CELL_MODELS)/files.f
	@mkdir -p $(RESET)/bench
	$(foreach run,$(RESET_RUNS),$(call SIMULATE,$(BENCH_TOP),$(call SIMULATE_LIST,$(CELL_MODELS)/files.f) $(MACRO_MODELS) $(RESET_RTL) $(RESET_BENCH),$(subst |, ,$(run))) 2>&1 | tee $(RESET)/bench/run.log && grep -q '^BENCH PASS' $(RESET)/bench/run.log && ) true

# The patched RTL built with release 1.0.1's operator choices, as release
# 1.1's was, for sign-off's equivalence check
$(RESET)/synth/inputs.sha: $(RESET_SRC)/applied $(RESET_DESIGN) $(REGION)/synth101/choices.txt tools/synth.tcl constraints/func.sdc FORCE
	$(call stamp,$(FLOW_SETTINGS))

$(RESET)/synth/$(DESIGN).v: $(RESET)/synth/inputs.sha
	DESIGN_JSON=$(RESET_DESIGN) SYNTH_OUT=$(@D) SYNTH_LIKE=$(REGION)/synth101/choices.txt SYNTH_PERIOD=$(REPAIR_PERIOD) \
	    SYNTH_MACRO_DERATE=$(MACRO_LATE_DERATE) THREADS=$(THREADS) $(SYNTH) 2>&1 | tee $(@D)/synth.log

reset_synth: $(RESET)/synth/$(DESIGN).v

equiv_reset_synth: $(RESET)/synth/$(DESIGN).v
	$(call PROVE,$(RESET),synth/equiv.yaml) 2>&1 | tee $(abspath $(RESET))/synth/equiv.log

# Each revision of release 1.1 gets the same edit on its final database, at
# its own period.
RESET_REVISIONS := base eco
RESET_FROM_base := $(REGION)_base/final
RESET_FROM_eco  := $(REGION)_eco/final
RESET_START_base := $(FLOW)/final
RESET_START_eco  := $(ECO_FINAL)
RESET_PERIOD_base := $(BASE_PERIOD)
RESET_PERIOD_eco  := $(ECO_PERIOD)
RESET_DISPLACEMENT := 10

# $(call reset_rules,REVISION)
define reset_rules
$(RESET)_$(1)/edit/inputs.sha: $(RESET_FROM_$(1))/$(DESIGN).odb eco/reset.tcl scripts/merge_gds.py $(LAYOUT_COMMON) FORCE
	$$(call stamp,$(RESET_PERIOD_$(1)) $(RESET_DISPLACEMENT) $(MACRO_LATE_DERATE))

$(RESET)_$(1)/edit/$(DESIGN).odb: $(RESET)_$(1)/edit/inputs.sha
	@rm -f $$@
	CORE_CLK_PERIOD=$(RESET_PERIOD_$(1)) MACRO_LATE_DERATE=$(MACRO_LATE_DERATE) RESET_INPUT=$(RESET_FROM_$(1))/$(DESIGN).odb \
	    RESET_OUT=$$(@D) RESET_DISPLACEMENT=$(RESET_DISPLACEMENT) $(LAYOUT) eco/reset.tcl 2>&1 | tee $$(@D)/edit.log

$(RESET)_$(1)/edit/$(DESIGN).def $(RESET)_$(1)/edit/$(DESIGN).v $(RESET)_$(1)/edit/$(DESIGN).gds: $(RESET)_$(1)/edit/$(DESIGN).odb

$(addprefix $(RESET)_$(1)/final/$(DESIGN),.odb .def .v .gds): $(RESET)_$(1)/final/%: $(RESET)_$(1)/edit/%
	@mkdir -p $$(@D)
	ln -f $$< $$@

# Changes are counted against release 1.0.1's revision, as the frozen
# check counts them.
$(RESET)_$(1)/final/changes.rpt: $(RESET)_$(1)/final/$(DESIGN).def $(RESET_START_$(1))/$(DESIGN).def scripts/eco_changes.py
	python3 scripts/eco_changes.py --base $(RESET_START_$(1))/$(DESIGN).def --eco $$< --limit $(ECO_CHANGE_SHARE) --report $$@.new
	mv -f $$@.new $$@

reset_$(1): $(addprefix $(RESET)_$(1)/final/$(DESIGN),.odb .def .v .gds) $(RESET)_$(1)/final/changes.rpt
	python3 scripts/slvt_share.py $(RESET)_$(1)/final/$(DESIGN).def --limit $(ECO_SLVT_SHARE)

# The revision's final netlist against release 1.1.1's synthesized netlist,
# by the sign-off command's own proof; equiv_reset_synth proves that
# netlist against the RTL.
equiv_reset_$(1): $(RESET)_$(1)/final/$(DESIGN).v $(RESET)/synth/$(DESIGN).v
	$(SIGNOFF_ENV) signoff run $(SIGNOFF_R111_$(1)) --only equiv -j $(SIGNOFF_JOBS) --out build/signoff_r111_$(1)_equiv

$(RESET)_$(1)/final/scan_chains.tsv: $(RESET)_$(1)/final/$(DESIGN).odb flow/scan_trace.tcl
	SCAN_DB=$$< SCAN_CHAINS=$$@ $(LAYOUT) flow/scan_trace.tcl 2>&1 | tee $$(@D)/scan_trace.log

scan_sim_reset_$(1): $(RESET)_$(1)/final/scan_chains.tsv $(RESET)_$(1)/final/$(DESIGN).v
	python3 scripts/scan_shift.py --chains $$< --netlist $(RESET)_$(1)/final/$(DESIGN).v --out $(RESET)_$(1)/scan_sim
	$(call SIMULATE,scan_shift_tb,$(call SIMULATE_LIST,$(RESET)_$(1)/scan_sim/files.f),) 2>&1 | tee $(RESET)_$(1)/scan_sim/sim.log
	grep -q 'scan shift: every chain passed' $(RESET)_$(1)/scan_sim/sim.log

views_r111_$(1): $(call view_files,r111_$(1)) scripts/check_views.tcl
	status=0; \
	$(foreach mode,$(VIEW_MODES),\
	    $(call view_env,r111_$(1)) VIEW_MODE=$(mode) $(LAYOUT) scripts/check_views.tcl 2>&1 \
	    | tee $(VIEW_WORK_r111_$(1))/check_$(mode).log || status=1;) \
	exit $$$$status

# The whole sign-off of the revision's configuration, then the proof of the
# synthesized netlist against the RTL, the limits that sign-off does not
# judge, the four-state reset check on release 1.1.1's RTL, the scan shift
# and the register files' derates, each run even after one fails
signoff_r111_$(1): SIGNOFF_SUMMARY = build/signoff_r111_$(1).summary
signoff_r111_$(1): reset_$(1) views_r111_$(1) $(RESET)/synth/$(DESIGN).v
	@rm -f $$(SIGNOFF_SUMMARY)
	$$(call signoff_step,sign-off run,$(SIGNOFF_ENV) signoff run $(SIGNOFF_R111_$(1)) -j $(SIGNOFF_JOBS) \
	    --out build/signoff_r111_$(1) $$(SIGNOFF_FLAGS) 2>&1 | tee build/signoff_r111_$(1).log)
	@verdict=$$$$(grep -h '^SIGNOFF ' build/signoff_r111_$(1).log | tail -n 1); echo "      $$$${verdict:-no verdict}" >> $$(SIGNOFF_SUMMARY)
	$$(call signoff_step,proof of release 1.1.1's synthesis against its RTL,$(MAKE) --no-print-directory equiv_reset_synth)
	$$(call signoff_step,SLVT share,python3 scripts/slvt_share.py $(RESET)_$(1)/final/$(DESIGN).def --limit $(ECO_SLVT_SHARE))
	$$(call signoff_step,instances changed,python3 scripts/eco_changes.py --base $(RESET_START_$(1))/$(DESIGN).def \
	    --eco $(RESET)_$(1)/final/$(DESIGN).def --limit $(ECO_CHANGE_SHARE))
	$$(call signoff_step,four-state reset check on release 1.1.1's RTL,$(MAKE) --no-print-directory xcheck_r111)
	$$(call signoff_step,scan shift on the final netlist,$(MAKE) --no-print-directory scan_sim_reset_$(1))
	$$(call signoff_step,register file derates,$(MAKE) --no-print-directory derate_r111_$(1))
	@echo; cat $$(SIGNOFF_SUMMARY)
	@! grep -q '^FAIL' $$(SIGNOFF_SUMMARY)
endef
SIGNOFF_R111_base := signoff/thp_tributary_r111.toml
SIGNOFF_R111_eco  := signoff/thp_tributary_eco_r111.toml
$(foreach revision,$(RESET_REVISIONS),$(eval $(call reset_rules,$(revision))))

# Register file read and write paths at SS, under sign-off's late derate and
# the flow's, each layout at its own period. The check fails on a negative
# slack at either derate. A layout without parasitics beside it, such as a
# final folder's, is extracted into the target's own folder.
# $(call macro_derate,DATABASE,PERIOD,FOLDER[,PARASITICS])
macro_derate = mkdir -p $(3) && CORE_CLK_PERIOD=$(2) MACRO_LATE_DERATE=$(MACRO_LATE_DERATE) \
    DERATE_INPUT=$(1) DERATE_SPEF=$(4) DERATE_OUT=$(3) \
    $(LAYOUT) scripts/macro_derate.tcl 2>&1 | tee $(3)/macro_derate.log

.PHONY: derate derate_eco derate_r111_base derate_r111_eco

# Release 1.0.1's base revision on the routed ECO stage
derate: $(FLOW)/eco/$(DESIGN).odb
	$(call macro_derate,$<,$(BASE_PERIOD),$(FLOW)/eco,$(FLOW)/eco/$(DESIGN).spef)

# Release 1.0.1's ECO revision
derate_eco: $(ECO_FINAL)/$(DESIGN).odb
	$(call macro_derate,$<,$(ECO_PERIOD),$(ECO_BUILD)/derate)

# Release 1.1.1's revisions
derate_r111_base: $(RESET)_base/final/$(DESIGN).odb
	$(call macro_derate,$<,$(RESET_PERIOD_base),$(RESET)_base/derate)

derate_r111_eco: $(RESET)_eco/final/$(DESIGN).odb
	$(call macro_derate,$<,$(RESET_PERIOD_eco),$(RESET)_eco/derate)

.PHONY: scan_sim_reset_base scan_sim_reset_eco views_r111_base views_r111_eco

# Release 1.1.1's views and release 1.1's: each revision's checked, the
# two 1.1.1 revisions compared, and each compared with its release 1.1
# revision, whose abstract and pin list it must equal
views_r111: $(foreach revision,r11_base r11_eco r111_base r111_eco,$(call view_files,$(revision))) \
    scripts/check_views.tcl scripts/compare_views.py
	status=0; \
	$(foreach revision,r11_base r11_eco r111_base r111_eco,$(foreach mode,$(VIEW_MODES),\
	    $(call view_env,$(revision)) VIEW_MODE=$(mode) $(LAYOUT) scripts/check_views.tcl 2>&1 \
	    | tee $(VIEW_WORK_$(revision))/check_$(mode).log || status=1;)) \
	python3 scripts/compare_views.py --base $(VIEW_WORK_r111_base) --eco $(VIEW_WORK_r111_eco) \
	    --modes $(VIEW_MODES) 2>&1 | tee $(VIEW_WORK_r111_eco)/compare.log || status=1; \
	$(foreach revision,base eco,\
	    python3 scripts/compare_views.py --base $(VIEW_WORK_r11_$(revision)) --eco $(VIEW_WORK_r111_$(revision)) \
	    --modes $(VIEW_MODES) 2>&1 | tee $(VIEW_WORK_r111_$(revision))/compare_r11.log || status=1; \
	    $(foreach file,.lef _pins.txt,cmp $(VIEW_OUT_r11_$(revision))/$(DESIGN)$(file) $(VIEW_OUT_r111_$(revision))/$(DESIGN)$(file) \
	    && echo "views: $(DESIGN)$(file) of r111_$(revision) equals release 1.1's" || status=1;)) \
	exit $$status

# ------------------------------------------------------------------------------
# Release 1.1.2: read data of an access that meets a core reset
# ------------------------------------------------------------------------------

.PHONY: read_sources read_model read_bench read_synth equiv_read_synth read_logic read_base read_eco \
    equiv_read_base equiv_read_eco signoff_r112_base signoff_r112_eco signoff_r111 views_r112 xcheck_r112

# Release 1.1.2's RTL, model and testbench are release 1.1.1's with the
# patches of eco/reset_read applied on top, in a copy of their own.
READ         := build/reset_read
READ_SRC     := $(READ)/src
READ_DESIGN  := eco/reset_read/design.json
READ_PATCHES := $(sort $(wildcard eco/reset_read/*.patch))

$(READ_SRC)/inputs.sha: $(REGION_COPIED) $(REGION_PATCHES) $(RESET_PATCHES) $(READ_PATCHES) FORCE
	$(call stamp,$(REGION_TREES))

$(READ_SRC)/applied: $(READ_SRC)/inputs.sha
	rm -rf $(READ_SRC)/rtl $(READ_SRC)/model $(READ_SRC)/tb $(READ_SRC)/tests
	tar -cf - $(REGION_COPIED) | tar -xf - -C $(READ_SRC)
	$(foreach patch,$(REGION_PATCHES) $(RESET_PATCHES) $(READ_PATCHES),patch -d $(READ_SRC) -p1 --no-backup-if-mismatch < $(patch) && ) true
	cp $< $@

read_sources: $(READ_SRC)/applied

read_design = $(shell python3 -c "import json; d = json.load(open('$(READ_DESIGN)')); print(' '.join($(1)))")

READ_RTL   = $(call read_design,d['files'])
READ_BENCH = $(call read_design,d['bench']['files'])
READ_RUNS  = $(call read_design,['|'.join(run.split()) for run in d['bench']['plusargs']])

read_model: $(READ_SRC)/applied
	cd $(READ_SRC)/model && python3 -m pytest -q -p no:cacheprovider

xcheck_r112: $(READ_SRC)/applied
	$(MAKE) --no-print-directory xcheck XCHECK_RTL="$(READ_RTL)" XCHECK_ID=54480101

# Every run of the patched bench on the patched RTL, or the runs that
# READ_ONLY names (+test=NAME). READ_BENCH_RTL=old runs the bench on
# release 1.1.1's RTL, to see a new test fail there.
READ_BENCH_RTL ?= new
read_bench: $(READ_SRC)/applied $(RESET_SRC)/applied $(CELL_MODELS)/files.f
	@mkdir -p $(READ)/bench
	$(foreach run,$(if $(READ_ONLY),$(filter $(foreach name,$(READ_ONLY),+test=$(name)|%),$(READ_RUNS)),$(READ_RUNS)),$(call SIMULATE,$(BENCH_TOP),$(call SIMULATE_LIST,$(CELL_MODELS)/files.f) $(MACRO_MODELS) $(if $(filter old,$(READ_BENCH_RTL)),$(RESET_RTL),$(READ_RTL)) $(READ_BENCH),$(subst |, ,$(run))) 2>&1 | tee $(READ)/bench/run.log && grep -q '^BENCH PASS' $(READ)/bench/run.log && ) true

# The patched RTL built with release 1.0.1's operator choices, as release
# 1.1's was, for sign-off's equivalence check
$(READ)/synth/inputs.sha: $(READ_SRC)/applied $(READ_DESIGN) $(REGION)/synth101/choices.txt tools/synth.tcl constraints/func.sdc FORCE
	$(call stamp,$(FLOW_SETTINGS))

$(READ)/synth/$(DESIGN).v: $(READ)/synth/inputs.sha
	DESIGN_JSON=$(READ_DESIGN) SYNTH_OUT=$(@D) SYNTH_LIKE=$(REGION)/synth101/choices.txt SYNTH_PERIOD=$(REPAIR_PERIOD) \
	    SYNTH_MACRO_DERATE=$(MACRO_LATE_DERATE) THREADS=$(THREADS) $(SYNTH) 2>&1 | tee $(@D)/synth.log

read_synth: $(READ)/synth/$(DESIGN).v

equiv_read_synth: $(READ)/synth/$(DESIGN).v
	$(call PROVE,$(READ),synth/equiv.yaml) 2>&1 | tee $(abspath $(READ))/synth/equiv.log

# The reset read logic alone, with the frozen netlist's polarity at its
# ports
READ_LOGIC := $(READ)/logic/thp_reset_read_netlist.v

$(READ)/logic/inputs.sha: eco/reset_read/thp_reset_read_netlist.v tools/synth_read.tcl constraints/reset_read_logic.sdc FORCE
	$(call stamp,)

$(READ_LOGIC): $(READ)/logic/inputs.sha
	READ_SOURCES=eco/reset_read/thp_reset_read_netlist.v READ_SDC=constraints/reset_read_logic.sdc \
	    READ_OUT=$(@D) $(SYNTH_READ) 2>&1 | tee $(@D)/synth.log

read_logic: $(READ_LOGIC)

# Each revision of release 1.1.1 gets the same edit on its final database,
# at its own period, timed with the release's added exception.
READ_REVISIONS    := base eco
READ_FROM_base    := $(RESET)_base/final
READ_FROM_eco     := $(RESET)_eco/final
READ_START_base   := $(FLOW)/final
READ_START_eco    := $(ECO_FINAL)
READ_PERIOD_base  := $(BASE_PERIOD)
READ_PERIOD_eco   := $(ECO_PERIOD)
READ_DISPLACEMENT := 10
READ_SDC_FILES    := constraints/func.sdc constraints/reset_read.sdc

# $(call read_rules,REVISION)
define read_rules
$(READ)_$(1)/edit/inputs.sha: $(READ_FROM_$(1))/$(DESIGN).odb $(READ_LOGIC) eco/reset_read.tcl scripts/merge_gds.py \
    constraints/reset_read.sdc $(LAYOUT_COMMON) FORCE
	$$(call stamp,$(READ_PERIOD_$(1)) $(READ_DISPLACEMENT) $(MACRO_LATE_DERATE))

$(READ)_$(1)/edit/$(DESIGN).odb: $(READ)_$(1)/edit/inputs.sha
	@rm -f $$@
	CORE_CLK_PERIOD=$(READ_PERIOD_$(1)) MACRO_LATE_DERATE=$(MACRO_LATE_DERATE) SDC_FILES="$(READ_SDC_FILES)" \
	    READ_INPUT=$(READ_FROM_$(1))/$(DESIGN).odb READ_NETLIST=$(READ_LOGIC) READ_OUT=$$(@D) \
	    READ_DISPLACEMENT=$(READ_DISPLACEMENT) $(LAYOUT) eco/reset_read.tcl 2>&1 | tee $$(@D)/edit.log

$(READ)_$(1)/edit/$(DESIGN).def $(READ)_$(1)/edit/$(DESIGN).v $(READ)_$(1)/edit/$(DESIGN).gds: $(READ)_$(1)/edit/$(DESIGN).odb

$(addprefix $(READ)_$(1)/final/$(DESIGN),.odb .def .v .gds): $(READ)_$(1)/final/%: $(READ)_$(1)/edit/%
	@mkdir -p $$(@D)
	ln -f $$< $$@

# Changes are counted against release 1.0.1's revision, as the frozen
# check counts them.
$(READ)_$(1)/final/changes.rpt: $(READ)_$(1)/final/$(DESIGN).def $(READ_START_$(1))/$(DESIGN).def scripts/eco_changes.py
	python3 scripts/eco_changes.py --base $(READ_START_$(1))/$(DESIGN).def --eco $$< --limit $(ECO_CHANGE_SHARE) --report $$@.new
	mv -f $$@.new $$@

read_$(1): $(addprefix $(READ)_$(1)/final/$(DESIGN),.odb .def .v .gds) $(READ)_$(1)/final/changes.rpt
	python3 scripts/slvt_share.py $(READ)_$(1)/final/$(DESIGN).def --limit $(ECO_SLVT_SHARE)

# The revision's final netlist against release 1.1.2's synthesized netlist,
# by the sign-off command's own proof; equiv_read_synth proves that netlist
# against the RTL.
equiv_read_$(1): $(READ)_$(1)/final/$(DESIGN).v $(READ)/synth/$(DESIGN).v
	$(SIGNOFF_ENV) signoff run $(SIGNOFF_R112_$(1)) --only equiv -j $(SIGNOFF_JOBS) --out build/signoff_r112_$(1)_equiv

$(READ)_$(1)/final/scan_chains.tsv: $(READ)_$(1)/final/$(DESIGN).odb flow/scan_trace.tcl
	SCAN_DB=$$< SCAN_CHAINS=$$@ $(LAYOUT) flow/scan_trace.tcl 2>&1 | tee $$(@D)/scan_trace.log

scan_sim_read_$(1): $(READ)_$(1)/final/scan_chains.tsv $(READ)_$(1)/final/$(DESIGN).v
	python3 scripts/scan_shift.py --chains $$< --netlist $(READ)_$(1)/final/$(DESIGN).v --out $(READ)_$(1)/scan_sim
	$(call SIMULATE,scan_shift_tb,$(call SIMULATE_LIST,$(READ)_$(1)/scan_sim/files.f),) 2>&1 | tee $(READ)_$(1)/scan_sim/sim.log
	grep -q 'scan shift: every chain passed' $(READ)_$(1)/scan_sim/sim.log

views_r112_$(1): $(call view_files,r112_$(1)) scripts/check_views.tcl
	status=0; \
	$(foreach mode,$(VIEW_MODES),\
	    $(call view_env,r112_$(1)) VIEW_MODE=$(mode) $(LAYOUT) scripts/check_views.tcl 2>&1 \
	    | tee $(VIEW_WORK_r112_$(1))/check_$(mode).log || status=1;) \
	exit $$$$status

# The whole sign-off of the revision's configuration, then the proof of the
# synthesized netlist against the RTL, the limits that sign-off does not
# judge, the four-state reset check on release 1.1.2's RTL, the scan shift
# and the register files' derates, each run even after one fails
signoff_r112_$(1): SIGNOFF_SUMMARY = build/signoff_r112_$(1).summary
signoff_r112_$(1): read_$(1) views_r112_$(1) $(READ)/synth/$(DESIGN).v
	@rm -f $$(SIGNOFF_SUMMARY)
	$$(call signoff_step,sign-off run,$(SIGNOFF_ENV) signoff run $(SIGNOFF_R112_$(1)) -j $(SIGNOFF_JOBS) \
	    --out build/signoff_r112_$(1) $$(SIGNOFF_FLAGS) 2>&1 | tee build/signoff_r112_$(1).log)
	@verdict=$$$$(grep -h '^SIGNOFF ' build/signoff_r112_$(1).log | tail -n 1); echo "      $$$${verdict:-no verdict}" >> $$(SIGNOFF_SUMMARY)
	$$(call signoff_step,proof of release 1.1.2's synthesis against its RTL,$(MAKE) --no-print-directory equiv_read_synth)
	$$(call signoff_step,SLVT share,python3 scripts/slvt_share.py $(READ)_$(1)/final/$(DESIGN).def --limit $(ECO_SLVT_SHARE))
	$$(call signoff_step,instances changed,python3 scripts/eco_changes.py --base $(READ_START_$(1))/$(DESIGN).def \
	    --eco $(READ)_$(1)/final/$(DESIGN).def --limit $(ECO_CHANGE_SHARE))
	$$(call signoff_step,four-state reset check on release 1.1.2's RTL,$(MAKE) --no-print-directory xcheck_r112)
	$$(call signoff_step,scan shift on the final netlist,$(MAKE) --no-print-directory scan_sim_read_$(1))
	$$(call signoff_step,register file derates,$(MAKE) --no-print-directory derate_r112_$(1))
	@echo; cat $$(SIGNOFF_SUMMARY)
	@! grep -q '^FAIL' $$(SIGNOFF_SUMMARY)
endef
SIGNOFF_R112_base := signoff/thp_tributary_r112.toml
SIGNOFF_R112_eco  := signoff/thp_tributary_eco_r112.toml
$(foreach revision,$(READ_REVISIONS),$(eval $(call read_rules,$(revision))))

.PHONY: scan_sim_read_base scan_sim_read_eco views_r112_base views_r112_eco derate_r112_base derate_r112_eco

derate_r112_base: $(READ)_base/final/$(DESIGN).odb
	$(call macro_derate,$<,$(READ_PERIOD_base),$(READ)_base/derate)

derate_r112_eco: $(READ)_eco/final/$(DESIGN).odb
	$(call macro_derate,$<,$(READ_PERIOD_eco),$(READ)_eco/derate)

# Release 1.1.2's views and release 1.1.1's: each revision's checked, the
# two 1.1.2 revisions compared, and each compared with its release 1.1.1
# revision, whose abstract and pin list it must equal
views_r112: $(foreach revision,r111_base r111_eco r112_base r112_eco,$(call view_files,$(revision))) \
    scripts/check_views.tcl scripts/compare_views.py
	status=0; \
	$(foreach revision,r111_base r111_eco r112_base r112_eco,$(foreach mode,$(VIEW_MODES),\
	    $(call view_env,$(revision)) VIEW_MODE=$(mode) $(LAYOUT) scripts/check_views.tcl 2>&1 \
	    | tee $(VIEW_WORK_$(revision))/check_$(mode).log || status=1;)) \
	python3 scripts/compare_views.py --base $(VIEW_WORK_r112_base) --eco $(VIEW_WORK_r112_eco) \
	    --modes $(VIEW_MODES) 2>&1 | tee $(VIEW_WORK_r112_eco)/compare.log || status=1; \
	$(foreach revision,base eco,\
	    python3 scripts/compare_views.py --base $(VIEW_WORK_r111_$(revision)) --eco $(VIEW_WORK_r112_$(revision)) \
	    --modes $(VIEW_MODES) 2>&1 | tee $(VIEW_WORK_r112_$(revision))/compare_r111.log || status=1; \
	    $(foreach file,.lef _pins.txt,cmp $(VIEW_OUT_r111_$(revision))/$(DESIGN)$(file) $(VIEW_OUT_r112_$(revision))/$(DESIGN)$(file) \
	    && echo "views: $(DESIGN)$(file) of r112_$(revision) equals release 1.1.1's" || status=1;)) \
	exit $$status

# Release 1.1.1: both revisions, one whole run after the other, then the
# views
signoff_r111:
	@status=0; \
	$(MAKE) --no-print-directory signoff_r111_eco || status=1; \
	$(MAKE) --no-print-directory signoff_r111_base || status=1; \
	$(MAKE) --no-print-directory views_r111 || status=1; \
	cat build/signoff_r111_eco.summary build/signoff_r111_base.summary; \
	exit $$status

# Release 1.1.2, the same way. From a clean checkout this builds release
# 1.0.1's, 1.1's and 1.1.1's layouts on the way. Every part runs even after
# one fails.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff_r112_eco || status=1; \
	$(MAKE) --no-print-directory signoff_r112_base || status=1; \
	$(MAKE) --no-print-directory views_r112 || status=1; \
	cat build/signoff_r112_eco.summary build/signoff_r112_base.summary; \
	exit $$status
