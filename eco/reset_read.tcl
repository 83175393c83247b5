# ------------------------------------------------------------------------------
# reset_read.tcl
# Functional ECO of the reset read data on a routed database
# ------------------------------------------------------------------------------

set design_input $::env(READ_INPUT)
source flow/setup.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

set out_dir $::env(READ_OUT)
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

global_route -start_incremental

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
    if {![dict exists $::registers $register]} { error "read: no register $register" }
    set inst  [dict get $::registers $register]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "read: $register has no pin $pin" }
    return $iterm
}

proc register_net {register pin} {
    set net [[register_iterm $register $pin] getNet]
    if {$net eq "NULL"} { error "read: $register/$pin is not connected" }
    return $net
}

# Ports of the reset read logic, each bit with the register pin that it
# reads (QN) or the register D pin whose data it replaces (D)
set inputs  {}
set outputs {}

proc bind_input {port register pin} {
    dict set ::inputs $port [register_net $register $pin]
}

proc bind_data {port port_new register} {
    dict set ::inputs  $port     [register_net $register D]
    dict set ::outputs $port_new [register_iterm $register D]
}

for {set bit 0} {$bit < 16} {incr bit} {
    bind_input "addr_n\[$bit\]" "u_regs.xfer_addr\[$bit\]" QN
}
bind_input write_n        u_regs.xfer_write QN
bind_input request_seen_n u_reg_cdc.u_sync_request.second QN
bind_input ack_n          u_reg_cdc.xfer_ack QN
bind_input reading_n      u_reg_cdc.reading QN
for {set bit 0} {$bit < 32} {incr bit} {
    bind_data "data\[$bit\]" "data_new\[$bit\]" "u_reg_cdc.xfer_rdata\[$bit\]"
}

# The reset is the leaf of the core reset's buffer tree that release 1.1.1's
# acknowledge gate already takes, beside the same registers.
set ack_gate [$block findInst eco_reset_ack_or]
if {$ack_gate eq "NULL"} { error "read: no acknowledge gate eco_reset_ack_or" }
dict set inputs reset [[$ack_gate findITerm B] getNet]
puts "ports bound: [dict size $inputs] inputs, [dict size $outputs] outputs"

# ==============================================================================
# Reset read logic
# ==============================================================================

# The synthesized netlist of the logic holds one cell a statement,
# every pin by name, and no assignment.
set channel [open $::env(READ_NETLIST)]
set text [read $channel]
close $channel
if {[regexp {\massign\M} $text]} { error "read: the netlist holds an assignment" }

set header_end [string first ");" $text [string first "module" $text]]
set body [string range $text [expr {$header_end + 2}] [expr {[string last "endmodule" $text] - 1}]]
set cells {}
set declared {input output wire}
foreach statement [split $body ";"] {
    set statement [string trim $statement]
    if {$statement eq ""} continue
    if {[lindex $statement 0] in $declared} continue
    if {![regexp {^(\S+)\s+(\S+)\s*\((.*)\)$} $statement -> master_name cell_name pins]} {
        error "read: statement not understood: $statement"
    }
    set connections {}
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*([^()\s]+)\s*\)} $pins] {
        lappend connections $pin $net
    }
    if {[llength $connections] != 2 * [llength [regexp -all -inline {\.\w+\(} $pins]]} {
        error "read: pins of $cell_name not understood"
    }
    lappend cells [list $master_name $cell_name $connections]
}
puts "reset read logic: [llength $cells] cells"

# Nets of the logic: the bound register nets, a new net for each output and
# each internal net, named after the logic's own names.
set nets {}
dict for {port net} $inputs { dict set nets $port $net }
proc logic_net {logic_name} {
    if {[dict exists $::nets $logic_name]} { return [dict get $::nets $logic_name] }
    if {[regexp {'} $logic_name]} { error "read: constant $logic_name in the netlist" }
    regsub -all {[^A-Za-z0-9_]} $logic_name _ clean
    set net [odb::dbNet_create $::block "eco_read_net$clean"]
    if {$net eq "NULL"} { error "read: net eco_read_net$clean exists" }
    dict set ::nets $logic_name $net
    return $net
}

set added {}
foreach cell $cells {
    lassign $cell master_name cell_name connections
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "read: no master $master_name" }
    regsub -all {[^A-Za-z0-9_]} $cell_name _ clean
    set inst [odb::dbInst_create $block $master "eco_read$clean"]
    if {$inst eq "NULL"} { error "read: instance eco_read$clean exists" }
    foreach {pin logic_name} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "read: $master_name has no pin $pin" }
        $iterm connect [logic_net $logic_name]
    }
    lappend added $inst
}

