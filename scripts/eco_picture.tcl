# ------------------------------------------------------------------------------
# eco_picture.tcl
# Cells added, resized and moved between two layouts
# ------------------------------------------------------------------------------

# Runs in OpenROAD under QT_QPA_PLATFORM=offscreen. BASE_DEF and ECO_DEF
# name the two layouts, PICTURE_PNG the picture, drawn over ECO_DEF.

set platform $::env(PLATFORM_DIR)
set vt_suffix {LVT L RVT R SLVT SL}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(LIB_VTS) {
    read_lef $platform/lef/asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a.lef
}
read_lef $platform/lef/$::env(MACRO_CELL).lef
read_def $::env(ECO_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ==============================================================================
# Base components
# ==============================================================================

# Only the COMPONENTS section of the base is read, one component a line as
# OpenROAD writes it. Fill and taps are left out on both sides, since they
# are inserted anew around every change.
set physical {^(FILLER|TAPCELL)}
set base [dict create]
set lines 0
set file [open $::env(BASE_DEF)]
set inside 0
while {[gets $file line] >= 0} {
    if {!$inside} {
        set inside [string match "COMPONENTS *" $line]
        continue
    }
    if {[string match "END COMPONENTS*" $line]} {
        break
    }
    incr lines
    if {![regexp {^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} \
            $line -> name master x y orient]} {
        close $file
        error "eco_picture: unread component line $lines of the base: $line"
    }
    if {[regexp $physical $master]} {
        continue
    }
    dict set base $name [list $master $x $y $orient]
}
close $file
if {$lines == 0} {
    error "eco_picture: no components in $::env(BASE_DEF)"
}

# ==============================================================================
# Comparison
# ==============================================================================

# A cell counts once: added ahead of resized, resized ahead of moved.
set changes {added {} resized {} moved {}}
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp $physical $master]} {
        continue
    }
    set name [$inst getName]
    set location [$inst getLocation]
    if {![dict exists $base $name]} {
        dict lappend changes added $location
        continue
    }
    lassign [dict get $base $name] base_master base_x base_y base_orient
    dict unset base $name
    if {$master ne $base_master} {
        dict lappend changes resized $location
    } elseif {[list $base_x $base_y] ne $location} {
        dict lappend changes moved $location
    } else {
        incr kept
    }
}
set removed [dict size $base]

foreach kind {added resized moved} {
    puts [format "eco_picture: %-8s %6d" $kind [llength [dict get $changes $kind]]]
}
puts [format "eco_picture: %-8s %6d" removed $removed]
puts [format "eco_picture: %-8s %6d" unchanged $kept]

# ==============================================================================
# Drawing
# ==============================================================================

set colors {added #00ff00 resized #ffd700 moved #ff00ff}

# The layout is dimmed to its macros, keep-out and lower routing in dark
# grey, and every changed cell gets a marker, since a single cell is less
# than a pixel wide.
gui::show {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Blockages/*" visible true
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Misc/Labels" visible true
    foreach layer {M2 M3} {
        gui::set_display_controls "Layers/$layer" visible true
        gui::set_display_controls "Layers/$layer" color #303030
    }

    dict for {kind locations} $changes {
        foreach location $locations {
            add_label -position [lmap value $location {expr {double($value) / $dbu}}] \
                -color [dict get $colors $kind] "\u25cf"
        }
    }

    set die [$block getDieArea]
    set die_x [expr {double([$die xMax]) / $dbu}]
    set die_y [expr {double([$die yMax]) / $dbu}]
    set x [expr {$die_x + 3}]
    set y [expr {$die_y - 4}]
    foreach kind {added resized moved} {
        add_label -position [list $x $y] -anchor "left center" \
            -color [dict get $colors $kind] "\u25cf"
        add_label -position [list [expr {$x + 5}] $y] -anchor "left center" -color white \
            "$kind [llength [dict get $changes $kind]]"
        set y [expr {$y - 7}]
    }
    add_label -position [list [expr {$x + 5}] $y] -anchor "left center" -color gray \
        "removed $removed"

    set resolution [expr {($die_y + 4) / 800.0}]
    save_image -area [list -2 -2 [expr {$die_x + 50}] [expr {$die_y + 2}]] \
        -resolution $resolution $::env(PICTURE_PNG)
} false
