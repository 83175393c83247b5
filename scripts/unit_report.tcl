# ------------------------------------------------------------------------------
# unit_report.tcl
# Placement of each unit and port-to-register distances
# ------------------------------------------------------------------------------

# Runs in OpenROAD. UNITS_DEF names the layout, UNITS_LIST the unit list
# and UNITS_REPORT the report, which is also printed.

set report_file $::env(UNITS_REPORT)
file delete -force $report_file

set platform $::env(PLATFORM_DIR)
set vt_suffix {LVT L RVT R SLVT SL}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(LIB_VTS) {
    read_lef $platform/lef/asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a.lef
}
read_lef $platform/lef/$::env(MACRO_CELL).lef

# The DEF reader answers a DEF without components with a warning for each
# net's pins and a bare parser error, so the section is looked for first.
set def_file $::env(UNITS_DEF)
set file [open $def_file]
set components 0
while {[gets $file line] >= 0} {
    if {[regexp {^\s*COMPONENTS\s+(\d+)} $line -> components]
            || [regexp {^\s*(NETS|END DESIGN)\M} $line]} {
        break
    }
}
close $file
if {$components == 0} {
    error "units: no components in $def_file"
}
if {[catch {read_def $def_file} message]} {
    error "units: $def_file not read: $message"
}
set block [ord::get_db_block]
source $::env(UNITS_LIST)

set dbu [expr {double([$block getDbUnitsPerMicron])}]
set report {}

# ==============================================================================
# Helpers
# ==============================================================================

proc say {line} {
    global report
    lappend report $line
}

proc um {value} {
    format %.2f [expr {$value / $::dbu}]
}

# A simple reStructuredText table. A column whose heading ends in ">" is
# aligned right.
proc table {headings rows} {
    set widths {}
    foreach heading $headings {
        lappend widths [string length [string trimright $heading >]]
    }
    foreach row $rows {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set lines [list $rule]
    foreach row [concat [list $headings] $rows] line_kind [concat heading [lrepeat [llength $rows] body]] {
        set cells {}
        foreach cell $row heading $headings width $widths {
            if {$line_kind eq "heading"} {
                lappend cells [format "%-*s" $width [string trimright $cell >]]
            } elseif {[string index $heading end] eq ">"} {
                lappend cells [format "%*s" $width $cell]
            } else {
                lappend cells [format "%-*s" $width $cell]
            }
        }
        lappend lines [string trimright [join $cells "  "]]
        if {$line_kind eq "heading"} {
            lappend lines $rule
        }
    }
    lappend lines $rule
    foreach line $lines {
        say $line
    }
    say ""
}

# Registers are the cells with a clock pin, and the register files.
set sequential_masters [dict create]
proc is_sequential {inst} {
    global sequential_masters
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $sequential_masters $name]} {
        set clocked [$master isBlock]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "CLOCK"} {
                set clocked 1
            }
        }
        dict set sequential_masters $name $clocked
    }
    dict get $sequential_masters $name
}

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list $x $y
}

# ==============================================================================
# Die, keep-out and macros
# ==============================================================================

set die [$block getDieArea]
set core [$block getCoreArea]
set mid_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set mid_y [expr {([$die yMin] + [$die yMax]) / 2.0}]

set outline_rows [list \
    [list die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] \
    [list core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]]

foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend outline_rows [list "placement blockage" \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set macro_count 0
set macro_columns {}
set macro_rows {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {$macro_count == 0} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] macro_x0 macro_y0 macro_x1 macro_y1
    }
    set macro_x0 [expr {min($macro_x0, [$box xMin])}]
    set macro_y0 [expr {min($macro_y0, [$box yMin])}]
    set macro_x1 [expr {max($macro_x1, [$box xMax])}]
    set macro_y1 [expr {max($macro_y1, [$box yMax])}]
    lappend macro_columns [$box xMin]
    lappend macro_rows [$box yMin]
    incr macro_count
}
if {$macro_count > 0} {
    lappend outline_rows [list "macro grid" [um $macro_x0] [um $macro_y0] [um $macro_x1] [um $macro_y1]]
}

say "Layout: $def_file"
say ""
say [format "Die %s by %s um, %d register files in %d columns and %d rows." \
    [um [expr {[$die xMax] - [$die xMin]}]] [um [expr {[$die yMax] - [$die yMin]}]] \
    $macro_count [llength [lsort -unique $macro_columns]] [llength [lsort -unique $macro_rows]]]
say ""
table {Outline x0> y0> x1> y1>} $outline_rows

# ==============================================================================
# Units
# ==============================================================================

