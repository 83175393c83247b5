# ------------------------------------------------------------------------------
# round1.tcl
# Timing ECO round on the routed, filled database
# ------------------------------------------------------------------------------

set design_input $::env(ECO_INPUT)
source flow/setup.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

set out_dir $::env(ECO_OUT)
file mkdir $out_dir
set name  $::env(DESIGN_NAME)
set start [clock seconds]

set db    [ord::get_db]
set block [ord::get_db_block]

set ::env(CORE_CLK_PERIOD) $::env(ECO_PERIOD)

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

# Unit of a path's start or end: the instance name up to its last dot, with
# indices folded, or "ports".
proc unit_of {object} {
    if {[catch {get_cells -of_objects $object} cell] || $cell eq ""} { return ports }
    set full [get_full_name $cell]
    set dot  [string last . $full]
    if {$dot < 0} { return top }
    regsub -all {\[[0-9]+\]} [string range $full 0 [expr {$dot - 1}]] {[*]}
}

# Worst slack, total negative slack and failing endpoints by unit pair, at
# one corner, into the log and a report.
proc report_timing_state {title report} {
    set channel [open $report a]
    foreach {check scene} {max ss min ff} {
        set groups {}
        set worst 1e30
        set total 0.0
        set failing 0
        foreach path [find_timing_paths -path_delay $check -scenes $scene -group_path_count 1000000 \
                          -endpoint_path_count 1 -slack_max 0] {
            set slack [get_property $path slack]
            if {$slack >= 0} continue
            incr failing
            set total [expr {$total + $slack}]
            if {$slack < $worst} { set worst $slack }
            set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
            if {![dict exists $groups $key]} { dict set groups $key [list 0 0.0] }
            lassign [dict get $groups $key] count least
            dict set groups $key [list [incr count] [expr {min($least, $slack)}]]
        }
        set kind [dict get {max setup min hold} $check]
        set line [format "%s: %s at %s, worst %.2f ps, TNS %.2f ps, %d failing endpoints" \
            $title $kind $scene [expr {$failing ? $worst : [worst_slack -$check]}] $total $failing]
        puts $line
        puts $channel $line
        foreach {key figures} [lsort -stride 2 -real -index {1 1} $groups] {
            set line [format "    %-44s %6d  %8.2f ps" $key {*}$figures]
            puts $line
            puts $channel $line
        }
    }
    close $channel
}

# Logic cells and SLVT cells, as the SLVT share counts them
proc vt_counts {} {
    set logic 0
    set slvt 0
    foreach inst [$::block getInsts] {
        if {![regexp {^(\w+)_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> base flavour]} continue
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $base]} continue
        incr logic
        if {$flavour eq "SL"} { incr slvt }
    }
    list $logic $slvt
}

# ==============================================================================
# Fill
# ==============================================================================

# Fill is taken out for the edits and put back where it stood, under its
# own name, wherever no changed cell now lies, so that the rounds disturb
# only the fill beside their edits.
set fill {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} continue
    lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
remove_fillers
puts "fill: [llength $fill] cells taken out"

# ==============================================================================
# Timing before the round
# ==============================================================================

file delete -force $out_dir/timing.rpt
read_extracted $out_dir/${name}_start.spef
report_timing_state "before, core_clk at $::env(ECO_PERIOD) ps" $out_dir/timing.rpt

lassign [vt_counts] logic slvt_before
puts [format "SLVT before: %d of %d logic cells (%.2f%%)" $slvt_before $logic [expr {100.0 * $slvt_before / $logic}]]

# ==============================================================================
# Clock network
# ==============================================================================

