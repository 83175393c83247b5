# ------------------------------------------------------------------------------
# synth.tcl
# Synthesis of the tributary precoder at the slow corner
# ------------------------------------------------------------------------------

# Run from the project root: gatesyn tools/synth.tcl. Paths and figures come
# from the environment, with the defaults below.

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set design_file [setting DESIGN_JSON     design.json]
set out_dir     [setting SYNTH_OUT       build/flow/synth]
set sdc_file    [setting SYNTH_SDC       constraints/func.sdc]
set period      [setting SYNTH_PERIOD    675.7]
set macro_late  [setting SYNTH_MACRO_DERATE 1.35]
set threads     [setting THREADS         4]
set lib_dir     $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

file mkdir $out_dir

# ------------------------------------------------------------------------------
# Design files
# ------------------------------------------------------------------------------

# design.json names the top and its sources ahead of the testbench's.
set channel [open $design_file r]
set text [read $channel]
close $channel
set text [string range $text 0 [expr {[string first "\"bench\"" $text] - 1}]]
regexp {"top"\s*:\s*"([^"]+)"} $text -> top
regexp {"files"\s*:\s*\[([^\]]*)\]} $text -> listed
set sources [regexp -all -inline {[^",\s]+} $listed]
set includes {}
if {[regexp {"inc"\s*:\s*\[([^\]]*)\]} $text -> listed]} {
    set includes [regexp -all -inline {[^",\s]+} $listed]
}

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# LVT comes first: it sets the units (ps, fF) and is the base Vt. The
# register file comes last, in ns and pF.
set libraries {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        lappend libraries [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
lappend libraries $lib_dir/fakeregfile_64x64.lib
foreach library $libraries { read_liberty $library }

# Cells that the platform bars for pin access, scan flops (swapped in after
# the floorplan), and every register cell that has no scan twin, so that
# flip-flops map to DFFHQN or DFFLQN.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*
}

set_thread_count $threads

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

# Registers keep their names and polarity, and none is merged or dropped
# for being constant or equal, so that the sign-off's RTL check can pair
# them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Units keep their borders in the netlist's names only.
set_keep_hierarchy -all -across

set options [list -top $top]
foreach dir $includes { lappend options -include $dir }
read_rtl {*}$options {*}$sources

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Synthesis aims at the ECO period, with the register file at the flow's
# slow-corner derate.
set ::env(CORE_CLK_PERIOD)   $period
set ::env(MACRO_LATE_DERATE) $macro_late
read_sdc -read_dir /opt/signoff $sdc_file

# The RTL's clock gates stay as instantiated, also those that are always on.
set gates [get_cells -hierarchical -quiet -filter {ref_name =~ ICG*}]
if {[llength $gates]} { set_dont_touch $gates }
puts "synth: [llength $gates] clock gates kept as instantiated"

# ------------------------------------------------------------------------------
# Reference
# ------------------------------------------------------------------------------

# The RTL as read, without optimisation, for a later proof of the netlist
# with the stages as hints. It is written ahead of synthesis, so that both
# come from the same sources.
write_reference -findings $out_dir/reference.findings $out_dir/reference.v

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# A later run after a small change of the RTL builds its operators as an
# earlier run did (SYNTH_LIKE, written by that run under SYNTH_CHOICES), so
# that its netlist can be proved against the earlier one's layout.
set choices_out [setting SYNTH_CHOICES ""]
set like_file   [setting SYNTH_LIKE    ""]

file delete -force $out_dir/stages
if {$like_file ne ""} {
    synthesize -stages $out_dir/stages -like $like_file
} else {
    synthesize -stages $out_dir/stages
}
if {$choices_out ne ""} { report_choices > $choices_out }

write_netlist -flat -paths $out_dir/$top.v
write_register_record -flat $out_dir/registers.txt

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_results                       > $out_dir/results.rpt
report_cell_usage                    > $out_dir/modules.rpt
report_cell_usage -flat              > $out_dir/cells.rpt
report_checks -path_count 20         > $out_dir/paths.rpt
report_estimate -path_count 4        > $out_dir/estimate.rpt
report_worst_slack -max -digits 1    > $out_dir/slack_eco.rpt

# Cells, flip-flops and area by unit, the first level of instances. Cells
# of a generate loop (taps[3].u_tap) count under the loop's name. Macros
# are counted apart from the standard-cell area.
set count  {}
set flops  {}
set macros {}
set area   {}
set places {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set unit "(top)"
    if {[regexp {^([^./]+)[./]} $name -> first]} { regsub {\[[0-9]+\]$} $first {} unit }
    if {![dict exists $count $unit]} {
        foreach table {count flops macros} { dict set $table $unit 0 }
        dict set area $unit 0.0
    }
    if {[regexp {^([^./]+\[[0-9]+\])[./]} $name -> place]} { dict set places $unit $place 1 }
    if {[get_property $cell is_macro]} {
        dict incr macros $unit
        continue
    }
    dict incr count $unit
    dict set area $unit [expr {[dict get $area $unit] + [get_property $cell area]}]
    if {[regexp {^(DFF|SDF)} [get_property $cell ref_name]]} { dict incr flops $unit }
}

set channel [open $out_dir/units.rpt w]
set format "%-14s %6s %9s %8s %7s %11s"
puts $channel [format $format unit copies cells flops macros "cells um2"]
set totals {0 0 0 0.0}
foreach unit [lsort [dict keys $count]] {
    set copies 1
    if {[dict exists $places $unit]} { set copies [dict size [dict get $places $unit]] }
    set row [list [dict get $count $unit] [dict get $flops $unit] [dict get $macros $unit] [dict get $area $unit]]
    puts $channel [format $format $unit $copies {*}[lreplace $row 3 3 [format %.1f [lindex $row 3]]]]
    set totals [lmap total $totals value $row { expr {$total + $value} }]
}
puts $channel [format $format total "" {*}[lreplace $totals 3 3 [format %.1f [lindex $totals 3]]]]
close $channel

# Slack against the base period under the signed-off constraints, for
# comparison. The netlist stays as built for the ECO period.
set ::env(CORE_CLK_PERIOD)   704.2
set ::env(MACRO_LATE_DERATE) 1.10
read_sdc -read_dir /opt/signoff $sdc_file
report_worst_slack -max -digits 1    > $out_dir/slack_base.rpt

# ------------------------------------------------------------------------------
# Equivalence job
# ------------------------------------------------------------------------------

# Job of the prover, run in the folder above the outputs. The clocks are
# asynchronous, so the pulse and crossing rule is off there.
set folder [file tail $out_dir]
set lib_list [join [lmap library $libraries { format '%s' $library }] {, }]
set channel [open $out_dir/equiv.yaml w]
puts $channel "input_paths:"
puts $channel "  - \['$folder/reference.v', '$folder/reference.v.boxes'\]"
puts $channel "  - \['$folder/$top.v', '$folder/reference.v.boxes'\]"
puts $channel "verilog_design1_top: '$top'"
puts $channel "verilog_design2_top: '$top'"
puts $channel "liberty_files: \[$lib_list\]"
puts $channel "mode: replace"
puts $channel "golden_x: free"
puts $channel "coarse_cells: true"
puts $channel "clock: \['core_clk', 'reg_clk'\]"
puts $channel "control_rule: off"
puts $channel "hints: \['$folder/stages'\]"
puts $channel "threads: $threads"
puts $channel "budget_wall_s: 3600"
close $channel