# Per unit: cells, area, box, area-weighted sums for the centroid, area per
# quarter of the die, and each cell's centre and area for the spread.
set unit_names {}
foreach {unit patterns color} $units {
    lappend unit_names $unit
}
lappend unit_names "no unit"
foreach unit $unit_names {
    set cells($unit) 0
    set area($unit) 0.0
    set sum_x($unit) 0.0
    set sum_y($unit) 0.0
    set unit_box($unit) {}
    set samples($unit) {}
    foreach quarter {SW SE NW NE} {
        set quarter_area($unit,$quarter) 0.0
    }
}
set pattern_hits [dict create]

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set owner "no unit"
    foreach {unit patterns color} $units {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set owner $unit
                dict incr pattern_hits $pattern
                break
            }
        }
        if {$owner ne "no unit"} {
            break
        }
    }

    set cell_box [$inst getBBox]
    lassign [list [$cell_box xMin] [$cell_box yMin] [$cell_box xMax] [$cell_box yMax]] x0 y0 x1 y1
    set cell_area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    set quarter [expr {$y < $mid_y ? "S" : "N"}][expr {$x < $mid_x ? "W" : "E"}]

    incr cells($owner)
    set area($owner) [expr {$area($owner) + $cell_area}]
    set sum_x($owner) [expr {$sum_x($owner) + $cell_area * $x}]
    set sum_y($owner) [expr {$sum_y($owner) + $cell_area * $y}]
    set quarter_area($owner,$quarter) [expr {$quarter_area($owner,$quarter) + $cell_area}]
    if {$unit_box($owner) eq {}} {
        set unit_box($owner) [list $x0 $y0 $x1 $y1]
    } else {
        lassign $unit_box($owner) box_x0 box_y0 box_x1 box_y1
        set unit_box($owner) [list [expr {min($box_x0, $x0)}] [expr {min($box_y0, $y0)}] \
            [expr {max($box_x1, $x1)}] [expr {max($box_y1, $y1)}]]
    }
    lappend samples($owner) [list $x $y $cell_area]
}

foreach {unit patterns color} $units {
    foreach pattern $patterns {
        if {![dict exists $pattern_hits $pattern]} {
            error "units: pattern $pattern of unit $unit matches no cell"
        }
    }
}

# Position below which the given share of a unit's area lies, along the
# axis of the given index in the samples.
proc area_quantile {samples axis total share} {
    set limit [expr {$share * $total}]
    set sum 0.0
    foreach sample [lsort -real -index $axis $samples] {
        set sum [expr {$sum + [lindex $sample 2]}]
        if {$sum >= $limit} {
            break
        }
    }
    lindex $sample $axis
}

set place_rows {}
set spread_rows {}
set total_cells 0
set total_area 0.0
foreach unit $unit_names {
    if {$cells($unit) == 0} {
        continue
    }
    incr total_cells $cells($unit)
    set total_area [expr {$total_area + $area($unit)}]
    lappend place_rows [list $unit $cells($unit) [format %.1f $area($unit)] \
        {*}[lmap corner $unit_box($unit) {um $corner}] \
        [um [expr {$sum_x($unit) / $area($unit)}]] [um [expr {$sum_y($unit) / $area($unit)}]]]

    set row [list $unit]
    foreach quarter {SW SE NW NE} {
        lappend row [format %.1f [expr {100.0 * $quarter_area($unit,$quarter) / $area($unit)}]]
    }
    foreach axis {0 1} {
        set low [area_quantile $samples($unit) $axis $area($unit) 0.1]
        set high [area_quantile $samples($unit) $axis $area($unit) 0.9]
        lappend row "[um $low] to [um $high]"
    }
    lappend spread_rows $row
}
lappend place_rows [list total $total_cells [format %.1f $total_area] {} {} {} {} {} {}]

say "Standard cells by unit, without fill, taps, end caps and the register files."
say ""
table {Unit Cells> "Area um2>" x0> y0> x1> y1> "Centroid x>" "Centroid y>"} $place_rows

say [format "Share of each unit's area per quarter of the die (split at x %s, y %s um), and the\nspan that holds the middle 80%% of its area along each axis." [um $mid_x] [um $mid_y]]
say ""
table {Unit "SW %>" "SE %>" "NW %>" "NE %>" "x span um>" "y span um>"} $spread_rows

# ==============================================================================
# Ports to registers
# ==============================================================================

# Inputs are traced forward through logic to the first registers, outputs
# back to the registers that drive them. The result maps each register
# reached to its pin there and the logic cells on the shortest way to it.
proc first_registers {bterm} {
    if {[$bterm getIoType] eq "INPUT"} {
        lassign {isInputSignal isOutputSignal} toward onward
    } else {
        lassign {isOutputSignal isInputSignal} toward onward
    }
    set found {}
    set seen [dict create]
    set level_nets [list [$bterm getNet]]
    set levels 0
    while {$level_nets ne {}} {
        set next {}
        foreach net $level_nets {
            if {$net eq "NULL" || [dict exists $seen $net]} {
                continue
            }
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                if {![$iterm $toward]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[is_sequential $inst]} {
                    if {![dict exists $found $inst]} {
                        dict set found $inst [list $iterm $levels]
                    }
                    continue
                }
                foreach other [$inst getITerms] {
                    if {[$other $onward]} {
                        lappend next [$other getNet]
                    }
                }
            }
        }
        set level_nets $next
        incr levels
    }
    return $found
}

