# ------------------------------------------------------------------------------
# views.tcl
# Hand-off views written from the final database
# ------------------------------------------------------------------------------

# VIEW_STEP picks the session: layout, sdc (with VIEW_MODE) or model (with
# VIEW_MODE and VIEW_CORNER). VIEW_FINAL is the final folder of the
# revision, VIEW_REVISION its name in the models.

set_thread_count $::env(THREADS)

set name     $::env(DESIGN_NAME)
set platform $::env(PLATFORM_DIR)
set final    $::env(VIEW_FINAL)
set revision $::env(VIEW_REVISION)
set views    $::env(VIEWS_OUT)
set work     $::env(VIEWS_WORK)
set step     $::env(VIEW_STEP)
file mkdir $views $work

# ==============================================================================
# Libraries and design
# ==============================================================================

# A timing model is written with its own corner alone loaded. With both
# corners in the session, the fast model took the slow corner's least
# period.
switch $step {
    layout  { set corners {} }
    sdc     { set corners {ss ff} }
    model   { set corners [list $::env(VIEW_CORNER)] }
    default { error "views: no step $step" }
}

set lib_dir    $platform/lib/NLDM
set lib_dates  {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
set kit_corner {ss SS ff FF}

if {[llength $corners]} {
    define_corners {*}$corners
}
foreach corner $corners {
    foreach vt $::env(LIB_VTS) {
        dict for {group date} $lib_dates {
            set base $lib_dir/asap7sc7p5t_${group}_${vt}_[dict get $kit_corner $corner]_nldm_${date}.lib
            if {[file exists $base]} {
                read_liberty -corner $corner $base
            } else {
                read_liberty -corner $corner $base.gz
            }
        }
    }
    read_liberty -corner $corner $lib_dir/$::env(MACRO_CELL).lib
}

read_db $final/$name.odb
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ==============================================================================
# Layout: GDS, abstract, netlists and pins
# ==============================================================================

if {$step eq "layout"} {
    file copy -force $final/$name.gds $views/$name.gds

    write_abstract_lef -bloat_occupied_layers $views/$name.lef

    # Physical-only cells by their LEF class, so that the list follows the
    # layout rather than a list of names.
    set physical {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
            || [string match ENDCAP* [$master getType]]} {
            dict set physical [$master getName] 1
        }
    }
    puts "views: physical-only cells [lsort [dict keys $physical]]"
    write_verilog -remove_cells [dict keys $physical] $views/$name.v
    write_verilog -include_pwr_gnd $views/${name}_physical.v

    # One line a pin shape: width along the edge, centre in um from the
    # die's origin.
    set die [$block getDieArea]
    set channel [open $views/${name}_pins.txt w]
    puts $channel [format "%-18s %-9s %8s %-4s %-5s %9s %9s" \
        pin direction width edge layer x y]
    set count 0
    foreach pin [lsort -dictionary [lmap bterm [$block getBTerms] { $bterm getName }]] {
        set bterm [$block findBTerm $pin]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set bpins [$bterm getBPins]
        if {![llength $bpins]} { error "views: pin [$bterm getName] has no shape" }
        foreach bpin $bpins {
            foreach box [$bpin getBoxes] {
                if {[$box xMin] == [$die xMin]} {
                    set edge W
                } elseif {[$box xMax] == [$die xMax]} {
                    set edge E
                } elseif {[$box yMin] == [$die yMin]} {
                    set edge S
                } elseif {[$box yMax] == [$die yMax]} {
                    set edge N
                } else {
                    error "views: pin [$bterm getName] is not on the die's edge"
                }
                if {$edge in {W E}} {
                    set width [expr {[$box yMax] - [$box yMin]}]
                } else {
                    set width [expr {[$box xMax] - [$box xMin]}]
                }
                puts $channel [format "%-18s %-9s %8.3f %-4s %-5s %9.3f %9.3f" \
                    [$bterm getName] [string tolower [$bterm getIoType]] \
                    [expr {double($width) / $dbu}] $edge [[$box getTechLayer] getName] \
                    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
                incr count
            }
        }
    }
    close $channel
    puts "views: $count pin shapes"

    # Extraction drops the router's patches, so it comes after every view
    # of the layout. The kit has one set of rules, so both corners get the
    # same parasitics.
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $views/${name}_ss.spef
    file copy -force $views/${name}_ss.spef $views/${name}_ff.spef
}

# ==============================================================================
# Constraints of a mode
# ==============================================================================

# A release may add files to a mode (VIEW_EXTRA_SDC, entries MODE:FILE),
# read after the mode's own.
proc mode_sdc_files {mode} {
    set files [list constraints/$mode.sdc]
    if {[info exists ::env(VIEW_EXTRA_SDC)]} {
        foreach entry $::env(VIEW_EXTRA_SDC) {
            lassign [split $entry :] entry_mode file
            if {$entry_mode eq $mode} { lappend files $file }
        }
    }
    return $files
}

# The port budgets follow the tree's mean arrival, so the SDC is read on
# extracted parasitics with the tree built and written out resolved.
if {$step eq "sdc"} {
    set mode $::env(VIEW_MODE)
    foreach corner $corners {
        read_spef -corner $corner $views/${name}_$corner.spef
    }
    set ::clock_tree_built 1
    foreach sdc [mode_sdc_files $mode] {
        read_sdc $sdc
    }
    set_propagated_clock [all_clocks]
    write_sdc $views/${name}_$mode.sdc
}

# ==============================================================================
# Timing model of a mode and corner
# ==============================================================================

# The model is written from the mode's SDC without its drivers, since a
# driving cell on the clock port goes into every arc of the model.
if {$step eq "model"} {
    set mode   $::env(VIEW_MODE)
    set corner [lindex $corners 0]
    read_spef $views/${name}_$corner.spef

    set lines {}
    foreach sdc [mode_sdc_files $mode] {
        set channel [open $sdc]
        lappend lines {*}[split [read $channel] \n]
        close $channel
    }
    set kept {}
    foreach line $lines {
        if {[regexp {^\s*set_driving_cell\M} $line]} {
            if {[string index [string trimright $line] end] eq "\\"} {
                error "views: a set_driving_cell line runs on, and cannot be dropped alone"
            }
            continue
        }
        lappend kept $line
    }
    set model_sdc $work/model_${mode}_$corner.sdc
    set channel [open $model_sdc w]
    puts -nonewline $channel [join $kept \n]
    close $channel

    set ::clock_tree_built 1
    read_sdc $model_sdc
    set_propagated_clock [all_clocks]

    set model ${name}_${revision}_${mode}_$corner
    write_timing_model -library_name $model $views/$model.lib
}

# ==============================================================================
# Layout figures of the model
# ==============================================================================

# The layout's own setup on every sym_ input and clock-to-output on
# dac_valid, which the views check compares with the model. The model holds
# neither the clock uncertainty nor the outside loads and delays, so these
# are taken off first, and each input's setup is counted from its arrival
# at the port. The model's output arcs leave out the late derate, which the
# top applies to them as to any cell, so the clock-to-output is timed
# without it.
if {$step eq "model"} {
    set_clock_uncertainty -setup 0 [all_clocks]
    set_load 0 [all_outputs]

    set period [get_property [get_clocks core_clk] period]
    set channel [open $work/model_${mode}_$corner.tsv w]
    puts $channel [format "period\tcore_clk\t%.3f" $period]

    foreach port [get_ports {sym_valid sym_level[*]}] {
        set path [lindex [find_timing_paths -from $port -path_delay max] 0]
        if {$path eq ""} { error "views: no path from [get_full_name $port] in the layout" }
        set start [get_property [lindex [get_property $path points] 0] arrival]
        puts $channel [format "setup\t%s\t%.3f" [get_full_name $port] \
            [expr {$period - [get_property $path slack] - $start}]]
    }

    set_timing_derate -late 1.0 -cell_delay
    set_timing_derate -late 1.0 -net_delay
    set path [lindex [find_timing_paths -to [get_ports dac_valid] -path_delay max] 0]
    if {$path eq ""} { error "views: no path to dac_valid in the layout" }
    puts $channel [format "clock_to_output\tdac_valid\t%.3f" [get_property $path arrival]]
    close $channel
}
