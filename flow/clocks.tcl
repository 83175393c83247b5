# ------------------------------------------------------------------------------
# clocks.tcl
# Clock report of the final database at SS and FF
# ------------------------------------------------------------------------------

set design_input $::env(FLOW_OUT)/final/$::env(DESIGN_NAME).odb
source [file dirname [info script]]/setup.tcl

set out_dir $::env(FLOW_OUT)/final

# ==============================================================================
# Parasitics and constraints
# ==============================================================================

foreach corner {ss ff} {
    read_spef -corner $corner $::env(VIEWS_OUT)/$::env(DESIGN_NAME)_$corner.spef
}

set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# ==============================================================================
# Report
# ==============================================================================

source scripts/clock_report.tcl

# The report's first table gives each clock and corner. A line fails when
# it has no sinks or port registers, or its worst register lies beyond the
# limit.
set channel [open $out_dir/clocks.rpt]
gets $channel
set lines 0
set failed 0
while {[gets $channel line] > 0} {
    lassign $line clock scene sinks low mean high spread ports worst limit
    incr lines
    if {$sinks == 0 || $ports == 0 || $worst > $limit} {
        puts "clocks: FAIL $clock $scene, $sinks sinks, $ports at ports, worst $worst ps against $limit ps"
        incr failed
    }
}
close $channel

if {$lines != 4} { error "clocks: $lines clock and corner lines in clocks.rpt, 4 expected" }
if {$failed} { error "clocks: $failed of $lines lines fail" }
puts "clocks: PASS, port registers within their limits at SS and FF"
