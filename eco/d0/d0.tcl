# D0: C0 with STATUS bits 4 and 5, made from C0's final database by a
# functional ECO. Every D0 script sources flow/settings.tcl, eco/eco.tcl,
# eco/c0/c0.tcl and then this file.

set d0_build build/d0
if {[info exists ::env(FLOW_D0_BUILD)]} {
    set d0_build $::env(FLOW_D0_BUILD)
}

# Repairs on the patch's nets aim at the C0 rounds' margins.
set d0_setup_margin $c0_setup_margin
set d0_hold_margin $c0_hold_margin

# Signals of C0 that the patch reads, by the net that carries each in C0's
# final database and the master of that net's driver, which the patch
# checks before it connects anything. Synthesis folded the core-side
# resets into the register block's write enable, as it does in D0.
set d0_c0_nets {
    pending         {u_regs._0311_ INVx1_ASAP7_75t_L}
    no_side_reset   {u_regs._0554_ INVx1_ASAP7_75t_L}
    write           {u_regs._0555_ AND3x2_ASAP7_75t_L}
    high_zero       {u_regs._0315_ AND4x2_ASAP7_75t_L}
    write_high_zero {u_regs._0816_ AND2x2_ASAP7_75t_L}
    low_status      {u_regs._0356_ AND2x2_ASAP7_75t_L}
    low_zero        {u_regs._0320_ AND2x2_ASAP7_75t_L}
    middle_zero     {u_regs._0325_ AND2x2_ASAP7_75t_L}
    middle_ones     {u_regs._0314_ NOR2x1_ASAP7_75t_L}
    no_core_reset   {net3365 INVx8_ASAP7_75t_L}
}
# pending          access_pending
# no_side_reset    neither core_reset nor reg_reset_core
# write            write_enable (perform && access_write)
# high_zero        access_address[7:4] == 0
# write_high_zero  write_enable && access_address[7:4] == 0
# low_status       access_address[3:0] == 1
# low_zero         access_address[1:0] == 0
# middle_zero      access_address[3:2] == 0
# middle_ones      access_address[3:2] == 3
# no_core_reset    a leaf of the core reset's buffer tree, inverted

# The new registers, named as D0's synthesis names them
set d0_flops {
    advance_ignored {u_regs.advance_ignored$_DFFE_PP_ advance_next}
    install_ignored {u_regs.install_ignored$_DFFE_PP_ install_next}
}

# The patch's gates, each driving a net named after it. An input is a
# signal above, another gate, "~REGISTER" for a register's QN (every scan
# flop has QN only) or "=REGISTER" for the net on the register's D pin in
# C0; a gate with such an input drives that D pin in its place.
set d0_gates {
    perform         AND2x2  {A pending B no_side_reset}
    status_write_n  NAND2x1 {A write_high_zero B low_status}
    advance_clear   NOR2x1  {A status_write_n B ~u_regs.access_data[4]$_DFFE_PP_}
    install_clear   NOR2x1  {A status_write_n B ~u_regs.access_data[5]$_DFFE_PP_}
    advance_keep    NOR2x1  {A ~advance_ignored B advance_clear}
    install_keep    NOR2x1  {A ~install_ignored B install_clear}
    advance_idle    AND3x1  {A ~u_rate.advance_step[0]$_DFFE_PP_ B ~u_rate.advance_step[1]$_DFFE_PP_ C ~u_rate.init_busy$_DFFE_PP_}
    advance_refused NOR2x1  {A ~u_regs.advance_start$_DFF_P_ B advance_idle}
    install_busy    INVx1   {A ~u_token.install_busy$_DFFE_PP_}
    install_refused AND5x1  {A write B high_zero C low_zero D middle_ones E install_busy}
    advance_next    OA21x2  {A1 advance_refused A2 advance_keep B no_core_reset}
    install_next    OA21x2  {A1 install_refused A2 install_keep B no_core_reset}
    status_read_n   NAND3x1 {A perform B high_zero C low_status}
    advance_read    NOR2x1  {A status_read_n B ~advance_ignored}
    install_read    NOR2x1  {A status_read_n B ~install_ignored}
    id_read         AND4x1  {A perform B high_zero C middle_zero D low_zero}
    id_read_n       INVx1   {A id_read}
    read_bit4       OR2x2   {A =u_regs.read_hold[4]$_DFFE_PP_ B advance_read}
    read_bit5       OR2x2   {A =u_regs.read_hold[5]$_DFFE_PP_ B install_read}
    read_bit8       AND2x2  {A =u_regs.read_hold[8]$_DFFE_PP_ B id_read_n}
    read_bit9       OR2x2   {A =u_regs.read_hold[9]$_DFFE_PP_ B id_read}
}
# advance_clear    STATUS write with data bit 4 set
# advance_idle     no advance in progress and no clear after reset
# advance_refused  the rate stage refuses advance_start
# install_refused  KEY_INSTALL write while an install is busy
# advance_next     next state of advance_ignored: set, kept or cleared
# advance_read     STATUS read with advance_ignored set
# id_read          ID read, whose bits 15:8 change from 0x01 to 0x02