# Every net and cell from the clock ports to the register and macro clock
# pins is found through the timer and kept as it is: no buffer goes on a
# clock net, and no clock buffer or clock gate is sized.
set clock_nets  {}
set clock_cells {}
set pending {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend pending [$bterm getNet] }
    }
}
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $clock_nets [$net getName]]} continue
    dict set clock_nets [$net getName] $net
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            set pin [sta::find_pin [$inst getName]/[[$output getMTerm] getName]]
            if {$pin ne "NULL" && [llength [get_property $pin clocks]]} {
                dict set clock_cells [$inst getName] $inst
                lappend pending [$output getNet]
            }
        }
    }
}
dict for {net_name net} $clock_nets { $net setDoNotTouch 1 }
dict for {inst_name inst} $clock_cells { $inst setDoNotTouch 1 }
puts "clock network: [dict size $clock_nets] nets and [dict size $clock_cells] cells kept"

set tree_before {}
dict for {inst_name inst} $clock_cells {
    dict set tree_before $inst_name [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ==============================================================================
# Instances before the round
# ==============================================================================

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# ==============================================================================
# Threshold voltage on the failing paths
# ==============================================================================

# A Vt twin has the outline and pins of its cell, so it needs no room,
# though the incremental router still rewires its nets. Each pass ranks the cells on the paths under the margin by their delay times
# the shortfall, summed over the paths, and takes RVT cells to LVT, which
# costs no SLVT, and LVT cells to SLVT while the share allows.
proc twin {cell flavour} {
    set master [get_property $cell ref_name]
    if {![regexp {^(\w+_ASAP7_75t)_(L|R)$} $master -> stem]} { return "" }
    set lib_cell [get_lib_cells -quiet */${stem}_$flavour]
    if {![llength $lib_cell]} { return "" }
    return $lib_cell
}

proc score_of {cell_name} {
    upvar score score
    if {[dict exists $score $cell_name]} { return [dict get $score $cell_name] }
    return 0.0
}

global_route -start_incremental

lassign [vt_counts] logic slvt
set allowed [expr {int(floor($::env(ECO_SLVT_SHARE) / 100.0 * $logic))}]
set vt_to_lvt  0
set vt_to_slvt 0
for {set pass 1} {$pass <= $::env(ECO_VT_PASSES)} {incr pass} {
    set score {}
    set paths 0
    foreach path [find_timing_paths -path_delay max -scenes ss -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max $::env(ECO_SETUP_MARGIN)] {
        incr paths
        set shortfall [expr {$::env(ECO_SETUP_MARGIN) - [get_property $path slack]}]
        set last 0.0
        set longest 0.0
        foreach point [get_property $path points] {
            set arrival [get_property $point arrival]
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output"} {
                set cell_name [get_full_name [get_cells -of_objects $pin]]
                if {![dict exists $clock_cells $cell_name]} {
                    set delay [expr {$arrival - $last}]
                    set longest [expr {max($longest, $delay)}]
                    dict set score $cell_name [expr {[score_of $cell_name] + $delay * $shortfall}]
                }
            }
            set last $arrival
        }

        # The capturing register's setup time shrinks with its Vt too, and
        # ranks with the slowest cell of its path. A clock gate that ends a
        # gating check belongs to the clock network and is left out.
        if {![catch {get_cells -of_objects [get_property $path endpoint]} cell] && $cell ne ""} {
            set cell_name [get_full_name $cell]
            if {![dict exists $clock_cells $cell_name]} {
                dict set score $cell_name [expr {[score_of $cell_name] + $longest * $shortfall}]
            }
        }
    }
    if {$paths == 0} break

    set taken 0
    foreach {cell_name weight} [lsort -stride 2 -real -decreasing -index 1 $score] {
        if {$taken >= $::env(ECO_VT_BATCH)} break
        set cell [get_cells $cell_name]
        set master [get_property $cell ref_name]
        if {[string match *_R $master]} {
            set target [twin $cell L]
            if {$target eq ""} continue
            incr vt_to_lvt
        } elseif {[string match *_L $master] && $slvt < $allowed} {
            set target [twin $cell SL]
            if {$target eq ""} continue
            incr slvt
            incr vt_to_slvt
        } else {
            continue
        }
        replace_cell $cell_name $target
        incr taken
    }
    puts [format "threshold voltage pass %d: %d paths under the margin, %d cells swapped, worst slack %.2f ps, SLVT %d of %d allowed" \
        $pass $paths $taken [worst_slack -max] $slvt $allowed]
    if {$taken == 0} break
}
puts "threshold voltage: $vt_to_lvt cells RVT to LVT, $vt_to_slvt LVT to SLVT"

# ==============================================================================
# Repair
# ==============================================================================

# Repair may size, buffer, split fanout, clone gates and swap like pins. It
# rebuilds no logic, takes out no buffer, copies no register and moves no
# cell, so that the netlist keeps its function and every cell that is not
# edited keeps its place. Vt is left to the passes above, which hold the
# SLVT share.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_passes $::env(ECO_PASSES) \
    -skip_remap -skip_buffer_removal -skip_cell_moves -skip_vt_swap -copy_registers off

# ==============================================================================
# Sizing on the failing paths
# ==============================================================================

# On the routed database the repair takes back most of its steps, so the
# cells on the paths that still fail are tried at every drive of their own
# function and Vt, one at a time, and a size is kept only if it lowers the
# total negative slack without a worse worst slack or hold under its margin.
proc sizes {cell} {
    set master [get_property $cell ref_name]
    if {![regexp {^([A-Z0-9]+)x[0-9p]+f?(_ASAP7_75t_(SL|L|R))$} $master -> function suffix]} { return {} }
    set found {}
    foreach lib_cell [get_lib_cells -quiet */${function}x*$suffix] {
        set other [get_name $lib_cell]
        if {$other eq $master || ![regexp "^${function}x\[0-9p\]+f?$suffix\$" $other]} continue
        # A family that dont_use bars as a whole (the scan flip-flops) may
        # still change drive, since the cell is one of it already.
        set barred 0
        foreach pattern $::env(DONT_USE_CELLS) {
            if {[string match $pattern $other] && ![string match $pattern $master]} { set barred 1 }
        }
        if {!$barred} { lappend found $other }
    }
    lsort -unique $found
}

proc timing_cost {} {
    list [worst_slack -max] [total_negative_slack -max] [worst_slack -min]
}

# Sizing and the exchanges below time the core clock ECO_SETUP_MARGIN short
# of the period, so that the slack they count is the slack they leave for
# the router.
set ::env(CORE_CLK_PERIOD) [expr {$::env(ECO_PERIOD) - $::env(ECO_SETUP_MARGIN)}]
read_constraints

set sized 0
for {set pass 1} {$pass <= $::env(ECO_SIZE_PASSES)} {incr pass} {
    set score {}
    foreach path [find_timing_paths -path_delay max -scenes ss -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max 0] {
        set shortfall [expr {-[get_property $path slack]}]
        set last 0.0
        foreach point [get_property $path points] {
            set arrival [get_property $point arrival]
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output"} {
                set cell_name [get_full_name [get_cells -of_objects $pin]]
                if {![dict exists $clock_cells $cell_name]} {
                    dict set score $cell_name [expr {[score_of $cell_name] + ($arrival - $last) * $shortfall}]
                }
            }
            set last $arrival
        }
    }
    if {![dict size $score]} break

    set kept 0
    set tried 0
    foreach {cell_name weight} [lsort -stride 2 -real -decreasing -index 1 $score] {
        if {$tried >= $::env(ECO_SIZE_BATCH)} break
        incr tried
        set cell [get_cells $cell_name]
        set master [get_property $cell ref_name]
        lassign [timing_cost] wns tns hold
        set best $master
        foreach other [sizes $cell] {
            replace_cell $cell_name [get_lib_cells */$other]
            lassign [timing_cost] new_wns new_tns new_hold
            if {$new_tns > $tns + 0.01 && $new_wns >= $wns - 0.001 \
                    && $new_hold >= min($hold, $::env(ECO_HOLD_MARGIN))} {
                set best $other
                lassign [list $new_wns $new_tns $new_hold] wns tns hold
            }
        }
        replace_cell $cell_name [get_lib_cells */$best]
        if {$best ne $master} { incr kept }
    }
    incr sized $kept
    puts [format "sizing pass %d: %d cells tried, %d sized, worst slack %.2f ps, TNS %.2f ps" \
        $pass $tried $kept [worst_slack -max] [total_negative_slack -max]]
    if {$kept == 0} break
}
puts "sizing: $sized cells"

