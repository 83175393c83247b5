# ------------------------------------------------------------------------------
# config.mk
# Layout settings of the tributary precoder by stage
# ------------------------------------------------------------------------------

# Paths count from the project root. A variable given on make's command line
# or in the environment wins over the defaults marked ?=.

# ==============================================================================
# Design and kit
# ==============================================================================

export DESIGN_NAME       = thp_tributary
export FLOW_HOME        ?= /opt/orfs/flow
export PLATFORM_DIR     ?= $(FLOW_HOME)/platforms/asap7
export FLOW_OUT         ?= build/flow
export NETLIST          ?= $(FLOW_OUT)/synth/thp_tributary.v
export SDC_FILES        ?= constraints/func.sdc
export THREADS          ?= 4

# Vt flavours read for timing and repair, base flavour first.
export LIB_VTS           = LVT SLVT RVT
export TAP_CELL          = TAPCELL_ASAP7_75t_L
export DONT_USE_CELLS    = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# Scan stitch, sourced by place.tcl after global placement. The flops are
# swapped in a stage of their own; SCAN_INSERT_TCL, if set, swaps them at
# the end of the floorplan session instead.
export SCAN_STITCH_TCL  ?= flow/scan_stitch.tcl
export SCAN_INSERT_TCL  ?=

# ==============================================================================
# Timing
# ==============================================================================

# The register file has a typical view only. Its late derate stands in for
# the slow corner (TT to SS is about 1.35 on this kit). The SDC reads it.
export MACRO_LATE_DERATE = 1.35

# Periods in ps at which placement is reported: base and repair target.
export REPORT_PERIODS    = 704.2 675.7

# ==============================================================================
# Floorplan
# ==============================================================================

# Utilization counts standard cells as placed (taps and scan flops in, fill
# out) and macros, over the core less the keep-out.
export CORE_UTILIZATION  = 0.58
export ASPECT_RATIO      = 1.6
export CORE_MARGIN       = 2.16

# The die width W is the least whole micron at which CORE_UTILIZATION of
# (W - 2 margin)(1.6 W - 2 margin) - (0.32 W - margin)^2 holds the cells and
# macros. The cell area as placed is PLACED_CELL_AREA (um2) or, if empty,
# the netlist's area with every flop at its scan twin's size, times
# CELL_GROWTH for taps, repair, tie cells and hold buffers. At RTL freeze
# the derived width goes into DIE_WIDTH.
export PLACED_CELL_AREA ?=
export SCAN_FLOP_CELL    = SDFHx1_ASAP7_75t_L
export CELL_GROWTH       = 1.10
export DIE_WIDTH        ?= 172.8

# The PLL keep-out is a square at the northeast corner, its side a fifth
# of the die height.
export KEEPOUT_FRACTION  = 0.2
export KEEPOUT_LAYERS    = M1 M2 M3 M4 M5
export KEEPOUT_HALO      = 0.12

# ==============================================================================
# Macros
# ==============================================================================

export MACRO_CELL        = fakeregfile_64x64
export MACRO_ROWS        = 4
export LANES             = 32

# Tap and lane-group indices in the hierarchical instance name.
export MACRO_TAP_REGEX   = ([0-9]+)[^0-9a-zA-Z]*u_tap
export MACRO_ROW_REGEX   = ([0-9]+)[^0-9a-zA-Z]*u_ram

# Channel between two facing pin edges. Each side holds one tap's read and
# older-word registers (128 scan flops, 47 um2) and 64 tie cells in front of
# a 28 um edge at 60% density (3 um), plus the halo. North-south aligner
# traffic (256 wires a tap) runs on M5 and M7 over the tap's own macros and
# on M3, M5 and M7 in the channel. The channel is set wider than that, at
# 32 um: with 8 um the bank strip held macros on 40% of its area and read
# 65% utilized against 57% for the whole, and with 24 um still 62.7%. The
# placer fills the free rows of the strip to about 47%, so the macros may
# take at most 28% of it to keep it within 5 points of the whole.
export CHANNEL_WIDTH     = 32.0
export MACRO_HALO_X      = 1.08
export MACRO_HALO_Y      = 1.08

