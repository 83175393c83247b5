# ------------------------------------------------------------------------------
# tree_cost.tcl
# Clock tree cost on the worst setup paths
# ------------------------------------------------------------------------------

# Sourced into a stage session with the clocks propagated, the SDC read at
# the period to report and out_dir set. Writes tree_cost_PERIOD.rpt there.
#
# A path's tree cost is its launch latency less its capture latency less
# the clock reconvergence pessimism removed, which is what the tree takes
# from the period beyond the uncertainty. The latencies are derated, late at
# launch and early at capture, so the cost holds both skew and the OCV of
# the branches that launch and capture do not share. Paths from or to a
# port have no tree on one side and are left out.

set tree_cost_paths 100
set tree_cost_clock core_clk

proc unit_of {pin_name} {
    if {[regexp {^(taps\\?\[[0-9]+\\?\])} $pin_name -> tap]} { return [string map {\\ {}} $tap] }
    if {[regexp {^(u_[a-z_]+)} $pin_name -> unit]} { return $unit }
    return other
}

# Late arrival of the clock at a register's clock pin, in ps.
proc late_clock_arrival {pin} {
    tee -quiet -variable text [list report_arrival -scene ss -digits 3 $pin]
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "tree cost: no clock arrival at [get_full_name $pin]"
    }
    return $late
}

# Drivers of the clock from a register's clock pin up to the port, leaf
# first.
proc clock_drivers {pin} {
    set drivers {}
    set iterm [sta::sta_to_db_pin $pin]
    while {1} {
        set net [$iterm getNet]
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        lappend drivers [$inst getName]
        set iterm ""
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getSigType] eq "CLOCK"} { set iterm $input }
        }
        if {$iterm eq ""} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set iterm $input }
            }
        }
        if {$iterm eq ""} break
    }
    return $drivers
}

# Clock drivers that launch and capture share, counted from the port.
proc shared_drivers {start_pin end_pin} {
    set launch [lreverse [clock_drivers $start_pin]]
    set capture [lreverse [clock_drivers $end_pin]]
    set shared 0
    foreach one $launch other $capture {
        if {$one ne $other} break
        incr shared
    }
    return [list $shared [llength $launch] [llength $capture]]
}

set candidates [find_timing_paths -path_delay max -scenes ss -sort_by_slack \
    -group_path_count [expr {$tree_cost_paths * 4}] -endpoint_path_count 1]
set rows {}
foreach path_end $candidates {
    if {[$path_end path_group_name] ne $tree_cost_clock} continue
    set start_pin [[$path_end startpoint] pin]
    set start [get_full_name $start_pin]
    set end   [get_full_name [$path_end pin]]
    if {[string first / $start] < 0 || [string first / $end] < 0} continue
    set start_clock [get_pins -of_objects [get_cells -of_objects $start_pin] -filter "direction == input && is_clock == 1"]
    set end_clock [get_pins -of_objects [get_cells -of_objects [$path_end pin]] -filter "direction == input && is_clock == 1"]
    set launch  [late_clock_arrival $start_clock]
    set capture [expr {[$path_end target_clk_delay] * 1e12}]
    set crpr    [expr {[$path_end check_crpr] * 1e12}]
    set depth   [shared_drivers $start_clock $end_clock]
    lappend rows [list [expr {[$path_end slack] * 1e12}] $launch $capture $crpr \
        [expr {$launch - $capture - $crpr}] $depth "[unit_of $start] -> [unit_of $end]" $end]
}
set rows [lrange [lsort -real -index 0 $rows] 0 [expr {$tree_cost_paths - 1}]]

set report [open $out_dir/tree_cost_$::env(CORE_CLK_PERIOD).rpt w]
puts $report "worst [llength $rows] $tree_cost_clock setup paths at $::env(CORE_CLK_PERIOD) ps, SS, ps"
puts $report [format "%8s %8s %8s %8s %8s %8s  %-28s %s" slack launch capture crpr cost shared group endpoint]
set sums {0 0 0 0 0}
set groups [dict create]
foreach row $rows {
    lassign $row slack launch capture crpr cost depth group end
    lassign $depth shared launch_levels capture_levels
    puts $report [format "%8.1f %8.1f %8.1f %8.1f %8.1f %8s  %-28s %s" $slack $launch $capture $crpr $cost \
        "$shared/$launch_levels/$capture_levels" $group $end]
    set sums [lmap sum $sums value [list $slack $launch $capture $crpr $cost] {expr {$sum + $value}}]
    dict incr groups $group
}
set count [expr {max(1, [llength $rows])}]
lassign [lmap sum $sums {expr {$sum / $count}}] slack launch capture crpr cost
puts $report [format "\nmean     %8.1f %8.1f %8.1f %8.1f %8.1f" $slack $launch $capture $crpr $cost]
puts $report "\npaths by group"
foreach {group paths} [lsort -stride 2 -index 1 -integer -decreasing [dict get $groups]] {
    puts $report [format "%5d  %s" $paths $group]
}
close $report
puts [format "tree cost at %s ps: mean launch %.1f, capture %.1f, pessimism removed %.1f, cost %.1f ps over %d paths" \
    $::env(CORE_CLK_PERIOD) $launch $capture $crpr $cost [llength $rows]]
