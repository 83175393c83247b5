# ------------------------------------------------------------------------------
# macro_derate.tcl
# Register file paths at SS under both late derates
# ------------------------------------------------------------------------------

set design_input $::env(FLOW_OUT)/eco/$::env(DESIGN_NAME).odb
source [file dirname [info script]]/../flow/setup.tcl

set out_dir $::env(FLOW_OUT)/eco
set spef    $out_dir/$::env(DESIGN_NAME).spef
if {![file exists $spef]} {
    puts stderr "macro_derate: no extracted parasitics at $spef"
    exit 1
}
foreach corner {ss ff} {
    read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]

set regfile  [get_lib_cells */$::env(MACRO_CELL)]
set macros   [get_cells -filter "ref_name == $::env(MACRO_CELL)"]
set outputs  [get_pins -of_objects $macros -filter "direction == output"]
set inputs   [get_pins -of_objects $macros -filter "direction == input"]
if {[llength $outputs] == 0 || [llength $inputs] == 0} {
    puts stderr "macro_derate: no register file pins found"
    exit 1
}

# Worst setup slack of the paths through the given pins, in the
# libraries' unit (ps)
proc worst_slack {args} {
    set paths [find_timing_paths {*}$args -path_delay max -group_path_count 1 -scene ss]
    if {[llength $paths] == 0} { return "" }
    get_property [lindex $paths 0] slack
}

set channel [open $out_dir/macro_derate.rpt w]
puts $channel [format "%-8s %14s %14s" derate "read (ps)" "write (ps)"]
foreach derate {1.10 1.35} {
    set_timing_derate -late $derate -cell_delay $regfile
    set_timing_derate -late $derate -cell_check $regfile
    set read  [worst_slack -through $outputs]
    set write [worst_slack -to $inputs]
    if {$read eq "" || $write eq ""} {
        puts stderr "macro_derate: no path through the register files at derate $derate"
        exit 1
    }
    puts $channel [format "%-8s %14.1f %14.1f" $derate $read $write]
}
close $channel
puts [read [open $out_dir/macro_derate.rpt]]
