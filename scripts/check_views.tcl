# ------------------------------------------------------------------------------
# check_views.tcl
# Hand-off abstract and timing models read back
# ------------------------------------------------------------------------------

set name     $::env(DESIGN_NAME)
set platform $::env(PLATFORM_DIR)
set views    $::env(VIEWS_OUT)
set work     $::env(VIEWS_WORK)
file mkdir $work

set check_clock  core_clk
set check_output dac_valid

set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "check_views: FAIL $text"
}

# ==============================================================================
# Pin list
# ==============================================================================

set listed [dict create]
set channel [open $views/${name}_pins.txt]
gets $channel
while {[gets $channel line] >= 0} {
    lassign $line pin direction
    dict set listed $pin $direction
}
close $channel
if {![dict size $listed]} { fail "the pin list is empty" }

# Bus names, which a model may list beside their bits.
set buses [dict create]
foreach pin [dict keys $listed] {
    if {[regexp {^(.+)\[[0-9]+\]$} $pin -> bus]} { dict set buses $bus 1 }
}

# ==============================================================================
# Abstract
# ==============================================================================

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $views/$name.lef

set master [[ord::get_db] findMaster $name]
if {$master eq "NULL"} {
    error "check_views: $name.lef holds no macro $name"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width  [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
if {$width <= 0 || $height <= 0} { fail "the abstract has no size" }

set abstract [dict create]
set supplies {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies [$mterm getName]
        continue
    }
    dict set abstract [$mterm getName] [string tolower [$mterm getIoType]]
}
if {[llength $supplies] < 2} { fail "the abstract has supply pins [list $supplies]" }
if {[dict size $abstract] != [dict size $listed]} {
    fail "the abstract has [dict size $abstract] signal pins and the pin list [dict size $listed]"
}
dict for {pin direction} $listed {
    if {![dict exists $abstract $pin]} {
        fail "the abstract lacks $pin"
    } elseif {[dict get $abstract $pin] ne $direction} {
        fail "$pin is [dict get $abstract $pin] in the abstract and $direction in the pin list"
    }
}
puts [format "check_views: abstract %.3f x %.3f um, %d signal pins, supplies %s" \
    $width $height [dict size $abstract] [join $supplies { }]]

# ==============================================================================
# Timing models
# ==============================================================================

define_corners ss ff
foreach corner {ss ff} {
    read_liberty -corner $corner $views/${name}_$corner.lib
    set cell [get_lib_cells -quiet ${name}_$corner/$name]
    if {![llength $cell]} {
        error "check_views: ${name}_$corner.lib holds no cell $name"
    }
    set pins [dict create]
    foreach lib_pin [get_lib_pins -of_objects $cell] {
        set pin_name [get_property $lib_pin name]
        if {[dict exists $buses $pin_name]} continue
        dict set pins $pin_name [get_property $lib_pin direction]
    }
    set missing [lmap pin [dict keys $listed] { if {[dict exists $pins $pin]} continue; set pin }]
    if {[llength $missing]} {
        fail "the $corner model lacks [llength $missing] pins of the list, first [lindex $missing 0]"
    }
    dict for {pin direction} $pins {
        if {![dict exists $listed $pin]} {
            fail "the $corner model has $pin, which the pin list lacks"
        } elseif {[dict get $listed $pin] ne $direction} {
            fail "$pin is $direction in the $corner model and [dict get $listed $pin] in the pin list"
        }
    }
}

# The block placed alone under a wrapper, clocked at its clock port, with
# the output taken straight to a port.
set wrapper $work/check_views.v
set channel [open $wrapper w]
puts $channel "module check_views (input clock, output data);
  $name block (.${check_clock}(clock), .${check_output}(data));
endmodule"
close $channel
read_verilog $wrapper
link_design check_views
set check_period 10000
create_clock -name check -period $check_period [get_ports clock]
set_propagated_clock [all_clocks]
set_output_delay 0 -clock check [get_ports data]

# A fast model that is not clearly faster than the slow one was written
# with the slow corner loaded beside it.
set fast_ratio 0.9

set arrival [dict create]
foreach corner {ss ff} {
    set paths [find_timing_paths -to [get_ports data] -path_delay max -scenes $corner]
    if {![llength $paths]} {
        fail "the $corner model has no path from $check_clock to $check_output"
        continue
    }
    dict set arrival $corner [expr {$check_period - [get_property [lindex $paths 0] slack]}]
    puts [format "check_views: %s clock-to-output of %s at %s: %.1f ps" \
        $check_clock $check_output $corner [dict get $arrival $corner]]
}
if {[dict size $arrival] == 2 && [dict get $arrival ff] >= $fast_ratio * [dict get $arrival ss]} {
    fail [format "the ff model's clock-to-output (%.1f ps) is not below %.0f%% of the ss model's (%.1f ps)" \
        [dict get $arrival ff] [expr {100 * $fast_ratio}] [dict get $arrival ss]]
}

# The least period of the clock pin, read from the text, since the timer
# does not report it for a cell.
set period [dict create]
foreach corner {ss ff} {
    set channel [open $views/${name}_$corner.lib]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$check_clock\")" $text]
    set end [string first "pin(" $text [expr {$start + 1}]]
    set section [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    if {$start < 0 || ![regexp {timing_type : minimum_period;\s*rise_constraint\(scalar\)\s*\{\s*values\("([0-9.eE+-]+)"\)} \
            $section -> value]} {
        fail "the $corner model gives no least period of $check_clock"
        continue
    }
    dict set period $corner $value
    puts [format "check_views: least period of %s at %s: %.1f ps" $check_clock $corner $value]
}
if {[dict size $period] == 2 && [dict get $period ff] >= $fast_ratio * [dict get $period ss]} {
    fail [format "the ff model's least period (%.1f ps) is not below %.0f%% of the ss model's (%.1f ps)" \
        [dict get $period ff] [expr {100 * $fast_ratio}] [dict get $period ss]]
}

if {[llength $failures]} {
    error "check_views: [llength $failures] checks failed"
}
puts "check_views: PASS"