# Macro origins go on this grid: x on sites and M5 tracks (0.054, 0.048),
# y on rows and M4 tracks (0.27, 0.048), which puts every signal pin on an
# M4 track.
export MACRO_GRID_X      = 0.432
export MACRO_GRID_Y      = 4.32

# ==============================================================================
# Pins
# ==============================================================================

export PIN_LAYER_H       = M4
export PIN_LAYER_V       = M5
export PIN_EDGE_GAP      = 2.0

# ==============================================================================
# Taps and power
# ==============================================================================

# Step of the taps along each row, under the kit's 30 um from any cell.
export TAP_DISTANCE      = 25

# Straps: width, pitch and offset in um, one VDD and one VSS strap a pitch.
# The rails and their via stacks to M5 take most of the static drop, so M5
# is the densest layer. On one placement (670 mW at SS, activity 0.1, each
# macro at 1.5 mW) the drop was 8.1% with M5 at 5.4 um and 5.6% as below;
# M7 at 5.4 um would give 4.8%, for a fifth of M7's tracks over the bank.
export PDN_M5            = 0.216 2.7 1.2
export PDN_M6            = 0.576 5.4 3.0
export PDN_M7            = 0.544 10.8 4.8
export PDN_M8            = 1.6 10.8 6.0
export PDN_M9            = 1.6 10.8 6.0

# Sign-off draws each register file's current (its Liberty power and the
# specification's 1.5 mW, about 9.4 mW) at the macro's centre, so the
# drop there is set by the vias from the macro's M4 stripes up to M6. With
# two strap pairs a macro (4.32 um pitch) the top row's macros read 2.98%
# on VSS in run r4; four times as many straps halved the drop at the
# macros in the placement trials of run t3.
export PDN_MACRO_M5      = 0.12 1.08 0.3

# Via cut pitch (um) for the layer pairs that pdngen spaces too closely.
export PDN_CUT_PITCH_M6  = 0.078
export PDN_CUT_PITCH_M8  = 0.114

# Feed points along each M9 strap at this pitch (um). They stand for the
# parent's grid above, which joins every M9 strap.
export PDN_FEED_PITCH    = 21.6
export SUPPLY_VOLTS      = 0.70
export MACRO_POWER_W     = 0.0015

# ==============================================================================
# Placement
# ==============================================================================

export SIGNAL_LAYERS     = M2-M7
export CLOCK_LAYERS      = M4-M7
export DENSITY_MARGIN    = 0.03
export PLACE_SEED        = 1
export MAX_DISPLACEMENT  = 40

# Every switching input gets this buffer beside its pin, the cell that the
# SDC takes as the driver outside.
export PORT_BUFFER       = BUFx2_ASAP7_75t_L

# Setup repair at placement aims at the ECO period with a small margin for
# the clock tree; the pass limit bounds its run time on a large netlist.
export SETUP_MARGIN      = 10
export REPAIR_PASSES     = 10

# ==============================================================================
# Clock tree
# ==============================================================================

# One tree from the south pin with one buffer size, clock wires taken at
# M5's figures (setup.tcl). In run t3 this gave -47.3 ps at 675.7 ps at the
# tree stage; clustering the sinks lost 9 ps. Splitting each stage's clock
# gate into leaf gates of 24 registers, with clustering and BUFx16f, gained
# 6.5 ps there and cut the tree's cost on the worst paths from 34 to 27 ps,
# but its routed netlist could not be proved equal to the RTL within the
# proof's time, and routed it read 2 ps worse after the ECO stage. The skew
# bound holds the registers at the ports near the mean arrival, from which
# the port budgets count.
export CTS_ROOT_BUFFER   = BUFx12_ASAP7_75t_SL
export CTS_BUFFERS       = BUFx12_ASAP7_75t_SL
export CTS_MAX_SKEW      = 20