# ==============================================================================
# Like pins on the failing paths
# ==============================================================================

# Two inputs are alike when every output's Liberty function is unchanged by
# exchanging them (a full adder's three inputs, say). The late input of a
# cell on a failing path is tried on each input like it, and the exchange
# of the two nets is kept on the same terms as a size.
proc like_pins {master} {
    global like_cache
    if {[info exists like_cache($master)]} { return $like_cache($master) }
    set like_cache($master) {}
    set inputs {}
    set functions {}
    foreach lib_pin [get_lib_pins -of_objects [lindex [get_lib_cells */$master] 0]] {
        set direction [get_property $lib_pin direction]
        if {$direction eq "input"} {
            lappend inputs [get_name $lib_pin]
        } elseif {$direction eq "output"} {
            lappend functions [get_property $lib_pin function]
        }
    }
    if {![llength $functions] || [llength $inputs] > 8} { return {} }

    # A function of a register's state, or none, has no like pins.
    foreach function $functions {
        if {$function eq ""} { return {} }
        foreach name [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function] {
            if {$name ni $inputs} { return {} }
        }
    }
    set functions [lmap function $functions {
        string map {* && + ||} [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$v(&)}]
    }]

    set like {}
    foreach first $inputs {
        foreach second $inputs {
            if {[string compare $first $second] >= 0} continue
            set same 1
            for {set word 0} {$word < (1 << [llength $inputs]) && $same} {incr word} {
                foreach pin $inputs bit [split [format %0*b [llength $inputs] $word] {}] {
                    set v($pin) $bit
                }
                foreach function $functions {
                    set straight [expr $function]
                    lassign [list $v($first) $v($second)] v($second) v($first)
                    set crossed [expr $function]
                    lassign [list $v($first) $v($second)] v($second) v($first)
                    if {$straight != $crossed} { set same 0 }
                }
            }
            if {$same} {
                dict lappend like $first $second
                dict lappend like $second $first
            }
        }
    }
    set like_cache($master) $like
}

