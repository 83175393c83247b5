# ------------------------------------------------------------------------------
# picture.tcl
# Floorplan picture: units, macros, keep-out and clock trunk
# ------------------------------------------------------------------------------

# Runs in OpenROAD under QT_QPA_PLATFORM=offscreen. PICTURE_DEF names the
# layout and PICTURE_PNG the picture.

set platform $::env(PLATFORM_DIR)
set vt_suffix {LVT L RVT R SLVT SL}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(LIB_VTS) {
    read_lef $platform/lef/asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a.lef
}
read_lef $platform/lef/$::env(MACRO_CELL).lef
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]

# ==============================================================================
# Units
# ==============================================================================

# Each unit becomes a module, and the module view colours the modules from
# the GUI's own palette in the order they are made. The order in the list
# is chosen so that neighbouring units differ, and the legend colours
# repeat that palette.
source flow/units.tcl

# ==============================================================================
# Clock trunk
# ==============================================================================

# From the core_clk port through the clock buffers, down to the last nets
# that drive buffers only. Leaf nets are left out.
set clock_levels 3
set trunk {}
set trunk_buffers {}
set level [list [[$block findBTerm core_clk] getNet]]
for {set depth 0} {$depth <= $clock_levels} {incr depth} {
    set next {}
    foreach net $level {
        set buffers {}
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend buffers $inst
            } else {
                incr sinks
            }
        }
        if {$sinks > 0 || $buffers eq {}} {
            continue
        }
        lappend trunk [$net getName]
        foreach inst $buffers {
            lappend trunk_buffers [$inst getLocation]
            lappend next [[$inst getFirstOutput] getNet]
        }
    }
    set level $next
}
if {$trunk eq {}} {
    error "picture: no clock buffer below the core_clk port"
}
puts "picture: clock trunk of [llength $trunk] nets: [join $trunk {, }]"

# ==============================================================================
# Cells into modules
# ==============================================================================

# The module view would draw every cell outside the units in the top
# module's red, so those cells are taken out of the design in memory. Fill,
# taps and end caps stay and are hidden with the physical cells.
set modules {}
foreach {unit patterns color} $units {
    lappend modules [odb::dbModule_create $block [string map {" " _} $unit]]
}

set counts [dict create]
set others 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set index 0
    set module {}
    foreach {unit patterns color} $units {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set module [lindex $modules $index]
                break
            }
        }
        if {$module ne {}} {
            break
        }
        incr index
    }
    if {$module eq {}} {
        odb::dbInst_destroy $inst
        incr others
        continue
    }
    $module addInst $inst
    dict incr counts $unit
}

foreach {unit patterns color} $units {
    if {![dict exists $counts $unit]} {
        error "picture: no cell matches $unit ($patterns)"
    }
    puts [format "picture: %-15s %7d cells" $unit [dict get $counts $unit]]
}
puts [format "picture: %-15s %7d cells, not drawn" "no unit" $others]

# ==============================================================================
# Drawing
# ==============================================================================

# The GUI runs its own event loop, so the drawing goes in as a script.
gui::show {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Blockages/*" visible true
    gui::set_display_controls "Misc/Module view" visible true
    gui::set_display_controls "Misc/Labels" visible true

    # The keep-out's routing blockages, in grey
    foreach layer $::env(KEEPOUT_LAYERS) {
        gui::set_display_controls "Layers/$layer" visible true
        gui::set_display_controls "Layers/$layer" color gray
    }

    # Clock trunk
    foreach net $trunk {
        gui::highlight_net $net 3
    }
    foreach location $trunk_buffers {
        add_label -position [lmap value $location {expr {$value / 1000.0}}] \
            -color white "\u25cf"
    }

    # Legend in the margin east of the die
    set die [$block getDieArea]
    set die_x [expr {[$die xMax] / 1000.0}]
    set die_y [expr {[$die yMax] / 1000.0}]
    set x [expr {$die_x + 3}]
    set y [expr {$die_y - 4}]
    foreach {unit patterns color} $units {
        add_label -position [list $x $y] -anchor "left center" \
            -color [format "#%02x%02x%02x" {*}$color] "\u25a0"
        add_label -position [list [expr {$x + 5}] $y] -anchor "left center" \
            -color white $unit
        set y [expr {$y - 7}]
    }
    add_label -position [list $x $y] -anchor "left center" -color white "\u25cf"
    add_label -position [list [expr {$x + 5}] $y] -anchor "left center" \
        -color white "clock buffers"
    set y [expr {$y - 7}]
    add_label -position [list $x $y] -anchor "left center" -color magenta "\u2500"
    add_label -position [list [expr {$x + 5}] $y] -anchor "left center" \
        -color white "clock trunk nets"

    set keepout [expr {$die_y * $::env(KEEPOUT_FRACTION)}]
    add_label -position [list [expr {$die_x - $keepout / 2}] [expr {$die_y - $keepout / 2}]] \
        -color white "PLL keep-out"

    # About 800 pixels high, with the legend's margin
    set resolution [expr {($die_y + 4) / 800.0}]
    save_image -area [list -2 -2 [expr {$die_x + 72}] [expr {$die_y + 2}]] \
        -resolution $resolution $::env(PICTURE_PNG)
} false
