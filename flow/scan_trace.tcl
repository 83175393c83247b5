# ------------------------------------------------------------------------------
# scan_trace.tcl
# Scan chain order traced on the final database
# ------------------------------------------------------------------------------

# Each chain is followed from scan_in[N] to scan_out[N] past the buffers
# that repair and hold fixing put on it. The list has the stitch's form, for
# the shift simulation.

# The base's final database, or another layout's (SCAN_DB)
set scan_db $::env(FLOW_OUT)/final/$::env(DESIGN_NAME).odb
if {[info exists ::env(SCAN_DB)]} { set scan_db $::env(SCAN_DB) }
read_db $scan_db
set block [ord::get_db_block]

set scan_max_chain 600
set scan_ports     64

proc is_buffer {master}   { regexp {^(BUF|CKBUF|HB[0-9])} [$master getName] }
proc is_inverter {master} { regexp {^(INV|CKINV)} [$master getName] }
proc is_scan_flop {master} { regexp {^SDF[HL]x} [$master getName] }

# ==============================================================================
# Tracing
# ==============================================================================

# Scan inputs and scan output ports that a net reaches through buffers and
# inverters, as {kind object inversions cells}.
proc scan_loads {net} {
    set found {}
    set pending [list [list $net 0 0]]
    while {[llength $pending]} {
        lassign [lindex $pending end] net inverted cells
        set pending [lrange $pending 0 end-1]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]]} {
                lappend found [list port $bterm $inverted $cells]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            if {[is_scan_flop $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst $inverted $cells]
            } elseif {[is_buffer $master] || [is_inverter $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output eq "NULL"} continue
                lappend pending [list $output [expr {$inverted ^ [is_inverter $master]}] [expr {$cells + 1}]]
            }
        }
    }
    return $found
}

# The clock port and edge of a flip-flop, back through the tree's buffers,
# inverters and clock gates.
proc flop_clock {inst} {
    regexp {^SDF([HL])x} [[$inst getMaster] getName] -> edge
    set inverted [expr {$edge eq "L"}]
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] [expr {$inverted ? "fall" : "rise"}]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set master [$driver getMaster]
        if {[string match ICG* [$master getName]]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[is_buffer $master] || [is_inverter $master]} {
            set inverted [expr {$inverted ^ [is_inverter $master]}]
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    error "scan_trace: no clock port found for [$inst getName]"
}

# ==============================================================================
# Chains
# ==============================================================================

set flops [dict create]
foreach inst [$block getInsts] {
    if {[is_scan_flop [$inst getMaster]]} { dict set flops [$inst getName] 0 }
}
if {![dict size $flops]} { error "scan_trace: no scan flip-flops in the final database" }

set chains {}
set between 0
for {set port 0} {$port < $scan_ports} {incr port} {
    set bterm [$block findBTerm "scan_in\[$port\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "scan_trace: scan_in\[$port\] is missing or open"
    }
    set net [$bterm getNet]
    set chain {}
    set inversions 0
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            error "scan_trace: chain $port reaches [llength $loads] scan inputs after [llength $chain] flip-flops"
        }
        lassign [lindex $loads 0] kind object inverted cells
        incr inversions $inverted
        incr between $cells
        if {$kind eq "port"} {
            if {[$object getName] ne "scan_out\[$port\]"} {
                error "scan_trace: chain $port ends at [$object getName]"
            }
            break
        }
        set flop [$object getName]
        if {[dict get $flops $flop]} { error "scan_trace: $flop is reached twice" }
        dict set flops $flop 1
        lappend chain $object
        set net [[$object findITerm QN] getNet]
        if {$net eq "NULL"} { error "scan_trace: $flop has no output net" }
    }

    if {![llength $chain]} { error "scan_trace: chain $port is empty" }
    if {[llength $chain] > $scan_max_chain} { error "scan_trace: chain $port holds [llength $chain]" }
    set domain [flop_clock [lindex $chain 0]]
    foreach inst $chain {
        if {[flop_clock $inst] ne $domain} {
            error "scan_trace: chain $port mixes [join $domain { }] with [join [flop_clock $inst] { }] at [$inst getName]"
        }
    }

    # The shift testbench counts one inversion a stage. An odd number of
    # further inverters would flip the chain's output against it.
    if {$inversions % 2} {
        error "scan_trace: chain $port passes an odd number of inverters besides its flip-flops"
    }
    lappend chains [list $port $domain $chain]
}

set missed [dict keys [dict filter $flops value 0]]
if {[llength $missed]} {
    error "scan_trace: [llength $missed] scan flip-flops lie on no chain, first [lindex $missed 0]"
}

# ==============================================================================
# Chain list
# ==============================================================================

set channel [open $::env(SCAN_CHAINS) w]
puts $channel "# port\tclock\tedge\tposition\tinstance"
set longest 0
foreach entry $chains {
    lassign $entry port domain chain
    set position 0
    foreach inst $chain {
        puts $channel "$port\t[join $domain \t]\t[incr position]\t[$inst getName]"
    }
    set longest [expr {max($longest, [llength $chain])}]
    puts "scan_trace: chain $port, [join $domain { }], [llength $chain] flip-flops"
}
close $channel
puts "scan_trace: [llength $chains] chains, [dict size $flops] flip-flops, longest $longest"
puts "scan_trace: $between buffers and inverters between the stages"
