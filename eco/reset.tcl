# ------------------------------------------------------------------------------
# reset.tcl
# Functional ECO of the core reset acknowledge on a routed database
# ------------------------------------------------------------------------------

set design_input $::env(RESET_INPUT)
source flow/setup.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

set out_dir $::env(RESET_OUT)
file mkdir $out_dir
set name  $::env(DESIGN_NAME)
set start [clock seconds]

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc read_constraints {} {
    set ::clock_tree_built 1
    foreach sdc $::env(SDC_FILES) {
        read_sdc $sdc
    }
    set_propagated_clock [all_clocks]
}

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
    foreach check {max min} {
        puts [format "  worst %s slack %.2f ps, TNS %.2f ps" $check [worst_slack -$check] [total_negative_slack -$check]]
    }
}

# ==============================================================================
# Fill and the start
# ==============================================================================

# Fill is taken out for the edits and put back where no new cell lies.
set fill {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} continue
    lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
remove_fillers
puts "fill: [llength $fill] cells taken out"

read_extracted $out_dir/${name}_start.spef
report_slack "before, core_clk at $::env(CORE_CLK_PERIOD) ps"

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# ==============================================================================
# Clock network
# ==============================================================================

# The nets and cells from the clock ports to every clock pin are recorded,
# so that the script can show that the edit left them as they were.
set clock_cells {}
set pending {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend pending [$bterm getNet] }
    }
}
set seen {}
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            set pin [sta::find_pin [$inst getName]/[[$output getMTerm] getName]]
            if {$pin ne "NULL" && [llength [get_property $pin clocks]]} {
                dict set clock_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
                lappend pending [$output getNet]
            }
        }
    }
}
puts "clock network: [dict size $seen] nets and [dict size $clock_cells] cells recorded"

# ==============================================================================
# Registers of the frozen netlist
# ==============================================================================

# A register is named by its RTL name, the instance name up to the mark that
# synthesis appends ($_DFF_P_ and the like), with the database's escapes of
# the brackets taken out.
set registers {}
foreach inst [$block getInsts] {
    set inst_name [string map {\\\[ \[ \\\] \]} [$inst getName]]
    set mark [string first {$_} $inst_name]
    if {$mark < 0} continue
    dict set registers [string range $inst_name 0 [expr {$mark - 1}]] $inst
}
puts "registers: [dict size $registers] by name"

proc register_iterm {register pin} {
    if {![dict exists $::registers $register]} { error "reset: no register $register" }
    set inst  [dict get $::registers $register]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "reset: $register has no pin $pin" }
    return $iterm
}

proc register_net {register pin} {
    set net [[register_iterm $register $pin] getNet]
    if {$net eq "NULL"} { error "reset: $register/$pin is not connected" }
    return $net
}

# ==============================================================================
# Acknowledge with the core reset
# ==============================================================================

global_route -start_incremental

# The acknowledge register's data gets an OR with the synchronized core
# reset, which is the synchronizer's QN.
set ack_d   [register_iterm u_reg_cdc.xfer_ack D]
set ack_old [$ack_d getNet]
if {$ack_old eq "NULL"} { error "reset: u_reg_cdc.xfer_ack/D is not connected" }
set ack_inst [$ack_d getInst]

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The reset is taken from the net of its buffer tree whose driver lies
# nearest the acknowledge register, so that the new load sits on a short
# leaf and not on the synchronizer's own output. Only buffers are followed,
# which keeps the polarity.
set reset_root [register_net u_core_reset.second QN]
set target     [inst_centre $ack_inst]
set pending    [list $reset_root]
set seen       {}
set reset_net  $reset_root
set best       [distance [inst_centre [dict get $registers u_core_reset.second]] $target]
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set here [distance [inst_centre $inst] $target]
        if {$here < $best} {
            set best $here
            set reset_net [$output getNet]
        }
        lappend pending [$output getNet]
    }
}
puts [format "reset: %d nets of the tree, %s taken, driver %.1f um from the register" \
    [dict size $seen] [$reset_net getName] [expr {$best / double($dbu)}]]

set gate [odb::dbInst_create $block [$db findMaster OR2x2_ASAP7_75t_R] eco_reset_ack_or]
set ack_new [odb::dbNet_create $block eco_reset_net_ack]
[$gate findITerm A] connect $ack_old
[$gate findITerm B] connect $reset_net
[$gate findITerm Y] connect $ack_new
$ack_d disconnect
$ack_d connect $ack_new
global_connect

# ==============================================================================
# Placement
# ==============================================================================

# The gate is placed on the register and legalized with every other cell
# LOCKED.
$gate setLocation {*}[$ack_inst getLocation]
$gate setPlacementStatus PLACED
set added [list $gate]

