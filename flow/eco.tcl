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
# Threshold voltage recovery
# ==============================================================================

# Repair after the tree and on the routes takes SLVT wherever it gains, and
# can run past the specification's share. SLVT cells with the most setup
# slack go back to their LVT twin, which has the same outline and pins, so
# the routes stand. Cells off every timed data path, the clock tree among
# them, are left alone. A swap that takes an endpoint below VT_SLACK_FLOOR
# (ps) is taken back.
set logic_cells 0
set slvt_cells {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(\w+)_ASAP7_75t_(SL|L|R)$} $master -> base flavour]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $base]} continue
    incr logic_cells
    if {$flavour ne "SL" || [$inst isDoNotTouch]} continue
    set on_clock 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set on_clock 1 }
    }
    if {!$on_clock} { lappend slvt_cells $inst }
}
set allowed [expr {int(floor($::env(VT_SLVT_SHARE) / 100.0 * $logic_cells))}]
set slvt_total 0
foreach inst [$block getInsts] {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} { incr slvt_total }
}
set excess [expr {$slvt_total - $allowed}]
set wns_before [worst_slack -max]
puts "threshold voltage: $slvt_total SLVT of $logic_cells cells, $allowed allowed, [llength $slvt_cells] may change"

proc cell_slack {inst} {
    set worst 1e30
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

set floor $::env(VT_SLACK_FLOOR)
set swapped 0
set returned 0
while {$excess > 0} {
    set ranked {}
    foreach inst $slvt_cells {
        set slack [cell_slack $inst]
        if {$slack > $floor && $slack < 1e6} { lappend ranked [list $slack $inst] }
    }
    if {![llength $ranked]} break
    set ranked [lsort -real -decreasing -index 0 $ranked]
    set batch [lrange $ranked 0 [expr {min($excess, $::env(VT_BATCH)) - 1}]]
    set changed {}
    foreach entry $batch {
        set inst [lindex $entry 1]
        set master [[$inst getMaster] getName]
        set twin [regsub {_SL$} $master _L]
        replace_cell [$inst getName] [get_lib_cells */$twin]
        dict set changed [$inst getName] $master
    }
    # Endpoints pushed below the floor give back the swapped cells on their
    # paths.
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $floor] {
        foreach point [get_property $path points] {
            set cell [get_full_name [get_cells -of_objects [get_property $point pin]]]
            if {[dict exists $changed $cell]} {
                replace_cell $cell [get_lib_cells */[dict get $changed $cell]]
                dict unset changed $cell
                incr returned
            }
        }
    }
    set kept [dict size $changed]
    incr swapped $kept
    incr excess -$kept
    set left {}
    foreach inst $slvt_cells {
        if {![dict exists $changed [$inst getName]] && [string match *_SL [[$inst getMaster] getName]]} { lappend left $inst }
    }
    set slvt_cells $left
    puts "threshold voltage: $kept to LVT in this batch, [llength $slvt_cells] SLVT left, worst slack [format %.2f [worst_slack -max]] ps"
    if {$kept == 0} break
}
puts "threshold voltage: $swapped cells to LVT, $returned taken back, [expr {$slvt_total - $swapped}] SLVT of $logic_cells"
# An LVT input loads its driver a little differently, which can move the
# worst slack by a fraction of a ps without a swapped cell on the path.
if {[worst_slack -max] < $wns_before - 1.0} {
    error "threshold voltage: worst slack fell from $wns_before to [worst_slack -max] ps"
}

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
    source scripts/tree_cost.tcl
}

source scripts/clock_report.tcl
tee -file $out_dir/cells.rpt { report_cell_usage }
