# ------------------------------------------------------------------------------
# check_views.tcl
# Hand-off views of one revision and mode read back
# ------------------------------------------------------------------------------

set name     $::env(DESIGN_NAME)
set platform $::env(PLATFORM_DIR)
set revision $::env(VIEW_REVISION)
set mode     $::env(VIEW_MODE)
set views    $::env(VIEWS_OUT)
set work     $::env(VIEWS_WORK)
file mkdir $work

set corners      {ss ff}
set check_clock  core_clk
set check_output dac_valid

set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "check_views: FAIL $text"
}

# ==============================================================================
# Files
# ==============================================================================

set files [lmap suffix {.gds .lef .v _physical.v _pins.txt _ss.spef _ff.spef _func.sdc _shift.sdc} {
    set file $views/$name$suffix
}]
foreach corner $corners {
    lappend files $views/${name}_${revision}_${mode}_$corner.lib
    lappend files $work/model_${mode}_$corner.sdc $work/model_${mode}_$corner.tsv
}
foreach file $files {
    if {![file exists $file] || [file size $file] == 0} {
        error "check_views: $file is missing or empty"
    }
}

# ==============================================================================
# Pin list
# ==============================================================================

set listed [dict create]
set channel [open $views/${name}_pins.txt]
gets $channel
while {[gets $channel line] >= 0} {
    if {[llength $line] != 7 || [lindex $line 1] ni {input output inout}} {
        error "check_views: pin list line not understood: $line"
    }
    lassign $line pin direction
    dict set listed $pin $direction
}
close $channel
if {![dict size $listed]} { fail "the pin list is empty" }

# Bus names, which a model may list beside their bits, and their widths
set buses [dict create]
foreach pin [dict keys $listed] {
    if {[regexp {^(.+)\[([0-9]+)\]$} $pin -> bus bit]} {
        if {![dict exists $buses $bus] || $bit + 1 > [dict get $buses $bus]} {
            dict set buses $bus [expr {$bit + 1}]
        }
    }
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
puts [format "check_views: %s abstract %.3f x %.3f um, %d signal pins, supplies %s" \
    $revision $width $height [dict size $abstract] [join $supplies { }]]

# ==============================================================================
# Constraints
# ==============================================================================

# The models must come from an SDC without a driving cell. The written SDC
# keeps them, with the slow library named.
foreach corner $corners {
    set channel [open $work/model_${mode}_$corner.sdc]
    set text [read $channel]
    close $channel
    if {[regexp -line {^\s*set_driving_cell\M.*$} $text line]} {
        fail "the $mode $corner model was written from an SDC with $line"
    }
}

# Layout figures of each model, written in its session
set layout [dict create]
foreach corner $corners {
    set channel [open $work/model_${mode}_$corner.tsv]
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 2]]} {
            error "check_views: line of model_${mode}_$corner.tsv not understood: $line"
        }
        lassign $fields item pin value
        dict set layout $corner $item $pin $value
    }
    close $channel
}

# The written SDC keeps the period at which the models were written, which
# for the functional mode is the revision's own.
set channel [open $views/${name}_$mode.sdc]
set text [read $channel]
close $channel
if {![regexp -line "^create_clock -name $check_clock -period (\[0-9.\]+) " $text -> sdc_period]} {
    fail "${name}_$mode.sdc creates no clock $check_clock"
} else {
    puts [format "check_views: %s %s SDC period of %s: %.1f ps" $revision $mode $check_clock $sdc_period]
    foreach corner $corners {
        if {![dict exists $layout $corner period $check_clock]} {
            fail "the $mode $corner layout figures give no period"
        } elseif {abs([dict get $layout $corner period $check_clock] - $sdc_period) > 0.01} {
            fail "the $mode $corner model was written at [dict get $layout $corner period $check_clock] ps, the SDC has $sdc_period ps"
        }
    }
    if {$mode eq "func" && abs($sdc_period - $::env(VIEW_CORE_PERIOD)) > 0.01} {
        fail "${name}_func.sdc has $sdc_period ps, the $revision revision $::env(VIEW_CORE_PERIOD) ps"
    }
}

# ==============================================================================
# Timing models
# ==============================================================================

define_corners {*}$corners
foreach corner $corners {
    set model ${name}_${revision}_${mode}_$corner
    read_liberty -corner $corner $views/$model.lib
    set cell [get_lib_cells -quiet $model/$name]
    if {![llength $cell]} {
        error "check_views: $model.lib holds no cell $name"
    }
    set pins [dict create]
    foreach lib_pin [get_lib_pins -of_objects $cell] {
        set pin_name [get_property $lib_pin name]
        if {[dict exists $buses $pin_name]} continue
        dict set pins $pin_name [get_property $lib_pin direction]
    }
    set missing [lmap pin [dict keys $listed] { if {[dict exists $pins $pin]} continue; set pin }]
    if {[llength $missing]} {
        fail "the $mode $corner model lacks [llength $missing] pins of the list, first [lindex $missing 0]"
    }
    dict for {pin direction} $pins {
        if {![dict exists $listed $pin]} {
            fail "the $mode $corner model has $pin, which the pin list lacks"
        } elseif {[dict get $listed $pin] ne $direction} {
            fail "$pin is $direction in the $mode $corner model and [dict get $listed $pin] in the pin list"
        }
    }
}

