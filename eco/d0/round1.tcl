# D0's functional ECO on C0's final database: the two STATUS flops with
# their set and clear logic, the two read bits and the ID bits, added in
# fill sites beside the register block and routed; then setup and hold
# repair on what the patch touched.
source [file join [file dirname [info script]] .. .. flow settings.tcl]
source [file join [file dirname [info script]] .. eco.tcl]
source [file join [file dirname [info script]] .. c0 c0.tcl]
source [file join [file dirname [info script]] d0.tcl]

set round round1
set out $d0_build/$round
file mkdir $out
set reports $out/reports
file mkdir $reports

read_db $c0_build/final.odb
eco_read_vt_lef
c0_timing $c0_build/final/tilcara.spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set summary [open $out/summary.txt w]
puts $summary "round $round"
puts $summary "from $c0_build/final.odb"
puts $summary "period_ps $clk_period"
b0_figures $summary before
set c0 [b0_cells]
puts $summary "placed_cells [dict size $c0]"

# C0's signals, each checked against its driver
set nets [dict create]
dict for {signal entry} $d0_c0_nets {
    lassign $entry name master
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "d0: C0 has no net $name ($signal)"
    }
    set driver [d0_driver $net]
    if {$driver eq "" || [[[$driver getInst] getMaster] getName] ne $master} {
        error "d0: net $name ($signal) is not driven by a $master"
    }
    dict set nets $signal $net
}

set fill_before 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        incr fill_before
    }
}
remove_fillers
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental -allow_congestion

# new nets: one for each gate's output and each flop's QN
foreach {name master pins} $d0_gates {
    dict set nets $name [odb::dbNet_create $block ${d0_net_prefix}$name]
}
dict for {name entry} $d0_flops {
    dict set nets ~$name [odb::dbNet_create $block ${d0_net_prefix}${name}_n]
}

# gates, in the table's order, each placed at its neighbours' mean
set added {}
foreach {name master pins} $d0_gates {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster ${master}_ASAP7_75t_L] $d0_prefix$name]
    foreach {pin signal} $pins {
        set net [d0_net $signal $nets]
        if {[string index $signal 0] eq "="} {
            set register [$block findInst [string range $signal 1 end]]
            [$register findITerm D] disconnect
            [$register findITerm D] connect [dict get $nets $name]
        }
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm Y] connect [dict get $nets $name]
    lassign [d0_target $inst] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend added [list $inst $name]
}

# flops, on the clock leaf and scan enable of the neighbour register
set neighbour [$block findInst $d0_clock_neighbour]
set clock_net [[$neighbour findITerm CLK] getNet]
set enable_net [[$neighbour findITerm SE] getNet]
dict for {name entry} $d0_flops {
    lassign $entry register next
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] $register]
    [$inst findITerm D] connect [dict get $nets $next]
    [$inst findITerm QN] connect [dict get $nets ~$name]
    [$inst findITerm CLK] connect $clock_net
    [$inst findITerm SE] connect $enable_net
    lassign [d0_target $inst] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend added [list $inst $name]
}

# Scan: each new flop goes into a different clk chain of the shortest
# length, after the member nearest to it, so that the chains stay within
# one flop of each other.
set chains [d0_chains]
set lengths [lmap flops [lrange $chains 0 end-1] {llength $flops}]
set shortest [tcl::mathfunc::min {*}$lengths]
set used {}
set successors {}
dict for {name entry} $d0_flops {
    set inst [$block findInst [lindex $entry 0]]
    lassign [d0_centre $inst] x y
    set best ""
    for {set chain 0} {$chain < [llength $lengths]} {incr chain} {
        if {[lindex $lengths $chain] != $shortest || $chain in $used} {
            continue
        }
        set flops [lindex $chains $chain]
        for {set index 0} {$index < [llength $flops] - 1} {incr index} {
            lassign [d0_centre [lindex $flops $index]] member_x member_y
            set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $chain $index]
            }
        }
    }
    if {$best eq ""} {
        error "d0: no chain of $shortest flops is left for [$inst getName]"
    }
    lassign $best distance chain index
    set successor [lindex [lindex $chains $chain] [expr {$index + 1}]]
    set shift_net [[$successor findITerm SI] getNet]
    [$successor findITerm SI] disconnect
    [$inst findITerm SI] connect $shift_net
    [$successor findITerm SI] connect [[$inst findITerm QN] getNet]
    lappend used $chain
    lappend successors [$successor getName]
    puts $summary [format "scan_insert %s chain %d after %s before %s distance_um %.1f" [$inst getName] $chain \
        [[lindex [lindex $chains $chain] $index] getName] [$successor getName] [expr {double($distance) / $dbu}]]
}
global_connect