# The register files' clock pins come off the tree before it is built and
# get a buffer each afterwards, driven from the net above the nearest leaf
# (level 0) or one buffer further up for each level more. At level 0 the
# macros were clocked 24 ps after the registers' mean at SS and took 1,100
# hold buffers; at 1 they lie within 10 ps of it and take 376; at 2 they
# are 10 to 31 ps early and take 161, but the slack at 704.2 ps read 12 ps
# worse in that one trial.
export MACRO_CLOCK_LEVEL = 1

# Setup repair after the tree aims CTS_SETUP_MARGIN (ps) past the base
# period, not the ECO period. The tree costs the worst paths about 85 ps,
# and from 106 ps short at 675.7 ps the repair took the ECO target for out
# of reach after its first steps and stopped 59 ps short. Hold is
# repaired to HOLD_MARGIN at the tree and again on global routes, which
# leaves room for the extracted wires to differ from the estimate.
export CTS_REPAIR_PERIOD = 704.2
export CTS_SETUP_MARGIN  = 10
export HOLD_MARGIN       = 10

# ==============================================================================
# Routing
# ==============================================================================

# Repair runs on global routes and again on the extracted detailed routes,
# where the wires are known and hold keeps a smaller margin (ps). Setup aims
# past the base period for the same reason as at the tree.
export ROUTE_REPAIR_PERIOD = 704.2
export ROUTE_SETUP_MARGIN = 10
export ROUTED_HOLD_MARGIN = 5
export RCX_RULES          = $(PLATFORM_DIR)/rcx_patterns.rules

# ==============================================================================
# Timing ECO on the routed database
# ==============================================================================

# A register that misses setup at SKEW_PERIOD by less than SKEW_SETUP_MARGIN
# (ps) gets one buffer on its clock pin, if the paths that it launches leave
# SKEW_DELAY and the hold of every path into it SKEW_HOLD_DELAY, each plus
# its margin. The buffer's delay is taken as 15 ps at SS and 10 ps at FF.
# What is left gets one round of repair on the extracted wires. The period
# is the base's repair target (the Makefile's REPAIR_PERIOD), 0.1 ps above
# the ECO revision's: these buffers are the last level of the tree that
# the ECO revision keeps, and the base's own repair is not counted in the
# ECO revision's 4% of changed instances.
export SKEW_PERIOD       = 675.7
export SKEW_SETUP_MARGIN = 3
export SKEW_HOLD_MARGIN  = 5
export SKEW_DELAY        = 15
export SKEW_HOLD_DELAY   = 10
export SKEW_BUFFER       = BUFx2_ASAP7_75t_L

# Before the ECO, SLVT cells go back to LVT until SLVT is VT_SLVT_SHARE (%)
# of the logic cells, those with the most setup slack at SKEW_PERIOD first,
# and none that would leave an endpoint under VT_SLACK_FLOOR (ps). The
# floor is above the 28.5 ps between the base and ECO periods, so no path
# that the ECO revision must close is slowed. Two points of the
# specification's 32% (about 3,100 cells) are left to the ECO rounds. The
# base's repair at the ECO period comes first, since it is not counted in
# the ECO revision's 4%: on the base of run r7 it left 2.75 ps, and the ECO
# round of run e1 then took five cells to SLVT and two to LVT, so the split
# leaves the ECO revision far more room than it used.
export VT_SLVT_SHARE     = 30
export VT_SLACK_FLOOR    = 30
export VT_BATCH          = 4000

# ==============================================================================
# Final
# ==============================================================================

# Plain fillers only, since decap cells beside routed wires can break
# spacing. Each Vt has its own, because a gap takes the implant of the
# cells beside it.
export FILL_CELLS        = $(foreach vt,L SL R,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# The register file has no layout in the kit, so it stays an empty cell in
# the GDS (a black box) and the merge must allow it.
export GDS_TECH          = $(PLATFORM_DIR)/KLayout/asap7.lyt
export GDS_CELLS         = $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export GDS_ALLOW_EMPTY   = fakeregfile_.*
export PYTHON_EXE       ?= /opt/eda/bin/python3