proc exchange {inst first second} {
    set one [$inst findITerm $first]
    set two [$inst findITerm $second]
    set net_one [$one getNet]
    set net_two [$two getNet]
    $one disconnect
    $two disconnect
    $one connect $net_two
    $two connect $net_one
}

set exchanged 0
for {set pass 1} {$pass <= $::env(ECO_SIZE_PASSES)} {incr pass} {
    set kept 0
    set seen {}
    foreach path [find_timing_paths -path_delay max -scenes ss -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max 0] {
        set previous ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output" || $previous eq ""} {
                set previous $pin
                continue
            }
            set cell [get_cells -of_objects $pin]
            set cell_name [get_full_name $cell]
            set late [get_property $previous lib_pin_name]
            set previous $pin
            if {[dict exists $seen $cell_name] || [dict exists $clock_cells $cell_name]} continue
            dict set seen $cell_name 1
            set like [like_pins [get_property $cell ref_name]]
            if {![dict exists $like $late]} continue
            set inst [$block findInst $cell_name]
            lassign [timing_cost] wns tns hold
            set best ""
            foreach other [dict get $like $late] {
                exchange $inst $late $other
                lassign [timing_cost] new_wns new_tns new_hold
                exchange $inst $late $other
                if {$new_tns > $tns + 0.01 && $new_wns >= $wns - 0.001 \
                        && $new_hold >= min($hold, $::env(ECO_HOLD_MARGIN))} {
                    set best $other
                    lassign [list $new_wns $new_tns $new_hold] wns tns hold
                }
            }
            if {$best ne ""} {
                exchange $inst $late $best
                incr kept
            }
        }
    }
    incr exchanged $kept
    puts [format "like pins pass %d: %d exchanged, worst slack %.2f ps, TNS %.2f ps" \
        $pass $kept [worst_slack -max] [total_negative_slack -max]]
    if {$kept == 0} break
}
puts "like pins: $exchanged exchanges"

