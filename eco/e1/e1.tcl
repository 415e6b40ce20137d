# E1: E0 with STATUS bit 6 for held verdicts and ID revision 0x03, made in
# metal and vias alone from E0's spare cells. Every E1 script sources
# flow/settings.tcl, eco/eco.tcl, eco/c0/c0.tcl, eco/d0/d0.tcl,
# eco/e0/e0.tcl and then this file.

set e1_build build/e1
if {[info exists ::env(FLOW_E1_BUILD)]} {
    set e1_build $::env(FLOW_E1_BUILD)
}

set e1_setup_margin $d0_setup_margin
set e1_hold_margin $d0_hold_margin

# Cut points in E0, each found from a port, a register or a gate of D0's
# patch:
#   verdict_valid   input of the buffer that drives the verdict_valid port
#   verdict_ready   output of the buffer on the verdict_ready port
#   status_write_n  D0's STATUS write term, low in the cycle of a write
#   data_6_n        QN of access_data[6], the write data's bit 6 inverted
#   status_read_n   D0's STATUS read term, low in the cycle of a read
#   no_core_reset   the core reset leaf that clears bits 4 and 5, inverted
#   read_6          the D net of read_hold[6] in E0
set e1_registers {
    data       {u_regs.access_data[6]$_DFFE_PP_}
    read       {u_regs.read_hold[6]$_DFFE_PP_}
    bit_4_next {u_regs.eco_advance_next}
    write_term {u_regs.eco_status_write_n}
    read_term  {u_regs.eco_status_read_n}
}

# The change's gates, by cluster side, each driving a net named after it.
# An input is a cut point above, another gate, or held_n (the bit's flop
# QN). The flop holds the bit's true value, so its QN is the bit inverted.
#   set         verdict_valid high and verdict_ready low
#   clear       STATUS write with data bit 6 set
#   keep        the bit is set and not cleared in this cycle
#   next        (set or keep) and not in core reset: the flop's D
#   read_6_new  read_6, or the bit in a STATUS read: read_hold[6]'s D
set e1_gates {
    valid_n    port      INVx1   {A verdict_valid}
    set        port      NOR2x1  {A valid_n B verdict_ready}
    clear      registers NOR2x1  {A status_write_n B data_6_n}
    keep       registers NOR2x1  {A held_n B clear}
    next_n     registers AOI22x1 {A1 no_core_reset A2 set B1 no_core_reset B2 keep}
    next       registers INVx1   {A next_n}
    read_6_n   registers INVx1   {A read_6}
    read_6_new registers OAI22x1 {A1 status_read_n A2 held_n B1 read_6_n B2 read_6_n}
}

# names of the change's nets
set e1_net_prefix u_regs.verdict_held_net_

# revision field: bit 8 moves from its TIELO to its TIEHI
set e1_revision_bit 8

# the RTL register that the spare flop becomes
set e1_register {u_regs.verdict_held$_DFFE_PP_}

# The driver of a port's net, or the load of an input port's net, which
# must be a single buffer
proc e1_port_buffer {port side} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port] getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
        error "e1: port $port has [llength $iterms] cell pins, not one buffer"
    }
    set inst [[lindex $iterms 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
        error "e1: port $port meets [[$inst getMaster] getName], not a buffer"
    }
    return $inst
}

# Every signal and clock net's pins, as a dict from net name to a sorted list
proc e1_connections {} {
    set result [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set result [$net getName] [lsort $pins]
    }
    return $result
}

# Every instance, fill and taps included, with master and place
proc e1_instances {} {
    set result [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set result [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $result
}

# True if a clock net is reached from the clk port through buffers and
# inverters alone, that is, no clock gate lies on its way
proc e1_ungated_clk {net} {
    set block [ord::get_db_block]
    set root [[$block findBTerm clk] getNet]
    for {set depth 0} {$depth < 40} {incr depth} {
        if {$net eq $root} {
            return 1
        }
        set driver [d0_driver $net]
        if {$driver eq ""} {
            return 0
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}

# Manhattan distance in um between two DBU points
proc e1_distance {a b} {
    expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($::e0_dbu)}
}

# Flops in the chains that are not unused spares
proc e1_chained_flops {} {
    set flops 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && ![e0_unused_spare $inst]} {
            incr flops
        }
    }
    return $flops
}

# A name as the timer's object queries take it, brackets escaped
proc e1_sta_name {name} {
    regsub -all {\\?([][])} $name {\\\1} name
    return $name
}

# Slack of the paths from the verdict_ready port and into the verdict_valid
# port in functional mode, whose nets the change loads
proc e1_port_figures {file label} {
    foreach scene $::b0_scenes {
        foreach {kind delay} {setup max hold min} {
            foreach {name option port} {ready -from verdict_ready valid -to verdict_valid} {
                set paths [find_timing_paths -path_delay $delay -scenes $scene $option [get_ports $port] -group_path_count 1]
                if {![llength $paths]} {
                    error "e1: no $kind path $option $port at $scene"
                }
                puts $file [format "%s_port_%s_%s_%s_ps %.1f" $label $name $kind $scene [get_property [lindex $paths 0] slack]]
            }
        }
    }
}