set locked {}
foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {$inst eq $gate || $status ne "PLACED"} continue
    dict set locked [$inst getName] $status
    $inst setPlacementStatus LOCKED
}
detailed_placement -max_displacement $::env(RESET_DISPLACEMENT)
check_placement
dict for {inst_name status} $locked {
    [$block findInst $inst_name] setPlacementStatus $status
}
puts [format "reset: gate at %.3f, %.3f um" {*}[lmap value [$gate getLocation] {expr {$value / double($dbu)}}]]

# Wires of the three nets whose pins changed are taken away, so that the
# router connects them again.
foreach net [list $ack_old $ack_new $reset_net] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt
global_connect

# ==============================================================================
# Detailed route
# ==============================================================================

detailed_route -output_drc $out_dir/drc.rpt -verbose 1
set violations 0
set channel [open $out_dir/drc.rpt]
while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} { incr violations }
}
close $channel
puts "router violations: $violations"

# ==============================================================================
# Changes
# ==============================================================================

set moved {}
set resized {}
foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {![dict exists $before $inst_name]} continue
    lassign [dict get $before $inst_name] master location
    if {[[$inst getMaster] getName] ne $master} { lappend resized $inst }
    if {[$inst getLocation] ne $location} { lappend moved $inst }
}
set removed 0
dict for {inst_name figures} $before {
    if {[$block findInst $inst_name] eq "NULL"} { incr removed }
}
if {$removed} { error "changes: $removed cells of the start were removed" }
dict for {inst_name figures} $clock_cells {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [list [[$inst getMaster] getName] [$inst getLocation]] ne $figures} {
        error "clock network: $inst_name was changed"
    }
}

# ==============================================================================
# Fill
# ==============================================================================

set taken {}
foreach inst [concat $added $moved] {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

set restored 0
foreach entry $fill {
    lassign $entry fill_name master_name x y orient
    set master [$db findMaster $master_name]
    set x_max [expr {$x + [$master getWidth]}]
    set clear 1
    if {[dict exists $taken $y]} {
        foreach span [dict get $taken $y] {
            lassign $span low high
            if {$low < $x_max && $high > $x} { set clear 0; break }
        }
    }
    if {!$clear} continue
    set inst [odb::dbInst_create $block $master $fill_name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
filler_placement -prefix RESET_FILLER_ $::env(FILL_CELLS)
check_placement
global_connect
set fill_now 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} { incr fill_now }
}
puts "fill: $restored cells put back, [expr {$fill_now - $restored}] new"

# ==============================================================================
# Database, DEF, netlist and GDS
# ==============================================================================

write_db  $out_dir/$name.odb
write_def $out_dir/$name.def

# The netlist leaves out the cells that have no timing view, for the proof.
set physical {}
foreach library [$db getLibs] {
    foreach master [$library getMasters] {
        if {![llength [get_lib_cells -quiet */[$master getName]]]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $out_dir/$name.v

set platform $::env(PLATFORM_DIR)
set command [list $::env(PYTHON_EXE) scripts/merge_gds.py --def $out_dir/$name.def \
    --tech $::env(GDS_TECH) --allow-empty $::env(GDS_ALLOW_EMPTY) --out $out_dir/$name.gds \
    --lef $platform/lef/asap7_tech_1x_201209.lef]
foreach vt $::env(LIB_VTS) {
    lappend command --lef $platform/lef/asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a.lef
}
lappend command --lef $platform/lef/$::env(MACRO_CELL).lef
foreach gds $::env(GDS_CELLS) {
    lappend command --gds $gds
}
exec {*}$command >@ stdout 2>@ stderr

# ==============================================================================
# Timing after the edit
# ==============================================================================

read_extracted $out_dir/$name.spef
report_slack "after, core_clk at $::env(CORE_CLK_PERIOD) ps"
set channel [open $out_dir/timing.rpt w]
close $channel
report_checks -path_delay max -scenes ss -group_path_count 10 -fields {slew cap fanout} >> $out_dir/timing.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 >> $out_dir/timing.rpt
report_checks -path_delay max -scenes ss -through [get_nets eco_reset_net*] -group_path_count 10 >> $out_dir/timing.rpt

set channel [open $out_dir/reset.rpt w]
foreach line [list \
    [format "instances: %d at the start, fill left out" [dict size $before]] \
    [format "added:      %6d" [llength $added]] \
    [format "resized:    %6d" [llength $resized]] \
    [format "moved:      %6d" [llength $moved]] \
    [format "setup:      %.2f ps at %s ps" [worst_slack -max] $::env(CORE_CLK_PERIOD)] \
    [format "hold:       %.2f ps" [worst_slack -min]] \
    "router violations: $violations" \
    [format "run time: %.1f min" [expr {([clock seconds] - $start) / 60.0}]]] {
    puts $line
    puts $channel $line
}
close $channel
