# ------------------------------------------------------------------------------
# cts.tcl
# Clock trees, register file clocks and repair after the tree
# ------------------------------------------------------------------------------

set design_input $::env(FLOW_OUT)/place/$::env(DESIGN_NAME).odb
source [file dirname [info script]]/setup.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

set out_dir $::env(FLOW_OUT)/cts
file mkdir $out_dir
set name $::env(DESIGN_NAME)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Repair settings of the layout tool
if {[info exists ::env(REPAIR_PRICE_TCL)] && $::env(REPAIR_PRICE_TCL) ne ""} {
    source $::env(REPAIR_PRICE_TCL)
}

# ==============================================================================
# Register file clocks off the tree
# ==============================================================================

# The tree builder would give the macros a tree of their own, clocked well
# apart from the registers that launch into them. Their clock pins are
# taken off here and put back on the register tree once it stands.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(MACRO_CELL)} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
        lappend macro_clock_pins $iterm
        set macro_clock_source [[$iterm getNet] getName]
        $iterm disconnect
    }
}
puts "register files: [llength $macro_clock_pins] clock pins taken off the tree"

# ==============================================================================
# Clock trees
# ==============================================================================

estimate_parasitics -placement
if {[info exists ::env(CTS_TREE_TCL)] && $::env(CTS_TREE_TCL) ne ""} {
    source $::env(CTS_TREE_TCL)
} else {
    clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS)
}

# ==============================================================================
# Register file clocks on the register tree
# ==============================================================================

# Ungated nets of the tree that clock flip-flops, found from the macros'
# former clock net through buffers and inverters. Clock gates end the walk,
# because the macros run on the free-running clock.
set source_net [$block findNet $macro_clock_source]
set leaf_nets {}
set parent_net [dict create]
set pending [list $source_net]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set drives_flops 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                dict set parent_net [[$output getNet] getName] $net
                lappend pending [$output getNet]
            }
        } elseif {[regexp {^(SDF|DFF)} $master]} {
            set drives_flops 1
        }
    }
    if {$drives_flops} { lappend leaf_nets $net }
}
puts "$macro_clock_source: [llength $leaf_nets] ungated leaf nets"

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getInst] getLocation] }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [$box xMin] [$box yMin]]
    }
}

set leaf_locations {}
foreach net $leaf_nets {
    lappend leaf_locations [list $net {*}[driver_location $net]]
}

# Each macro gets a buffer of its own beside its clock pins, driven from the
# net above the nearest leaf, so that it sits at the leaves' depth. Hung on
# a leaf itself, it would load that leaf and make its registers late.
# MACRO_CLOCK_LEVEL moves the input further up for an earlier edge.
set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) 0]]
set halo [expr {round($::env(MACRO_HALO_X) * $dbu)}]
set macro_clock_pins_by_inst [dict create]
foreach iterm $macro_clock_pins {
    dict lappend macro_clock_pins_by_inst [[$iterm getInst] getName] $iterm
}
set index 0
dict for {macro pins} $macro_clock_pins_by_inst {
    set box [[$block findInst $macro] getBBox]
    lassign [[lindex $pins 0] getAvgXY] found x y

    set best ""
    set best_distance 1e30
    foreach entry $leaf_locations {
        lassign $entry net net_x net_y
        set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set source $best
    for {set level 0} {$level <= $::env(MACRO_CLOCK_LEVEL)} {incr level} {
        if {![dict exists $parent_net [$source getName]]} break
        set source [dict get $parent_net [$source getName]]
    }

    set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$index]
    set net [odb::dbNet_create $block macro_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
        $iterm connect $net
    }
    if {$x - [$box xMin] < [$box xMax] - $x} {
        set buffer_x [expr {[$box xMin] - $halo - [$buffer_master getWidth]}]
    } else {
        set buffer_x [expr {[$box xMax] + $halo}]
    }
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    puts [format "register files: %s from %s, beside leaf %s" $macro [$source getName] [$best getName]]
    incr index
}

# ==============================================================================
# Constraints against the tree
# ==============================================================================

# Port delays now count from the registers' mean clock arrival, which the
# SDC finds once the tree is built.
estimate_parasitics -placement
set ::env(CORE_CLK_PERIOD) $::env(CTS_REPAIR_PERIOD)
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
puts "before repair"
report_worst_slack -max
report_tns -max
report_worst_slack -min

# ==============================================================================
# Repair
# ==============================================================================

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -max_passes $::env(REPAIR_PASSES)

repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# scan_en is held by case analysis in both modes, and the estimate gives a
# constant net no wire, so repair passes by its tree, whose SE pins were
# seen at 530 ps of slew once routed. The tree is repaired with the case
# analysis lifted, after timing repair, because the SE pins take no part in
# functional timing.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)
check_placement
global_connect

# ==============================================================================
# Hold buffers
# ==============================================================================

# Setup repair pads hold too, so hold buffers are counted over both calls by
# the repair's name for them. One counts at the macros where a chain of them
# leads to a macro input pin.
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && [string match hold* [$inst getName]]} {
        dict set added [$inst getName] 1
    }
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
            if {$driver eq "" || ![dict exists $added [$driver getName]]} break
            dict set at_macros [$driver getName] 1
            set net [[$driver findITerm A] getNet]
        }
    }
}
set hold_report [open $out_dir/hold_buffers.rpt w]
puts $hold_report "hold buffers: [dict size $added] added, [dict size $at_macros] at the register files"
close $hold_report
puts "hold buffers: [dict size $added] added, [dict size $at_macros] at the register files"

write_db  $out_dir/$name.odb
write_def $out_dir/$name.def

# ==============================================================================
# Timing
# ==============================================================================

estimate_parasitics -placement

foreach period $::env(REPORT_PERIODS) {
    set ::env(CORE_CLK_PERIOD) $period
    foreach sdc $::env(SDC_FILES) {
        read_sdc $sdc
    }
    set_propagated_clock [all_clocks]
    puts "core_clk at $period ps"
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
    set report $out_dir/timing_$period.rpt
    report_checks -path_delay max -scenes ss -group_path_count 10 \
        -fields {slew cap fanout} > $report
    report_checks -path_delay min -scenes ff -group_path_count 10 >> $report
    source scripts/tree_cost.tcl
}

source scripts/clock_report.tcl
tee -file $out_dir/cells.rpt { report_cell_usage }
