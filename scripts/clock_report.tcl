# ------------------------------------------------------------------------------
# clock_report.tcl
# Insertion delay and port register spread by clock
# ------------------------------------------------------------------------------

# Sourced into a stage session with the clocks propagated and out_dir set.
# Writes clocks.rpt there.

# Latency of a clock pin at the rising edge, midway between the early and
# the late arrival, in ps; empty where the clock does not reach it.
proc pin_latency {pin clock scene} {
    tee -quiet -variable text [list report_arrival -scene $scene -digits 3 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0} { return "" }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    expr {($early + $late) / 2}
}

# Latencies of the rising-edge flip-flops as a dict of pin name and ps.
proc register_latencies {clock scene} {
    set latencies [dict create]
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match ICG* $cell] || $cell eq $::env(MACRO_CELL)} continue
        set latency [pin_latency $pin $clock $scene]
        if {$latency ne ""} { dict set latencies [get_full_name $pin] $latency }
    }
    return $latencies
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# ==============================================================================
# Registers at the ports
# ==============================================================================

# The ports with a budget in the functional mode. scan_en is held by case
# analysis and the resets enter their synchronizers under a bound of their
# own, so neither counts.
set unbudgeted {scan_en core_rst_n reg_rst_n}
set budget_inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni $unbudgeted} { lappend budget_inputs $port }
}

set port_registers [dict create]
foreach pin [get_fanout -from $budget_inputs -endpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    set instance [get_full_name [get_cells -of_objects $pin]]
    dict set port_registers $instance 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    set instance [get_full_name [get_cells -of_objects $pin]]
    dict set port_registers $instance 1
}

# ==============================================================================
# Report
# ==============================================================================

# The registers at the ports may stand 5% of the period or 30 ps from the
# mean, whichever is more.
set means [dict create]
set channel [open $out_dir/clocks.rpt w]
puts $channel [format "%-9s %-6s %7s %7s %7s %7s %6s %7s %7s %7s" \
    clock scene sinks min mean max spread ports worst limit]
foreach clock {core_clk reg_clk} {
    set period [get_property [get_clocks $clock] period]
    set limit [expr {max(0.05 * $period, 30.0)}]
    foreach scene {ss ff} {
        set latencies [register_latencies $clock $scene]
        set values [dict values $latencies]
        set average [mean $values]
        dict set means $clock $scene $average
        set worst 0.0
        set ports 0
        set worst_pin ""
        dict for {pin latency} $latencies {
            set instance [string range $pin 0 [expr {[string last / $pin] - 1}]]
            if {![dict exists $port_registers $instance]} continue
            incr ports
            if {abs($latency - $average) > $worst} {
                set worst [expr {abs($latency - $average)}]
                set worst_pin $pin
            }
        }
        set low  [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set line [format "%-9s %-6s %7d %7.1f %7.1f %7.1f %6.1f %7d %7.1f %7.1f" \
            $clock $scene [llength $values] $low $average $high [expr {$high - $low}] \
            $ports $worst $limit]
        puts $channel $line
        puts "clocks: $line $worst_pin"
    }
}

# The register files' clock pins against the core_clk registers' mean.
puts $channel ""
puts $channel [format "%-48s %-6s %9s %9s" "register file clock pin" scene latency "from mean"]
set macro_pins [get_pins -of_objects [get_cells -filter "ref_name == $::env(MACRO_CELL)" *] -filter "direction == input && is_clock"]
foreach scene {ss ff} {
    set average [dict get $means core_clk $scene]
    foreach pin $macro_pins {
        set latency [pin_latency $pin core_clk $scene]
        if {$latency eq ""} continue
        puts $channel [format "%-48s %-6s %9.1f %9.1f" [get_full_name $pin] $scene $latency \
            [expr {$latency - $average}]]
    }
}

puts $channel ""
tee -quiet -variable text { report_clock_skew }
puts $channel $text
close $channel