# The flops take their clock and scan enable from this register of the
# register block's core side, which is on an ungated clk leaf.
set d0_clock_neighbour {u_regs.reset_seen$_DFFE_PP_}

# Nets with more pins than this are left out of a new cell's target place.
set d0_place_fanout 20

# Prefixes of the patch's cells and nets, which must differ, since a
# netlist may not give a cell and a net one name
set d0_prefix u_regs.eco_
set d0_net_prefix u_regs.eco_net_

# The net of a signal of the table, for a gate's input
proc d0_net {signal nets} {
    set block [ord::get_db_block]
    if {[dict exists $nets $signal]} {
        return [dict get $nets $signal]
    }
    if {[string index $signal 0] eq "~"} {
        set inst [$block findInst [string range $signal 1 end]]
        if {$inst eq "NULL"} {
            error "d0: no register [string range $signal 1 end]"
        }
        return [[$inst findITerm QN] getNet]
    }
    if {[string index $signal 0] eq "="} {
        set inst [$block findInst [string range $signal 1 end]]
        if {$inst eq "NULL"} {
            error "d0: no register [string range $signal 1 end]"
        }
        return [[$inst findITerm D] getNet]
    }
    error "d0: the patch names an unknown signal $signal"
}

# The driver of a net: an output iterm, or "" for a port
proc d0_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Place of an instance's centre, in DBU
proc d0_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A new cell's target: the mean place of the placed cells on its nets,
# leaving out wide nets such as the clock, reset and scan enable leaves.
proc d0_target {inst} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $::d0_place_fanout} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} {
                continue
            }
            lassign [d0_centre $neighbour] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {!$count} {
        error "d0: [$inst getName] has no placed neighbour"
    }
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# The scan chains of the database: for each scan_in port, its flops in
# order, followed through the hold buffers that shift repair put between
# them (buffers and the inverter pairs of repair). Returns a list of chains, each a list of flop instances.
proc d0_chains {} {
    set block [ord::get_db_block]
    set chains {}
    for {set chain 0} {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {incr chain} {
        set flops {}
        set net [$port getNet]
        while {$net ne "NULL"} {
            set next ""
            set work [list $net]
            while {[llength $work] && $next eq ""} {
                set work [lassign $work current]
                foreach iterm [$current getITerms] {
                    set inst [$iterm getInst]
                    set master [[$inst getMaster] getName]
                    set pin [[$iterm getMTerm] getName]
                    if {[string match SDFH* $master] && $pin eq "SI"} {
                        set next $inst
                        break
                    }
                    if {[regexp {^(BUF|INV|HB)} $master] && [$iterm isInputSignal]} {
                        lappend work [[$inst findITerm Y] getNet]
                    }
                }
            }
            if {$next eq ""} {
                break
            }
            if {[lsearch -exact $flops $next] >= 0} {
                error "d0: chain $chain meets [$next getName] twice"
            }
            lappend flops $next
            set net [[$next findITerm QN] getNet]
        }
        lappend chains $flops
    }
    return $chains
}

# The stitch record, in the form that the stitch stage writes
proc d0_write_stitch_record {chains file} {
    set out [open $file w]
    set index 0
    foreach flops $chains {
        puts $out "scan_stitch: chain $index has [llength $flops] flops"
        incr index
    }
    close $out
}
