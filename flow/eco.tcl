# ------------------------------------------------------------------------------
# eco.tcl
# Timing ECO on the routed database
# ------------------------------------------------------------------------------

set design_input $::env(FLOW_OUT)/route/$::env(DESIGN_NAME).odb
source [file dirname [info script]]/setup.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

set out_dir $::env(FLOW_OUT)/eco
file mkdir $out_dir
set name $::env(DESIGN_NAME)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Repair settings of the layout tool
if {[info exists ::env(REPAIR_PRICE_TCL)] && $::env(REPAIR_PRICE_TCL) ne ""} {
    source $::env(REPAIR_PRICE_TCL)
}

set ::env(CORE_CLK_PERIOD) $::env(SKEW_PERIOD)

proc read_constraints {} {
    set ::clock_tree_built 1
    foreach sdc $::env(SDC_FILES) {
        read_sdc $sdc
    }
    set_propagated_clock [all_clocks]
}

proc read_extracted {spef} {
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

# Worst slack of the paths through the given options, or the default when
# there is none
proc worst {default args} {
    set paths [find_timing_paths {*}$args -group_path_count 1]
    if {[llength $paths] == 0} { return $default }
    get_property [lindex $paths 0] slack
}

read_extracted $::env(FLOW_OUT)/route/$name.spef
report_slack "routed, core_clk at $::env(SKEW_PERIOD) ps"

# ==============================================================================
# Instances before the ECO
# ==============================================================================

set before [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ==============================================================================
# Capture clocks of the failing endpoints
# ==============================================================================

# A register that misses setup by a few ps is clocked later by one buffer
# on its own clock pin, where the paths it launches and the hold of the
# paths it captures leave room for that delay. The delay of the buffer is
# taken as SKEW_DELAY (ps) at SS and SKEW_HOLD_DELAY at FF.
set delay      $::env(SKEW_DELAY)
set hold_delay $::env(SKEW_HOLD_DELAY)
set chosen {}
set passed_by 0
foreach path [find_timing_paths -path_delay max -scenes ss -group_path_count 5000 \
                  -endpoint_path_count 1 -slack_max $::env(SKEW_SETUP_MARGIN)] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} { incr passed_by; continue }
    set cell [get_cells -of_objects $pin]
    if {![string match SDF* [get_property $cell ref_name]]} { incr passed_by; continue }
    set clock_pin [get_pins -of_objects $cell -filter "direction == input && name == CLK"]
    set launched [worst 1e6 -from $clock_pin -path_delay max -scenes ss]
    set inputs   [get_pins -of_objects $cell -filter "direction == input && name != CLK"]
    set held     [worst 1e6 -to $inputs -path_delay min -scenes ff]
    if {$launched < $delay + $::env(SKEW_SETUP_MARGIN) || $held < $hold_delay + $::env(SKEW_HOLD_MARGIN)} {
        incr passed_by
        continue
    }
    lappend chosen $clock_pin
}
puts "skew: [llength $chosen] capture clocks delayed, $passed_by failing endpoints left as they are"

# ==============================================================================
# Edit, legalize and route
# ==============================================================================

global_route -start_incremental

set index 0
foreach clock_pin $chosen {
    insert_buffer -load_pins $clock_pin -buffer_cell $::env(SKEW_BUFFER) \
        -buffer_name eco_skew_$index -net_name eco_skew_net_$index
    incr index
}

detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)
check_placement
global_route -end_incremental
global_connect

detailed_route -output_drc $out_dir/drc_skew.rpt -verbose 1

# ==============================================================================
# Sizing of what is left
# ==============================================================================

# Endpoints whose registers had no room for a later clock are left to one
# round of repair on the extracted wires, which mostly sizes cells. The
# round is run only where setup still fails.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out_dir/${name}_skew.spef
read_extracted $out_dir/${name}_skew.spef
report_slack "after the skew buffers, core_clk at $::env(SKEW_PERIOD) ps"

if {[worst_slack -max] < 0} {
    global_route -start_incremental
    repair_timing -setup -setup_margin $::env(SKEW_SETUP_MARGIN) -max_passes $::env(REPAIR_PASSES)
    repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN)
    detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)
    check_placement
    global_route -end_incremental
    global_connect
    detailed_route -output_drc $out_dir/drc.rpt -verbose 1
} else {
    file copy -force $out_dir/drc_skew.rpt $out_dir/drc.rpt
}

write_db  $out_dir/$name.odb
write_def $out_dir/$name.def

# The netlist leaves out the cells that have no timing view, for the
# equivalence proof.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {![llength [get_lib_cells -quiet */[$master getName]]]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $out_dir/$name.v

# ==============================================================================
# Disturbance
# ==============================================================================

set added   0
set resized 0
set moved   0
set total   0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    incr total
    if {![dict exists $before [$inst getName]]} {
        incr added
        continue
    }
    lassign [dict get $before [$inst getName]] master location
    if {[[$inst getMaster] getName] ne $master} { incr resized }
    if {[$inst getLocation] ne $location} { incr moved }
}
set channel [open $out_dir/eco.rpt w]
puts $channel [format "instances: %d before, %d added, %d resized, %d moved (%.2f%% of %d)" \
    [dict size $before] $added $resized $moved \
    [expr {100.0 * ($added + $resized + $moved) / [dict size $before]}] [dict size $before]]
close $channel
puts [read [open $out_dir/eco.rpt]]

# ==============================================================================
# Timing on extracted parasitics
# ==============================================================================

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out_dir/$name.spef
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
