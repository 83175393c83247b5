# ------------------------------------------------------------------------------
# route.tcl
# Global route, detailed route and repair on the routes
# ------------------------------------------------------------------------------

set design_input $::env(FLOW_OUT)/cts/$::env(DESIGN_NAME).odb
source [file dirname [info script]]/setup.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

set out_dir $::env(FLOW_OUT)/route
file mkdir $out_dir
set name $::env(DESIGN_NAME)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Repair settings of the layout tool
if {[info exists ::env(REPAIR_PRICE_TCL)] && $::env(REPAIR_PRICE_TCL) ne ""} {
    source $::env(REPAIR_PRICE_TCL)
}

# The SDC takes the port budgets from the tree's mean arrival, so it is read
# again whenever the parasitics change. Repair works at its own period.
set ::env(CORE_CLK_PERIOD) $::env(ROUTE_REPAIR_PERIOD)

proc read_constraints {} {
    set ::clock_tree_built 1
    foreach sdc $::env(SDC_FILES) {
        read_sdc $sdc
    }
    set_propagated_clock [all_clocks]
}

# One extraction serves both corners, since the kit has a single set of
# rules, but each corner reads it for itself.
proc read_extracted {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
    read_constraints
}

proc report_slack {title} {
    puts "$title"
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
}

# Routes in detail and gives the count of violations in the router's report.
# The thread count is fixed in setup.tcl, since the result depends on it.
proc route_in_detail {report} {
    detailed_route -output_drc $report -verbose 1
    set violations 0
    if {[file exists $report]} {
        set channel [open $report]
        while {[gets $channel line] >= 0} {
            if {[string match "violation type:*" [string trim $line]]} { incr violations }
        }
        close $channel
    }
    return $violations
}

# ==============================================================================
# Global route
# ==============================================================================

# Without -allow_congestion the router stops on any overflow that is left.
global_route -congestion_report_file $out_dir/congestion.rpt -verbose

estimate_parasitics -global_routing
read_constraints
report_slack "global route"

# ==============================================================================
# Repair on global routes
# ==============================================================================

# A hold miss that the setup repair finds and cannot mend makes it take all
# its steps back, so hold is repaired first.
global_route -start_incremental
repair_design
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -max_passes $::env(REPAIR_PASSES)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)
check_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_repaired.rpt
global_connect

estimate_parasitics -global_routing
report_slack "global route, repaired"

# ==============================================================================
# Antennas
# ==============================================================================

# The ASAP7 technology LEF has no antenna rules, so the check has nothing to
# hold the nets to and no diodes are inserted.
check_antennas -report_file $out_dir/antenna.rpt

# ==============================================================================
# Detailed route
# ==============================================================================

puts "router violations: [route_in_detail $out_dir/drc_first.rpt]"

# ==============================================================================
# Repair on extracted parasitics
# ==============================================================================

# In a trial this gained 14 ps at both periods over the first detailed
# route, and the router then mended the changed nets in under a minute.
read_extracted $out_dir/${name}_first.spef
report_slack "detailed route"

global_route -start_incremental
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -max_passes $::env(REPAIR_PASSES)
repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN)
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)
check_placement
global_route -end_incremental
global_connect

puts "router violations after repair: [route_in_detail $out_dir/drc.rpt]"

# The router's patches go when parasitics are extracted, so the layout is
# written first.
write_db  $out_dir/$name.odb
write_def $out_dir/$name.def

# The netlist leaves out the cells that have no timing view (taps, and fill
# or decaps where there are any), for the equivalence proof.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {![llength [get_lib_cells -quiet */[$master getName]]]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $out_dir/$name.v

# ==============================================================================
# Hold buffers and wires
# ==============================================================================

# Hold buffers of every stage, by the repair's name for them, and those on
# chains that end at a macro input pin.
set hold_buffers {}
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} { dict set hold_buffers [$inst getName] 1 }
}
set at_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(MACRO_CELL)} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        while {1} {
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} { set driver [$other getInst] }
            }
            if {$driver eq "" || ![dict exists $hold_buffers [$driver getName]]} break
            dict set at_macros [$driver getName] 1
            set net [[$driver findITerm A] getNet]
        }
    }
}
puts "hold buffers: [dict size $hold_buffers] in the design, [dict size $at_macros] at the register files"

set length 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { incr length [$wire getLength] }
}
puts [format "wire length: %.0f um" [expr {double($length) / $dbu}]]

set channel [open $out_dir/route.rpt w]
puts $channel "hold buffers: [dict size $hold_buffers] in the design, [dict size $at_macros] at the register files"
puts $channel [format "wire length: %.0f um of signal and clock wire" [expr {double($length) / $dbu}]]
close $channel

# ==============================================================================
# Timing on extracted parasitics
# ==============================================================================

read_extracted $out_dir/$name.spef

foreach period $::env(REPORT_PERIODS) {
    set ::env(CORE_CLK_PERIOD) $period
    read_constraints
    report_slack "core_clk at $period ps, extracted"
    set report $out_dir/timing_$period.rpt
    report_checks -path_delay max -scenes ss -group_path_count 10 \
        -fields {slew cap fanout} > $report
    report_checks -path_delay min -scenes ff -group_path_count 10 >> $report
}

source scripts/clock_report.tcl
tee -file $out_dir/cells.rpt { report_cell_usage }
