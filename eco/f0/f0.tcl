# F0: E1 with ID revision 0x04 and a clock tree that meets the clock-path
# transition limit of F0's constraints at SS. Every F0 script sources
# flow/settings.tcl, eco/eco.tcl, eco/c0/c0.tcl, eco/d0/d0.tcl,
# eco/e0/e0.tcl, eco/e1/e1.tcl and then this file.

set f0_build build/f0
if {[info exists ::env(FLOW_F0_BUILD)]} {
    set f0_build $::env(FLOW_F0_BUILD)
}

set f0_setup_margin $d0_setup_margin
set f0_hold_margin $d0_hold_margin

# The tree step's changes are routed and finished as round 1, the repair
# step's on round 1 as round 2.
set f0_step tree
if {[info exists ::env(F0_STEP)]} {
    set f0_step $::env(F0_STEP)
}
set f0_route_dir [dict get {tree route repair route2} $f0_step]
set f0_round_dir [dict get {tree round1 repair round2} $f0_step]

set f0_sdc_func constraints/tilcara_f0_func.sdc
set f0_sdc_shift constraints/tilcara_f0_shift.sdc

# Fixes are sized for 55 ps at SS, so that the held routing of the new nets
# keeps 5 ps under the 60 ps limit.
set f0_aim 55.0

# new tree level
set f0_buffer BUFx12f_ASAP7_75t_L
set f0_cell_prefix f0_clkbuf_
set f0_net_prefix f0_clknet_

# Loads closer than this to each other (um) share a new buffer.
set f0_cluster_radius 40.0

# A new buffer stands this far along from the driver to its loads' centre.
# A net with one group of loads puts its buffer half way, so that the span's
# wire is shared between the two levels. Where the loads fall into several
# groups, a buffer near the driver adds less delay to its group, since the
# driver gains most of it back, but leaves a longer span behind it. Trials
# at 0.5, 0.3 and 0.15 (runs/f0_eco.rst) gave each fix 11 to 21 ps, 3 to 22
# ps and 0 to 32 ps of its own at SS, and at 0.15 far groups missed the limit
# (66 to 100 ps), so 0.3 is taken. F0_FRACTION repeats the trials.
set f0_fraction_single 0.5
set f0_fraction 0.3
if {[info exists ::env(F0_FRACTION)]} {
    set f0_fraction $::env(F0_FRACTION)
}

# New nets take the tree's non-default rule where the net they split has
# it. Without it (F0_NEW_NET_RULE=0, one trial at 0.15) the detoured nets
# came out shorter, but far groups still missed the limit, so the rule that
# the tree builder set is kept.
set f0_new_net_rule 1
if {[info exists ::env(F0_NEW_NET_RULE)]} {
    set f0_new_net_rule $::env(F0_NEW_NET_RULE)
}

# revision field: bit 10 to its TIEHI, bits 8 and 9 to their TIELO
set f0_revision 0x04
set f0_revision_bits {8 9 10}

# G0 runs these steps on a new layout, which has no revision field.
if {[info exists ::env(F0_REVISION_BITS)]} {
    set f0_revision_bits $::env(F0_REVISION_BITS)
}

# The clock-path transition limit of an SDC, in its own units
proc f0_sdc_limit {sdc} {
    set limit ""
    set file [open $sdc]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*set_max_transition\s+-clock_path\s+([0-9.]+)\s+\[all_clocks\]} $line -> value]} {
            set limit $value
        }
    }
    close $file
    if {$limit eq ""} {
        error "f0: $sdc sets no clock-path transition limit"
    }
    return $limit
}

# A routed database timed as sign-off times it, with F0's constraints: the
# functional mode at 1.0 ns and the shift mode, each at SS, FF and TT.
proc f0_timing {spef} {
    set ::clk_period $::c0_period
    uplevel #0 {set clock_tree_built 1}
    set_mode func
    define_corners {*}$::b0_scenes
    foreach scene $::b0_scenes {
        set tag [dict get $::b0_corner_tags $scene]
        set files [set ::${scene}_libraries]
        foreach library $::b0_vt_libraries {
            lappend files $::platform/lib/NLDM/asap7sc7p5t_[string map [list @ $tag] $library]
        }
        foreach file $files {
            read_liberty -corner $scene $file
        }
        set ::b0_files($scene) $files
    }
    set_mode shift
    foreach scene $::b0_scenes {
        define_scene shift_$scene -mode shift -liberty $::b0_files($scene)
    }
    set_mode func
    source $::platform/setRC.tcl
    if {$spef eq ""} {
        extract_parasitics -ext_model_file $::rc_rules
        set spef $::f0_build/$::f0_round_dir/tilcara.spef
        write_spef $spef
    }
    b0_parasitics $spef
    f0_constraints
}