# A port's distance is to the farthest register of its first stage, from
# the centre of the pin to the register's pin.
# Bus bits as ranges: err_sign[0:3], err_sign[5:11].
proc bus_ranges {names} {
    set buses [dict create]
    foreach name $names {
        if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
            dict lappend buses $bus $bit
        } else {
            dict set buses $name {}
        }
    }
    set ranges {}
    dict for {bus bits} $buses {
        if {$bits eq {}} {
            lappend ranges $bus
            continue
        }
        set bits [lsort -integer $bits]
        set first [lindex $bits 0]
        set last $first
        foreach bit [concat [lrange $bits 1 end] end] {
            if {$bit ne "end" && $bit == $last + 1} {
                set last $bit
                continue
            }
            lappend ranges [expr {$first == $last ? "$bus\[$first\]" : "$bus\[$first:$last\]"}]
            set first $bit
            set last $bit
        }
    }
    join $ranges ", "
}

set prefixes {sym_ dac_ err_ reg_}
set distance_rows {}
set worst_rows {}
set open_rows {}
foreach prefix $prefixes {
    set ports {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[string match $prefix* $name] && ![regexp {clk|rst} $name]
                && [$bterm getSigType] ni {CLOCK RESET POWER GROUND}} {
            lappend ports $bterm
        }
    }
    if {$ports eq {}} {
        error "units: no signal pins named $prefix*"
    }

    foreach direction {INPUT OUTPUT} {
        set distances {}
        set registers [dict create]
        set worst {}
        set open {}
        foreach bterm $ports {
            if {[$bterm getIoType] ne $direction} {
                continue
            }

            # Synthesis leaves a port without use unconnected (unused bits of
            # a bus). It is listed and left out of the distances.
            set net [$bterm getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
                lappend open [$bterm getName]
                continue
            }

            set box [$bterm getBBox]
            set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
            set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
            set reached [first_registers $bterm]
            if {$reached eq {}} {
                error "units: no register found from pin [$bterm getName]"
            }
            set farthest -1
            dict for {inst hit} $reached {
                dict set registers $inst 1
                lassign $hit iterm levels
                lassign [pin_xy $iterm] x y
                set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
                if {$distance > $farthest} {
                    set farthest $distance
                    set farthest_hit [list $iterm $levels $x $y]
                }
            }
            lappend distances $farthest
            if {$worst eq {} || $farthest > [lindex $worst 0]} {
                set worst [list $farthest [$bterm getName] $pin_x $pin_y {*}$farthest_hit]
            }
        }
        if {$distances eq {} && $open eq {}} {
            continue
        }

        set label "$prefix* [dict get {INPUT in OUTPUT out} $direction]"
        if {$open ne {}} {
            lappend open_rows [list $label [llength $open] [bus_ranges $open]]
        }
        if {$distances eq {}} {
            lappend distance_rows [list $label 0 [llength $open] 0 n/a n/a n/a]
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}$distances] / double([llength $distances])}]
        lappend distance_rows [list $label [llength $distances] [llength $open] [dict size $registers] \
            [um [tcl::mathfunc::min {*}$distances]] [um $mean] [um [tcl::mathfunc::max {*}$distances]]]
        lassign $worst distance pin pin_x pin_y iterm levels x y
        set register [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
        lappend worst_rows [list $label $pin "[um $pin_x], [um $pin_y]" $register "[um $x], [um $y]" \
            [um $distance] $levels]
    }
}

say "Manhattan distance from each connected port pin to the farthest register of its first stage,\nin um, with the count of unconnected pins."
say ""
table {Interface Pins> Open> Registers> Min> Mean> Max>} $distance_rows

say "Worst pin of each interface and the register pin that it reaches (locations and distance in um,\nlevels in logic cells between them)."
say ""
table {Interface Pin "Pin at" Register "Register at" Distance> Levels>} $worst_rows

if {$open_rows ne {}} {
    say "Unconnected port pins."
    say ""
    table {Interface Pins> Names} $open_rows
}

# ==============================================================================
# Report
# ==============================================================================

set file [open $report_file w]
puts $file [join $report \n]
close $file

# OpenROAD's console garbles one very long write, so the lines go one by
# one.
foreach line $report {
    puts $line
}
