# ------------------------------------------------------------------------------
# place.tcl
# Global and detailed placement, repair and placement reports
# ------------------------------------------------------------------------------

# The scan stage's database follows the floorplan's when the flops are
# swapped in a session of their own.
set design_input $::env(FLOW_OUT)/scan/$::env(DESIGN_NAME).odb
if {![file exists $design_input]} {
    set design_input $::env(FLOW_OUT)/floorplan/$::env(DESIGN_NAME).odb
}
source [file dirname [info script]]/setup.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

set out_dir $::env(FLOW_OUT)/place
file mkdir $out_dir
set name $::env(DESIGN_NAME)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ==============================================================================
# Density
# ==============================================================================

# The target density is the cells' share of the free rows plus a small
# margin, so that cells spread evenly and no region fills up first.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set density [expr {$cell_area / $row_area + $::env(DENSITY_MARGIN)}]
puts [format "cells %.0f um2 in %.0f um2 of rows, target density %.3f" \
    $cell_area $row_area $density]

# ==============================================================================
# Global placement
# ==============================================================================

if {[info exists ::env(GLOBAL_PLACE_TCL)] && $::env(GLOBAL_PLACE_TCL) ne ""} {
    source $::env(GLOBAL_PLACE_TCL)
} else {
    global_placement -timing_driven -routability_driven -density $density
}

write_db  $out_dir/${name}_global.odb
write_def $out_dir/${name}_global.def

# ==============================================================================
# Scan chains
# ==============================================================================

if {![file exists $::env(SCAN_STITCH_TCL)]} {
    error "place: no scan stitch script at '$::env(SCAN_STITCH_TCL)'"
}
source $::env(SCAN_STITCH_TCL)

# ==============================================================================
# Input buffers
# ==============================================================================

# Inputs are buffered once the chains are stitched, so that the scan inputs
# have their loads. buffer_ports passes over the clocks and the inputs held
# by case analysis (scan_en), and insert_buffer takes the held ones. It
# crashes without -buffer_name and -net_name, so both are always given.
buffer_ports -inputs -buffer_cell $::env(PORT_BUFFER)

set held_inputs {}
foreach port [all_inputs -no_clocks] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    if {$net eq "NULL" || ![llength [$net getITerms]]} continue
    set loads [$net getITerms]
    if {[llength $loads] == 1 &&
        [[[[lindex $loads 0] getInst] getMaster] getName] eq $::env(PORT_BUFFER)} continue
    set label [regsub -all {[^A-Za-z0-9_]} [get_full_name $port] _]
    insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER) \
        -buffer_name ${label}_port_buffer -net_name ${label}_buffered
    lappend held_inputs [get_full_name $port]
}
puts "input buffers: insert_buffer on [llength $held_inputs] inputs ([join $held_inputs { }])"

# ==============================================================================
# Detailed placement and repair
# ==============================================================================

# Each constant input gets its own tie cell beside it, the register file's
# write mask among them.
foreach tie {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
    repair_tie_fanout $tie
}

detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)

estimate_parasitics -placement
repair_design

# Synthesis leaves broadcast nets and long carry-save paths unsized, so setup
# is repaired here, toward the ECO period, before the clock tree.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_passes $::env(REPAIR_PASSES)
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)
check_placement

# Swapped scan flops, tie cells and repair buffers join the supply nets by
# the rules that the power grid stored.
global_connect

write_db  $out_dir/$name.odb
write_def $out_dir/$name.def

# ==============================================================================
# Timing
# ==============================================================================

estimate_parasitics -placement

# The SDC takes the core period from CORE_CLK_PERIOD, and is read again for
# each period reported.
foreach period $::env(REPORT_PERIODS) {
    set ::env(CORE_CLK_PERIOD) $period
    foreach sdc $::env(SDC_FILES) {
        read_sdc $sdc
    }
    puts "core_clk at $period ps"
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    set report $out_dir/timing_$period.rpt
    report_checks -path_delay max -scenes ss -group_path_count 10 \
        -fields {slew cap fanout} > $report
    report_checks -path_delay min -scenes ff -group_path_count 5 >> $report
}

# ==============================================================================
# Congestion
# ==============================================================================

tee -variable route_log {
    global_route -allow_congestion -verbose -congestion_report_file $out_dir/congestion.rpt
}
set channel [open $out_dir/global_route.rpt w]
puts $channel $route_log

# Usage over the bank: the router's usage of each layer scaled by the
# density of route guides in the bank against the whole core.
proc guide_length {block x0 y0 x1 y1} {
    set lengths {}
    foreach net [$block getNets] {
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
            set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
            if {$dx <= 0 || $dy <= 0} { continue }
            set layer [$guide getLayer]
            dict incr lengths [$layer getName] [expr {[$layer getDirection] eq "HORIZONTAL" ? $dx : $dy}]
        }
    }
    return $lengths
}

set bank_x0 1e12
set bank_x1 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set bank_x0 [expr {min($bank_x0, [$box xMin])}]
        set bank_x1 [expr {max($bank_x1, [$box xMax])}]
    }
}
set core [$block getCoreArea]
set bank_box [list $bank_x0 [$core yMin] $bank_x1 [$core yMax]]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set bank_lengths [guide_length $block {*}$bank_box]
set core_lengths [guide_length $block {*}$core_box]
set ratio [expr {double([$core dx]) / ($bank_x1 - $bank_x0)}]

puts $channel "\nlayer  usage   over the bank"
foreach layer {M2 M3 M4 M5 M6 M7} {
    if {![regexp "\n$layer +\\d+ +\\d+ +(\[0-9.\]+)%" $route_log -> usage]} { continue }
    set bank_usage [expr {$usage * $ratio * [dict get $bank_lengths $layer] / [dict get $core_lengths $layer]}]
    puts $channel [format "%-5s %5.1f%%  %5.1f%%" $layer $usage $bank_usage]
}
close $channel

# ==============================================================================
# Cells and supply
# ==============================================================================

tee -file $out_dir/cells.rpt { report_design_area }
tee -file $out_dir/cells.rpt -append { report_cell_usage -verbose }

# Static drop at the feed points, each macro at its stated power.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(MACRO_CELL)} {
        set_pdnsim_inst_power -inst [$inst getName] -power $::env(MACRO_POWER_W)
    }
}
report_power -scene ss > $out_dir/power.rpt
foreach net {VDD VSS} {
    tee -file $out_dir/ir_$net.rpt [list analyze_power_grid -net $net -corner ss \
        -vsrc $::env(FLOW_OUT)/floorplan/feed_$net.csv]
}

# ==============================================================================
# Hold buffers
# ==============================================================================

# A trial hold repair with ideal clocks counts the buffers that the macro
# pins and short paths would take; the database is not saved after it.
set before [llength [$block getInsts]]
tee -file $out_dir/hold_trial.rpt { repair_timing -hold -max_buffer_percent 40 }
puts "hold trial: [expr {[llength [$block getInsts]] - $before}] cells added"
