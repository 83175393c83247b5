# ------------------------------------------------------------------------------
# macro_derate.tcl
# Register file paths at SS under both late derates
# ------------------------------------------------------------------------------

set name $::env(DESIGN_NAME)

proc env_or {variable default} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        return $::env($variable)
    }
    return $default
}

proc fail {message} {
    puts stderr "macro_derate: FAIL $message"
    exit 1
}

set design_input [env_or DERATE_INPUT $::env(FLOW_OUT)/eco/$name.odb]
set out_dir      [env_or DERATE_OUT $::env(FLOW_OUT)/eco]
if {![file exists $design_input]} {
    fail "no database at $design_input"
}
file mkdir $out_dir

source [file dirname [info script]]/../flow/setup.tcl

# ==============================================================================
# Parasitics
# ==============================================================================

# Without DERATE_SPEF the parasitics beside the database are read, unless
# they are older than it. Otherwise the layout is extracted here, because
# the final folders hold no parasitics.
set spef [env_or DERATE_SPEF ""]
set beside [file rootname $design_input].spef
if {$spef ne ""} {
    if {![file exists $spef]} {
        fail "no parasitics at $spef"
    }
} elseif {[file exists $beside] && [file mtime $beside] >= [file mtime $design_input]} {
    set spef $beside
} else {
    set spef $out_dir/${name}_derate.spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
}
puts "macro_derate: parasitics from $spef"
foreach corner {ss ff} {
    read_spef -corner $corner $spef
}

# The SDC is read again with the tree's arrivals, as in the routed stages.
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# ==============================================================================
# Period
# ==============================================================================

# The SDC takes CORE_CLK_PERIOD, and gives the base period without it.
set period [format %.1f [get_property [get_clocks core_clk] period]]
if {[info exists ::env(CORE_CLK_PERIOD)] &&
        abs($period - $::env(CORE_CLK_PERIOD)) > 0.01} {
    fail "core_clk is timed at $period ps, not at CORE_CLK_PERIOD $::env(CORE_CLK_PERIOD) ps"
}

# ==============================================================================
# Register file pins
# ==============================================================================

set regfile [get_lib_cells */$::env(MACRO_CELL)]
set macros  [get_cells -filter "ref_name == $::env(MACRO_CELL)"]
set outputs [get_pins -of_objects $macros -filter "direction == output"]
set inputs  [get_pins -of_objects $macros -filter "direction == input"]
if {[llength $outputs] == 0 || [llength $inputs] == 0} {
    fail "no register file pins in $design_input"
}

# The worst setup path over every path group as {slack endpoint}, or empty
# where none is found.
proc worst_path {args} {
    set worst {}
    foreach path [find_timing_paths {*}$args -path_delay max -group_path_count 1 -scene ss] {
        set slack [get_property $path slack]
        if {![string is double -strict $slack]} {
            fail "slack '$slack' of a register file path is no number"
        }
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path endpoint]]]
        }
    }
    return $worst
}

# ==============================================================================
# Derates
# ==============================================================================

set report $out_dir/macro_derate.rpt
set channel [open $report w]
puts $channel "$design_input, core_clk at $period ps, setup at SS"
puts $channel [format "%-8s %14s %14s" derate "read (ps)" "write (ps)"]

set failures {}
foreach derate {1.10 1.35} {
    set_timing_derate -late $derate -cell_delay $regfile
    set_timing_derate -late $derate -cell_check $regfile
    set worst [dict create \
        read  [worst_path -through $outputs] \
        write [worst_path -to $inputs]]
    dict for {kind path} $worst {
        if {![llength $path]} {
            fail "no $kind path of the register files at late derate $derate"
        }
        lassign $path slack endpoint
        if {$slack < 0} {
            lappend failures [format "%s setup slack %.1f ps at late derate %s, core_clk %s ps (%s)" \
                $kind $slack $derate $period $endpoint]
        }
    }
    puts $channel [format "%-8s %14.1f %14.1f" $derate \
        [lindex [dict get $worst read] 0] [lindex [dict get $worst write] 0]]
}
close $channel

set channel [open $report]
puts [read $channel]
close $channel

foreach line $failures {
    puts stderr "macro_derate: FAIL $line"
}
if {[llength $failures]} {
    exit 1
}
puts "macro_derate: PASS, no negative register file slack at late derates 1.10 and 1.35, core_clk $period ps"
