# ------------------------------------------------------------------------------
# floorplan.tcl
# Outline, keep-out, reflection bank, pins, taps and grid
# ------------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

set out_dir $::env(FLOW_OUT)/floorplan
file mkdir $out_dir

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc master_area {master} {
    global dbu
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# ==============================================================================
# Outline
# ==============================================================================

set margin   $::env(CORE_MARGIN)
set aspect   $::env(ASPECT_RATIO)
set fraction $::env(KEEPOUT_FRACTION)
set target   $::env(CORE_UTILIZATION)

set macro_area 0.0
set cell_area  0.0
set scan_area [master_area [[ord::get_db] findMaster $::env(SCAN_FLOP_CELL)]]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
    } elseif {[string match DFF* [$master getName]]} {
        set cell_area [expr {$cell_area + $scan_area}]
    } else {
        set cell_area [expr {$cell_area + [master_area $master]}]
    }
}
set cell_area [expr {$cell_area * $::env(CELL_GROWTH)}]
if {[info exists ::env(PLACED_CELL_AREA)] && $::env(PLACED_CELL_AREA) ne ""} {
    set cell_area $::env(PLACED_CELL_AREA)
}

# Free area of a die of width w: core less the part of the keep-out in it.
proc free_area {w} {
    global margin aspect fraction
    set h [expr {$aspect * $w}]
    set side [expr {$fraction * $h - $margin}]
    expr {($w - 2 * $margin) * ($h - 2 * $margin) - $side * $side}
}

if {[info exists ::env(DIE_WIDTH)] && $::env(DIE_WIDTH) ne ""} {
    set die_width $::env(DIE_WIDTH)
} else {
    set low 10.0
    set high 5000.0
    while {$high - $low > 0.01} {
        set mid [expr {($low + $high) / 2}]
        if {$target * [free_area $mid] < $cell_area + $macro_area} {
            set low $mid
        } else {
            set high $mid
        }
    }
    set die_width [expr {ceil($high)}]
}
set die_height [expr {$aspect * $die_width}]
set utilization [expr {($cell_area + $macro_area) / [free_area $die_width]}]

puts [format "outline: %.1f x %.1f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
    $die_width $die_height $cell_area $macro_area [expr {100 * $utilization}]]

set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$die_width - $margin}]
set core_y1 [expr {$die_height - $margin}]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# ==============================================================================
# PLL keep-out
# ==============================================================================

set keepout_side [expr {$fraction * $die_height}]
set keepout_x [expr {$die_width - $keepout_side}]
set keepout_y [expr {$die_height - $keepout_side}]
set keepout [list $keepout_x $keepout_y $die_width $die_height]

create_blockage -region $keepout
foreach layer $::env(KEEPOUT_LAYERS) {
    create_obstruction -region $keepout -layer $layer
}

# pdngen stops an M5 strap's centre line at a blockage, so the strap's end
# would overhang into the square by half its width. M5 is blocked a little
# further out. The rails on M1 and M2 end at the cut rows' edge already.
set halo $::env(KEEPOUT_HALO)
create_obstruction -layer M5 \
    -region [list [expr {$keepout_x - $halo}] [expr {$keepout_y - $halo}] $die_width $die_height]

# The rows under the keep-out are cut back to its west edge, so that no tap,
# rail or cell lands there.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= round($keepout_y * $dbu)} { continue }
    set site [$row getSite]
    set sites [expr {(round($keepout_x * $dbu) - [$box xMin]) / [$site getWidth]}]
    set name [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}

# ==============================================================================
# Reflection bank
# ==============================================================================

# Macros are found by cell, and their tap and lane group by instance name.
set rows $::env(MACRO_ROWS)
set bank {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(MACRO_CELL)} { continue }
    set name [$inst getName]
    if {![regexp $::env(MACRO_TAP_REGEX) $name -> tap] ||
        ![regexp $::env(MACRO_ROW_REGEX) $name -> row]} {
        error "macro $name: no tap or lane group in its name"
    }
    dict set bank $tap $row $name
}
set taps [dict size $bank]
if {$taps % 2 != 0 || [llength [dict values $bank]] != $taps} {
    error "bank: $taps taps, expected an even count"
}
foreach tap [dict keys $bank] {
    if {[dict size [dict get $bank $tap]] != $rows} {
        error "bank: tap $tap has [dict size [dict get $bank $tap]] macros, expected $rows"
    }
}

set master  [[ord::get_db] findMaster $::env(MACRO_CELL)]
set macro_w [expr {double([$master getWidth]) / $dbu}]
set macro_h [expr {double([$master getHeight]) / $dbu}]
set channel $::env(CHANNEL_WIDTH)
set grid_x  $::env(MACRO_GRID_X)
set grid_y  $::env(MACRO_GRID_Y)