# Only the new cells move: every placed cell of C0 is locked.
eco_legalize $c0
set changes [eco_changes $c0 [b0_cells]]
foreach figure {resized swapped removed moved} {
    if {[dict get $changes $figure]} {
        error "d0: the patch $figure [dict get $changes $figure] cells of C0"
    }
}

set patch [open $out/patch.txt w]
puts $patch "# generated by eco/d0/round1.tcl: the patch's cells as placed, name master function x y (um)"
foreach entry $added {
    lassign $entry inst name
    lassign [$inst getLocation] x y
    puts $patch [format "%s %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] $name \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $patch

# Every net on a new cell is routed again, the clock leaf too.
set names [lmap entry $added {[lindex $entry 0] getName}]
set band [c0_band_nets $names]
set rerouted [eco_unroute $names]
if {[$clock_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$clock_net getWire]
    incr rerouted
}
global_connect
global_route -end_incremental
eco_route_and_check $round $out $summary

set fill_after 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        incr fill_after
    }
}
eco_write $out
lassign [b0_figures $summary after_patch] setup_failing hold_failing

# Setup and hold repair on the patch's paths, if any misses its aim
set start [b0_cells]
set repair_setup [expr {[worst_slack -max -scene slow] < $d0_setup_margin}]
if {$repair_setup || [llength $hold_failing]} {
    remove_fillers
    foreach {layers adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layers $adjustment
    }
    global_route -start_incremental -allow_congestion
    if {$repair_setup} {
        repair_timing -setup -setup_margin $d0_setup_margin {*}[tool_args ECO_SETUP_ARGS]
    }
    repair_timing -hold -hold_margin $d0_hold_margin {*}[tool_args ECO_HOLD_ARGS]
    eco_legalize $start
    set repair [eco_changes $start [b0_cells]]
    set rewire [dict get $repair rewire]
    set band [expr {$band + [c0_band_nets $rewire]}]
    set rerouted [expr {$rerouted + [eco_unroute $rewire]}]
    global_connect
    global_route -end_incremental
    eco_route_and_check ${round}_repair $out $summary
    set fill_after 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            incr fill_after
        }
    }
    eco_write $out
}

# D0 against C0
set total [eco_changes $c0 [b0_cells]]
foreach figure {resized swapped added removed moved} {
    puts $summary "cells_$figure [dict get $total $figure]"
}
if {[dict get $total moved] || [dict get $total removed]} {
    error "d0: C0's cells moved or were removed by the repair"
}
puts $summary "fill_before $fill_before"
puts $summary "fill_after $fill_after"
puts $summary "nets_rerouted $rerouted"
puts $summary "nets_rerouted_meter_band $band"
set touched [expr {[llength [dict get $total changed]] + [dict get $total removed]}]
puts $summary "d0_touched $touched"
puts $summary [format "d0_touched_pct %.2f" [expr {100.0 * $touched / [dict size $c0]}]]
lassign [b0_figures $summary after] setup_failing hold_failing

# the stitch record, from the chains as they stand
set chains [d0_chains]
d0_write_stitch_record $chains $out/scan_stitch.log
set flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr flops
    }
}
set chained [tcl::mathop::+ {*}[lmap chain $chains {llength $chain}]]
if {$chained != $flops} {
    error "d0: the chains hold $chained flops of $flops"
}

# slack of the paths that end at the patch's registers, the read bits that
# it feeds and the chain stages after the new flops
set registers [concat [lmap {name entry} $d0_flops {lindex $entry 0}] $successors \
    {u_regs.read_hold[4]$_DFFE_PP_ u_regs.read_hold[5]$_DFFE_PP_ u_regs.read_hold[8]$_DFFE_PP_ u_regs.read_hold[9]$_DFFE_PP_}]
set ends [get_pins -of_objects [get_cells $registers] -filter "direction == input"]
foreach mode {func shift} {
    foreach scene $b0_scenes {
        set name [expr {$mode eq "func" ? $scene : "shift_$scene"}]
        foreach {kind delay} {setup max hold min} {
            set paths [find_timing_paths -path_delay $delay -scenes $name -to $ends -group_path_count 1]
            if {![llength $paths]} {
                error "d0: no $kind path ends at the patch's registers in $name"
            }
            puts $summary [format "patch_%s_wns_%s_%s_ps %.1f" $kind $mode $scene [get_property [lindex $paths 0] slack]]
        }
    }
}
close $summary
puts "$round: after the patch, setup misses in \"$setup_failing\", hold misses in \"$hold_failing\""
