# ------------------------------------------------------------------------------
# route_gate.tcl
# Figures of the routed database for the landing gate
# ------------------------------------------------------------------------------

# Run by make gate in one session a mode, which GATE_MODE and GATE_SDC
# name, on the database of the stage GATE_STAGE. GATE_LAYOUT set to 1 adds the layout figures. Each figure is a line
# of GATE_REPORT with the item, the value and the evidence, separated by
# tabs, for scripts/route_gate.py.

set design_input $::env(FLOW_OUT)/$::env(GATE_STAGE)/$::env(DESIGN_NAME).odb
set spef         $::env(FLOW_OUT)/$::env(GATE_STAGE)/$::env(DESIGN_NAME).spef
set mode         $::env(GATE_MODE)
set ::env(SDC_FILES) $::env(GATE_SDC)
source [file dirname [info script]]/../flow/setup.tcl

set block [ord::get_db_block]

set report [open $::env(GATE_REPORT) w]
proc figure {item value {evidence ""}} {
    puts $::report "$item\t$value\t$evidence"
    puts "gate: $item $value $evidence"
}

# ==============================================================================
# Names that match nothing
# ==============================================================================

# Each object query of the SDC is repeated one pattern at a time, so that a
# pattern that finds nothing shows even where others in its list do.
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
foreach query $queries {
    rename $query gate_$query
    proc $query {args} [string map [list QUERY $query] {
        set options {}
        set patterns {}
        for {set index 0} {$index < [llength $args]} {incr index} {
            set word [lindex $args $index]
            if {$word in {-of_objects -filter -hsc}} {
                lappend options $word [lindex $args [incr index]]
            } elseif {[string match -* $word]} {
                lappend options $word
            } else {
                lappend patterns {*}$word
            }
        }
        if {"-quiet" ni $options} {
            foreach pattern $patterns {
                if {![llength [gate_QUERY {*}$options -quiet $pattern]]} {
                    lappend ::unmatched "QUERY $pattern"
                }
            }
        }
        gate_QUERY {*}$args
    }]
}

# ==============================================================================
# Constraints and parasitics
# ==============================================================================

# The SDC counts port budgets from the tree's mean arrival, so it is read
# after the parasitics, as the route stage does.
set corners [lmap scene [sta::scenes] { $scene name }]
figure corners [llength $corners] [join $corners " "]
foreach corner $corners {
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
foreach sdc $::env(GATE_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

foreach query $queries {
    rename $query ""
    rename gate_$query $query
}
figure sdc:read/$mode [llength $unmatched] [join [lrange $unmatched 0 9] "; "]

# ==============================================================================
# Unconstrained endpoints
# ==============================================================================

# check_setup also lists inputs that nothing reads, which the structure
# check judges, and endpoints that only a set_max_delay bounds, such as the
# first stage of a reset synchronizer. Both are kept out. The reader counts
# an endpoint only where no mode times it.
tee -quiet -variable text { check_setup -verbose -unconstrained_endpoints }
set listed 0
set stated 0
set unconstrained {}
foreach line [split $text "\n"] {
    if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?} $line -> count]} {
        set stated $count
        continue
    }
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    incr listed
    set port [get_ports -quiet $name]
    if {[llength $port] && [get_property $port direction] eq "input"} continue
    set pins [get_pins -quiet $name]
    if {![llength $pins]} { set pins $port }
    if {[llength $pins] && [llength [find_timing_paths -to $pins -path_delay min_max]]} continue
    lappend unconstrained $name
}
if {$listed != $stated} {
    error "route_gate: check_setup stated $stated unconstrained endpoints and listed $listed"
}
figure constrained:endpoints/$mode [llength $unconstrained] [join $unconstrained " "]

# ==============================================================================
# Slack
# ==============================================================================

foreach corner $corners {
    foreach {kind delay} {setup max hold min} {
        set item slack:$kind/$mode/[string toupper $corner]
        set worst [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack \
            -group_path_count 1]
        if {![llength $worst]} {
            figure $item none "no path is timed"
            continue
        }
        set worst [lindex [lsort -real -index 0 [lmap end $worst {
            list [get_property $end slack] $end
        }]] 0 1]
        set failing [find_timing_paths -path_delay $delay -scenes $corner -slack_max 0 \
            -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        set path "[get_full_name [get_property $worst startpoint]] to [get_full_name [get_property $worst endpoint]]"
        figure $item [format %.2f [get_property $worst slack]] \
            "[llength $failing] endpoints under 0, worst $path"
    }
}

if {$::env(GATE_LAYOUT) eq "1"} {

    # ==========================================================================
    # Macros
    # ==========================================================================

    # Every macro is placed and fixed, on the manufacturing grid, inside the
    # core and clear of the other macros and of the placement blockages.
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set core [$block getCoreArea]
    set macro_faults {}
    set macro_boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend macro_faults "$name is [$inst getPlacementStatus]"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} { lappend macro_faults "$name off the grid" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend macro_faults "$name outside the core"
        }
        lappend macro_boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend macro_boxes [list blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    for {set first 0} {$first < [llength $macro_boxes]} {incr first} {
        lassign [lindex $macro_boxes $first] name_a ax0 ay0 ax1 ay1
        for {set second [expr {$first + 1}]} {$second < [llength $macro_boxes]} {incr second} {
            lassign [lindex $macro_boxes $second] name_b bx0 by0 bx1 by1
            if {$name_a eq "blockage" && $name_b eq "blockage"} continue
            if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
                lappend macro_faults "$name_a overlaps $name_b"
            }
        }
    }
    figure macros:legal [llength $macro_faults] [join [lrange $macro_faults 0 9] "; "]

    set placement_report [file rootname $::env(GATE_REPORT)]_placement.rpt
    if {[catch {check_placement -verbose -report_file_name $placement_report} message]} {
        figure placement:legal 1 $message
    } else {
        figure placement:legal 0 "check_placement clean"
    }

    # ==========================================================================
    # Supply pins
    # ==========================================================================

    set open_supplies {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [$iterm getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    figure grid:pins [llength $open_supplies] [join [lrange $open_supplies 0 9] " "]

    # ==========================================================================
    # Routes
    # ==========================================================================

    # A signal net with a driver and a load must have wires. One whose wires
    # miss a pin shows as a driver with parasitics in part.
    set unrouted {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
    }
    figure routing:unrouted [llength $unrouted] [join [lrange $unrouted 0 9] " "]

    tee -quiet -variable text { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $text -> bare] ||
        ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        error "route_gate: no driver counts in report_parasitic_annotation:\n$text"
    }
    figure routing:partly_routed $partial \
        "$partial drivers with parasitics in part, $bare without (such as unread outputs)"

    # The router's checker runs afresh and leaves its violations as markers.
    set drc_report [file rootname $::env(GATE_REPORT)]_drc.rpt
    drt::check_drc -output_file $drc_report -marker_name gate
    set category [$block findMarkerCategory gate]
    if {$category eq "NULL"} { error "route_gate: the router's checker left no marker category" }
    figure routing:rules [$category getMarkerCount] $drc_report
}

close $report