# Pairs stand back to back, pins outward, with a channel between pairs.
# Offsets from the bank's west edge are on the macro grid, and every channel
# is at least CHANNEL_WIDTH after rounding.
proc on_grid {value step} {
    expr {ceil($value / $step - 1e-6) * $step}
}
set offsets {}
set east 0.0
foreach tap [lsort -integer [dict keys $bank]] {
    if {$tap % 2 == 0} {
        set x [on_grid [expr {$tap == 0 ? 0.0 : $east + $channel}] $grid_x]
    } else {
        set x [on_grid $east $grid_x]
    }
    dict set offsets $tap $x
    set east [expr {$x + $macro_w}]
}
set bank_width $east

# The north row lies at the keep-out's height, so the bank ends half a
# channel west of it, and all other width goes to the logic west of it.
set bank_x0 [expr {floor(($keepout_x - $channel / 2 - $bank_width) / $grid_x) * $grid_x}]
set lane_height [expr {($core_y1 - $core_y0) / $::env(LANES)}]
set lanes_per_row [expr {$::env(LANES) / $rows}]

puts [format "bank: %d taps x %d rows, %.2f um wide from x %.2f, channels %.2f um" \
    $taps $rows $bank_width $bank_x0 $channel]

foreach tap [lsort -integer [dict keys $bank]] {
    set x [expr {$bank_x0 + [dict get $offsets $tap]}]
    set orient [expr {$tap % 2 == 0 ? "R0" : "MY"}]
    foreach row [lsort -integer [dict keys [dict get $bank $tap]]] {
        set centre [expr {$core_y0 + ($row + 0.5) * $lanes_per_row * $lane_height}]
        set y [expr {round(($centre - $macro_h / 2) / $grid_y) * $grid_y}]
        place_macro -macro_name [dict get $bank $tap $row] -location [list $x $y] \
            -orientation $orient -exact
        [$block findInst [dict get $bank $tap $row]] setPlacementStatus FIRM
    }
}

# ==============================================================================
# Pins
# ==============================================================================

# Bus bits in ascending order, found by name.
proc bits {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    lsort -dictionary $names
}

# Spreads ports evenly over a stretch of one die edge, in the order given.
proc spread_pins {ports edge from to} {
    global die_width die_height
    set step [expr {double($to - $from) / [llength $ports]}]
    set index 0
    foreach port $ports {
        set along [expr {$from + ($index + 0.5) * $step}]
        switch $edge {
            west  { set layer $::env(PIN_LAYER_H); set xy [list 0 $along] }
            east  { set layer $::env(PIN_LAYER_H); set xy [list $die_width $along] }
            south { set layer $::env(PIN_LAYER_V); set xy [list $along 0] }
            north { set layer $::env(PIN_LAYER_V); set xy [list $along $die_height] }
        }
        place_pin -pin_name $port -layer $layer -location $xy -force_to_die_boundary
        incr index
    }
}

# The valid of each interface sits in the middle of its lanes.
proc with_valid {valid lanes} {
    set half [expr {[llength $lanes] / 2}]
    concat [lrange $lanes 0 [expr {$half - 1}]] $valid [lrange $lanes $half end]
}

# The register port takes the west half of the south edge and ends with
# its own clock; the core clock starts the east half, near the middle of the
# die, ahead of the scan ports.
set gap $::env(PIN_EDGE_GAP)
set mid_x [expr {$die_width / 2}]

spread_pins [with_valid sym_valid [bits sym_level*]] west $core_y0 $core_y1
spread_pins [with_valid dac_valid [bits dac_sample*]] east $core_y0 [expr {$keepout_y - $gap}]
spread_pins [with_valid err_valid [bits err_sign*]] north $core_x0 [expr {$keepout_x - $gap}]

set register_port [concat [bits reg_req] [bits reg_write] [bits reg_addr*] [bits reg_wdata*] \
    [bits reg_ack] [bits reg_rdata*] [bits reg_rst_n] [bits reg_clk]]
spread_pins $register_port south $core_x0 $mid_x

set scan {}
foreach chain_in [bits scan_in*] chain_out [bits scan_out*] {
    lappend scan $chain_in $chain_out
}
set core_side [concat [bits core_clk] [bits core_rst_n] [bits scan_en] $scan]
spread_pins $core_side south $mid_x $core_x1

# ==============================================================================
# Taps
# ==============================================================================

tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $::env(MACRO_HALO_X) -halo_width_y $::env(MACRO_HALO_Y)

# ==============================================================================
# Power grid
# ==============================================================================

source [file dirname [info script]]/pdn.tcl

# ==============================================================================
# Scan flops
# ==============================================================================

if {[info exists ::env(SCAN_INSERT_TCL)] && [file exists $::env(SCAN_INSERT_TCL)]} {
    source $::env(SCAN_INSERT_TCL)
}

report_design_area
write_db  $out_dir/$::env(DESIGN_NAME).odb
write_def $out_dir/$::env(DESIGN_NAME).def