# The block placed alone under a wrapper, clocked at its clock port, with
# the output taken straight to a port and the symbol inputs straight from
# ports.
set symbol_bits {sym_valid}
for {set bit 0} {$bit < [dict get $buses sym_level]} {incr bit} {
    lappend symbol_bits "sym_level\[$bit\]"
}
set wrapper $work/check_views_$mode.v
set channel [open $wrapper w]
puts $channel "module check_views (input clock, input sym_valid, input \[[expr {[dict get $buses sym_level] - 1}]:0\] sym_level, output data);
  $name block (.${check_clock}(clock), .sym_valid(sym_valid), .sym_level(sym_level), .${check_output}(data));
endmodule"
close $channel
read_verilog $wrapper
link_design check_views
set check_period 10000
create_clock -name check -period $check_period [get_ports clock]
set_propagated_clock [all_clocks]
set_output_delay 0 -clock check [get_ports data]
set_input_delay 0 -clock check [get_ports {sym_valid sym_level[*]}]

# Model against layout, within the tables' interpolation
set tolerance 1.0

# Clock-to-output and the worst symbol setup of each corner
set arrival [dict create]
set setup [dict create]
set figures [open $work/check_$mode.tsv w]
foreach corner $corners {
    set paths [find_timing_paths -to [get_ports data] -path_delay max -scenes $corner]
    if {![llength $paths]} {
        fail "the $mode $corner model has no path from $check_clock to $check_output"
    } else {
        set model_value [expr {$check_period - [get_property [lindex $paths 0] slack]}]
        set layout_value [dict get $layout $corner clock_to_output $check_output]
        dict set arrival $corner $model_value
        puts $figures [format "%s\tclock_to_output\t%s\t%.3f\t%.3f" $corner $check_output $model_value $layout_value]
        puts [format "check_views: %s %s %s clock-to-output of %s: model %.1f ps, layout %.1f ps" \
            $revision $mode $corner $check_output $model_value $layout_value]
        if {abs($model_value - $layout_value) > $tolerance} {
            fail [format "the %s %s model's clock-to-output is %.1f ps, the layout's %.1f ps" \
                $mode $corner $model_value $layout_value]
        }
    }

    set worst {}
    set apart 0.0
    foreach bit $symbol_bits {
        set paths [find_timing_paths -from [get_ports $bit] -path_delay max -scenes $corner]
        if {![llength $paths]} {
            fail "the $mode $corner model has no setup on $bit"
            continue
        }
        if {![dict exists $layout $corner setup $bit]} {
            fail "the $mode $corner layout figures lack $bit"
            continue
        }
        set model_value [expr {$check_period - [get_property [lindex $paths 0] slack]}]
        set layout_value [dict get $layout $corner setup $bit]
        puts $figures [format "%s\tsetup\t%s\t%.3f\t%.3f" $corner $bit $model_value $layout_value]
        if {$worst eq "" || $model_value > [lindex $worst 1]} {
            set worst [list $bit $model_value $layout_value]
        }
        set apart [expr {max($apart, abs($model_value - $layout_value))}]
    }
    if {$worst ne ""} {
        dict set setup $corner [lindex $worst 1]
        puts [format "check_views: %s %s %s worst setup on %s: model %.1f ps, layout %.1f ps, %d inputs within %.2f ps" \
            $revision $mode $corner {*}$worst [llength $symbol_bits] $apart]
        if {$apart > $tolerance} {
            fail [format "the %s %s model's setup on sym_ inputs is up to %.1f ps from the layout's" $mode $corner $apart]
        }
    }
}
close $figures

# A fast model that is not clearly faster than the slow one was written
# with the slow corner loaded beside it.
set fast_ratio 0.9

if {[dict size $arrival] == 2 && [dict get $arrival ff] >= $fast_ratio * [dict get $arrival ss]} {
    fail [format "the %s ff model's clock-to-output (%.1f ps) is not below %.0f%% of the ss model's (%.1f ps)" \
        $mode [dict get $arrival ff] [expr {100 * $fast_ratio}] [dict get $arrival ss]]
}

# The least period of the clock pin, read from the text, since the timer
# does not report it for a cell.
set period [dict create]
foreach corner $corners {
    set channel [open $views/${name}_${revision}_${mode}_$corner.lib]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$check_clock\")" $text]
    set end [string first "pin(" $text [expr {$start + 1}]]
    set section [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    if {$start < 0 || ![regexp {timing_type : minimum_period;\s*rise_constraint\(scalar\)\s*\{\s*values\("([0-9.eE+-]+)"\)} \
            $section -> value]} {
        fail "the $mode $corner model gives no least period of $check_clock"
        continue
    }
    dict set period $corner $value
    puts [format "check_views: %s %s %s least period of %s: %.1f ps" $revision $mode $corner $check_clock $value]
}
if {[dict size $period] == 2 && [dict get $period ff] >= $fast_ratio * [dict get $period ss]} {
    fail [format "the %s ff model's least period (%.1f ps) is not below %.0f%% of the ss model's (%.1f ps)" \
        $mode [dict get $period ff] [expr {100 * $fast_ratio}] [dict get $period ss]]
}

if {[llength $failures]} {
    error "check_views: $revision $mode: [llength $failures] checks failed"
}
puts "check_views: $revision $mode PASS"