set ::env(CORE_CLK_PERIOD) $::env(ECO_PERIOD)
read_constraints

# Hold is repaired only where it fails, since the repair otherwise pads
# endpoints that meet it.
if {[worst_slack -min] < $::env(ECO_HOLD_MARGIN)} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
}

dict for {inst_name figures} $tree_before {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [list [[$inst getMaster] getName] [$inst getLocation]] ne $figures} {
        error "clock network: $inst_name was changed by the repair"
    }
}

# ==============================================================================
# Legalize
# ==============================================================================

# Cells that the repair left as they were are LOCKED, so that only new and
# resized cells move, and get their own status back afterwards.
set locked {}
foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {![dict exists $before $inst_name]} continue
    lassign [dict get $before $inst_name] master location status
    if {[[$inst getMaster] getName] ne $master || $status ni {PLACED LOCKED}} continue
    dict set locked $inst_name $status
    $inst setPlacementStatus LOCKED
}
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)
check_placement
dict for {inst_name status} $locked {
    [$block findInst $inst_name] setPlacementStatus $status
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

set added   {}
set resized {}
set swapped {}
set moved   {}
foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {![dict exists $before $inst_name]} {
        lappend added $inst
        continue
    }
    lassign [dict get $before $inst_name] master location
    set now [[$inst getMaster] getName]
    if {$now ne $master} {
        if {[regsub {_(SL|L|R)$} $now {} ] eq [regsub {_(SL|L|R)$} $master {}]} {
            lappend swapped $inst
        } else {
            lappend resized $inst
        }
    }
    if {[$inst getLocation] ne $location} { lappend moved $inst }
}
set removed 0
dict for {inst_name figures} $before {
    if {[$block findInst $inst_name] eq "NULL"} { incr removed }
}
if {$removed} { error "changes: $removed cells of the start were removed" }

# ==============================================================================
# Fill
# ==============================================================================

# Sites that new, resized and moved cells now take, by row
set taken {}
foreach inst [concat $added $resized $swapped $moved] {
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
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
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
# Timing after the round
# ==============================================================================

read_extracted $out_dir/$name.spef
report_timing_state "after, core_clk at $::env(ECO_PERIOD) ps" $out_dir/timing.rpt
report_checks -path_delay max -scenes ss -group_path_count 10 -fields {slew cap fanout} >> $out_dir/timing.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 >> $out_dir/timing.rpt

lassign [vt_counts] logic slvt_after
set base_count [dict size $before]
set changed [dict create]
foreach inst [concat $added $resized $swapped $moved] { dict set changed [$inst getName] 1 }
set channel [open $out_dir/round.rpt w]
foreach line [list \
    [format "instances: %d at the start, fill left out" $base_count] \
    [format "added:      %6d" [llength $added]] \
    [format "resized:    %6d" [llength $resized]] \
    [format "vt swapped: %6d" [llength $swapped]] \
    [format "moved:      %6d" [llength $moved]] \
    [format "pins exchanged: %d" $exchanged] \
    [format "changed:    %6d (%.2f%%)" [dict size $changed] \
         [expr {100.0 * [dict size $changed] / $base_count}]] \
    [format "SLVT:       %d of %d logic cells (%.2f%%), %d at the start" $slvt_after $logic \
         [expr {100.0 * $slvt_after / $logic}] $slvt_before] \
    "router violations: $violations" \
    [format "run time: %.1f min" [expr {([clock seconds] - $start) / 60.0}]]] {
    puts $line
    puts $channel $line
}
close $channel
