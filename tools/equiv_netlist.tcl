# ------------------------------------------------------------------------------
# equiv_netlist.tcl
# Reference and proof job of a layout netlist
# ------------------------------------------------------------------------------

# Run from the project root: gatesyn tools/equiv_netlist.tcl. EQUIV_NETLIST
# names the netlist, EQUIV_OUT the folder of the job, whose parent is the
# prover's working folder. EQUIV_REMOVED lists output ports taken off both
# sides and EQUIV_HELD the inputs held, as NAME=VALUE.

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set design_file [setting DESIGN_JSON   design.json]
set netlist     [setting EQUIV_NETLIST build/flow/route/thp_tributary.v]
set out_dir     [setting EQUIV_OUT     build/flow/equiv_routed]
set hints       [setting EQUIV_HINTS   build/flow/synth/stages]
set removed     [setting EQUIV_REMOVED ""]
set held        [setting EQUIV_HELD    ""]
set threads     [setting THREADS       4]
set lib_dir     $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

file mkdir $out_dir

# The prover takes paths from its working folder, the real folder above
# the job, and refuses any reached through a link. A normalized path has
# its links resolved but in the last part.
set work_dir [file dirname [file dirname [file normalize $out_dir/equiv.yaml]]]
proc below_work {path} {
    set full [file normalize $path]
    if {[string first $::work_dir/ $full] != 0} { error "equiv_netlist: $path lies outside $::work_dir" }
    string range $full [string length $::work_dir/] end
}

# ------------------------------------------------------------------------------
# Design files
# ------------------------------------------------------------------------------

# design.json names the top, its sources and its clocks ahead of the
# testbench's.
set channel [open $design_file r]
set text [read $channel]
close $channel
set text [string range $text 0 [expr {[string first "\"bench\"" $text] - 1}]]
regexp {"top"\s*:\s*"([^"]+)"} $text -> top
regexp {"files"\s*:\s*\[([^\]]*)\]} $text -> listed
set sources [regexp -all -inline {[^",\s]+} $listed]
set includes {}
if {[regexp {"inc"\s*:\s*\[([^\]]*)\]} $text -> listed]} {
    set includes [regexp -all -inline {[^",\s]+} $listed]
}
regexp {"clocks"\s*:\s*\[([^\]]*)\]} $text -> listed
set clocks [lmap {all port} [regexp -all -inline {"port"\s*:\s*"([^"]+)"} $listed] { set port }]
if {![llength $clocks]} { error "equiv_netlist: design.json names no clock" }

# ------------------------------------------------------------------------------
# Reference
# ------------------------------------------------------------------------------

# LVT comes first, since it sets the units; the register file comes last.
set libraries {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        lappend libraries [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
lappend libraries $lib_dir/fakeregfile_64x64.lib
foreach library $libraries { read_liberty $library }
set_thread_count $threads

set options [list -top $top]
foreach dir $includes { lappend options -include $dir }
read_rtl {*}$options {*}$sources
if {[llength $removed]} { remove_ports $removed }
write_reference -findings $out_dir/reference.findings $out_dir/reference.v

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

# A copy of the netlist in which the removed outputs are inner wires.
set channel [open $netlist r]
set text [read $channel]
close $channel
if {![regexp -indices "module\\s+$top\\s*\\((\[^;\]*)\\);" $text -> header]} {
    error "equiv_netlist: no module $top in $netlist"
}
set ports [lmap port [split [string range $text {*}$header] ","] { string trim $port }]
foreach port $removed {
    set index [lsearch -exact $ports $port]
    if {$index < 0} { error "equiv_netlist: $netlist has no port $port" }
    set ports [lreplace $ports $index $index]
    set declaration "(\n\\s*)output(\\s+(?:\\\[\[^\]\]+\\\]\\s*)?$port\\s*;)"
    if {[regsub $declaration $text {\1wire\2} text] != 1} {
        error "equiv_netlist: no single output declaration of $port in $netlist"
    }
}
set text [string replace $text {*}$header [join $ports ",\n    "]]
set copy $out_dir/[file tail $netlist]
set channel [open $copy w]
puts -nonewline $channel $text
close $channel

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------

# The clocks are asynchronous, so the pulse and crossing rule is off. The
# wall time is bounded because a netlist with a fault ran 12 minutes before
# it ended without an answer, where a good one takes under one.
set reference [below_work $out_dir/reference.v]
set boxes     [below_work $out_dir/reference.v.boxes]
set constants [join [lmap pair $held { string map {= ": "} $pair }] ", "]
set channel [open $out_dir/equiv.yaml w]
puts $channel "input_paths:"
puts $channel "  - \['$reference', '$boxes'\]"
puts $channel "  - \['[below_work $copy]', '$boxes'\]"
puts $channel "verilog_design1_top: '$top'"
puts $channel "verilog_design2_top: '$top'"
puts $channel "liberty_files: \[[join [lmap library $libraries { format '%s' $library }] {, }]\]"
puts $channel "mode: replace"
puts $channel "golden_x: free"
puts $channel "coarse_cells: true"
puts $channel "clock: \[[join [lmap clock $clocks { format '%s' $clock }] {, }]\]"
puts $channel "control_rule: off"
if {[llength $held]} { puts $channel "constants: {$constants}" }
if {[file isdirectory $hints]} { puts $channel "hints: \['[below_work $hints]'\]" }
puts $channel "threads: $threads"
puts $channel "budget_wall_s: 1200"
close $channel
puts "equiv_netlist: [below_work $out_dir/equiv.yaml], clocks [join $clocks { }], held [join $held { }], removed [join $removed { }]"