# Each register D pin moves from its old data net to the logic's output
dict for {port iterm} $outputs {
    if {![dict exists $nets $port]} { error "read: output $port is not driven" }
    $iterm disconnect
    $iterm connect [dict get $nets $port]
}
global_connect
puts "reset read logic: [llength $added] cells and [dict size $nets] nets connected"

# ==============================================================================
# Placement
# ==============================================================================

# A new cell is placed at the mean of the registers that it reads or feeds
# and of the new cells next to it, in a number of passes from the mean of
# all those registers. Loads of the registers are left out, because the
# address and reset nets reach across the die. The cells are then
# legalized with every frozen cell LOCKED.
proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set new_names {}
foreach inst $added { dict set new_names [$inst getName] 1 }

set anchor_of_net {}
dict for {port net} $inputs {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { dict set anchor_of_net [$net getName] [inst_centre [$iterm getInst]] }
    }
}
dict for {port iterm} $outputs {
    dict set anchor_of_net [[dict get $nets $port] getName] [inst_centre [$iterm getInst]]
}

set places {}
set x_sum 0.0
set y_sum 0.0
set count 0
foreach inst $added {
    set anchors {}
    set neighbours {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[dict exists $anchor_of_net [$net getName]]} {
            set anchor [dict get $anchor_of_net [$net getName]]
            lappend anchors $anchor
            set x_sum [expr {$x_sum + [lindex $anchor 0]}]
            set y_sum [expr {$y_sum + [lindex $anchor 1]}]
            incr count
        }
        foreach other [$net getITerms] {
            set other_name [[$other getInst] getName]
            if {$other_name ne [$inst getName] && [dict exists $new_names $other_name]} {
                lappend neighbours $other_name
            }
        }
    }
    dict set places [$inst getName] [list $anchors $neighbours]
}
set mean [list [expr {int($x_sum / $count)}] [expr {int($y_sum / $count)}]]
puts "reset read logic: mean of its registers at [expr {[lindex $mean 0] / double($dbu)}], [expr {[lindex $mean 1] / double($dbu)}] um"

set location {}
foreach inst $added { dict set location [$inst getName] $mean }
for {set pass 0} {$pass < 30} {incr pass} {
    foreach inst $added {
        lassign [dict get $places [$inst getName]] points neighbours
        foreach other_name $neighbours { lappend points [dict get $location $other_name] }
        if {![llength $points]} continue
        set x 0.0
        set y 0.0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        dict set location [$inst getName] [list [expr {int($x / [llength $points])}] [expr {int($y / [llength $points])}]]
    }
}

set core [$block getCoreArea]
foreach inst $added {
    lassign [dict get $location [$inst getName]] x y
    $inst setLocation [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}] \
        [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
    $inst setPlacementStatus PLACED
}

set locked {}
foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {[dict exists $new_names [$inst getName]] || $status ne "PLACED"} continue
    dict set locked [$inst getName] $status
    $inst setPlacementStatus LOCKED
}
detailed_placement -max_displacement $::env(READ_DISPLACEMENT)
check_placement
dict for {inst_name status} $locked {
    [$block findInst $inst_name] setPlacementStatus $status
}

# Wires of every net whose pins changed are taken away, so that the router
# connects them again.
set rerouted 0
dict for {logic_name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
dict for {port iterm} $outputs {
    set old [dict get $inputs [regsub {_new} $port {}]]
    if {[$old getWire] ne "NULL"} {
        odb::dbWire_destroy [$old getWire]
        incr rerouted
    }
}
puts "wires taken away: $rerouted nets"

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
filler_placement -prefix READ_FILLER_ $::env(FILL_CELLS)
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
report_checks -path_delay max -scenes ss -through [get_nets eco_read_net*] -group_path_count 10 >> $out_dir/timing.rpt
report_checks -path_delay max -scenes ss -from [get_cells {u_regs?xfer_write* u_regs?xfer_addr*}] \
    -to [get_cells {u_reg_cdc?xfer_rdata*}] -group_path_count 5 >> $out_dir/timing.rpt

set channel [open $out_dir/read.rpt w]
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