# the shift SDC sets clk_period for itself, so the period is put back
proc f0_constraints {} {
    set period $::clk_period
    set_mode func
    uplevel #0 [list read_sdc $::f0_sdc_func]
    set_mode shift
    uplevel #0 [list read_sdc $::f0_sdc_shift]
    set ::clk_period $period
    set_mode func
    source $::platform/setRC.tcl
    set_wire_rc -signal -layer M4
    set_dont_use $::layout_dont_use
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    if {$::clk_period != $::c0_period} {
        error "the functional SDC left the period at $::clk_period, not $::c0_period"
    }
}

# worst slew of a pin at a scene, rise or fall
proc f0_slew {pin scene} {
    with_output_to_variable text [list report_slews -scenes $scene -digits 3 $pin]
    if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
        error "f0: no slew at [get_full_name $pin] ($scene)"
    }
    expr {max($rise, $fall)}
}

# Rise arrival midway between its early and late figure, "" if none
proc f0_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# Clock tree nets from the clock ports down through buffers, inverters and
# clock gates, root first, each as "net depth"
proc f0_tree_nets {{ports {clk reg_clk}}} {
    set block [ord::get_db_block]
    set work {}
    foreach port $ports {
        lappend work [list [[$block findBTerm $port] getNet] 0]
    }
    set nets {}
    set seen [dict create]
    while {[llength $work]} {
        lassign [lindex $work 0] net depth
        set work [lrange $work 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        lappend nets [list $net $depth]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend work [list [$output getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return $nets
}

# Centre of an iterm's shapes in um
proc f0_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [expr {double($x) / $::e0_dbu}] [expr {double($y) / $::e0_dbu}]
}

# The timer's name of an iterm
proc f0_pin_name {iterm} {
    return "[f0_cell_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
}

proc f0_cell_name {inst} {
    string map {\\[ [ \\] ]} [$inst getName]
}

# Loads grouped by single linkage within the cluster radius, as lists of
# {iterm x y}
proc f0_clusters {loads} {
    set clusters {}
    foreach load $loads {
        set joined {}
        set rest {}
        foreach cluster $clusters {
            set near 0
            foreach member $cluster {
                if {abs([lindex $member 1] - [lindex $load 1]) + abs([lindex $member 2] - [lindex $load 2]) <= $::f0_cluster_radius} {
                    set near 1
                    break
                }
            }
            if {$near} {
                set joined [concat $joined $cluster]
            } else {
                lappend rest $cluster
            }
        }
        lappend joined $load
        set clusters [concat $rest [list $joined]]
    }
    return $clusters
}

# every register clock pin's rise arrival at SS, TT and FF
proc f0_write_arrivals {file} {
    set out [open $file w]
    puts $out "# rise arrival (ps) at each register clock pin: SS TT FF"
    foreach pin [all_registers -edge_triggered -clock_pins] {
        puts $out "[get_full_name $pin] [f0_arrival $pin slow] [f0_arrival $pin typical] [f0_arrival $pin fast]"
    }
    close $out
}

# rise arrival at SS and FF of every input pin of the tree's buffers and gates
proc f0_write_tree_arrivals {file} {
    set out [open $file w]
    puts $out "# rise arrival (ps) at each tree buffer and clock gate input: SS FF"
    foreach entry [f0_tree_nets] {
        foreach iterm [[lindex $entry 0] getITerms] {
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
                set pin [get_pins [f0_pin_name $iterm]]
                puts $out "[f0_pin_name $iterm] [f0_arrival $pin slow] [f0_arrival $pin fast]"
            }
        }
    }
    close $out
}

# timer names of the sinks (register and macro clock pins) below a clock port
proc f0_sinks {port} {
    set names [dict create]
    foreach entry [f0_tree_nets [list $port]] {
        foreach iterm [[lindex $entry 0] getITerms] {
            if {[$iterm isInputSignal] && ![regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
                dict set names [f0_pin_name $iterm] 1
            }
        }
    }
    return $names
}

# E0's bins of routed M1 and M2, leaving out the named nets' own wires, so
# that a tree buffer's pins are judged against other nets' wiring alone
proc f0_wire_bins {skip} {
    set bins [dict create]
    set size [expr {2 * $::e0_dbu}]
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [dict exists $skip [$net getName]]} {
            continue
        }
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    continue
                }
                set layer [[$via getBottomLayer] getName]
            } else {
                set layer [[$shape getTechLayer] getName]
            }
            if {$layer ni {M1 M2}} {
                continue
            }
            set level [string index $layer 1]
            for {set column [expr {[$shape xMin] / $size}]} {$column <= [$shape xMax] / $size} {incr column} {
                for {set row [expr {[$shape yMin] / $size}]} {$row <= [$shape yMax] / $size} {incr row} {
                    dict lappend bins "$level $column $row" [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
        }
    }
    return $bins
}
