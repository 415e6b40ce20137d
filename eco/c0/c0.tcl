# C0: the 1 GHz grade, made from A0's released database by timing ECO
# rounds. Every C0 script sources flow/settings.tcl, eco/eco.tcl and then
# this file.

set c0_build build/c0
if {[info exists ::env(FLOW_C0_BUILD)]} {
    set c0_build $::env(FLOW_C0_BUILD)
}

# The packet clock's period (ps), which the functional SDC reads.
set c0_period 1000

# The rounds aim past sign-off's zero by a few ps: on A0 the flow read setup
# 2.4 ps below sign-off's figure at 1.2 ns. Hold is aimed at B0's margin.
set c0_setup_margin 5
set c0_hold_margin $b0_hold_margin

# Budgets against A0: instances touched over all rounds, and the SLVT share.
set c0_touch_share 0.05
set c0_slvt_share 0.35

# A swap to SLVT is taken to save this share of a stage's delay when the
# swaps for a path are chosen; the cells' tables at SS give 0.2 to 0.3, and
# each pass times the design again, so the share only sets how many cells a
# pass takes.
set c0_swap_gain 0.25

# Most passes of path-based swaps in one round.
set c0_swap_passes 30

# A0's database at C0's period, timed as sign-off times it.
proc c0_timing {spef} {
    set ::clk_period $::c0_period
    b0_timing $spef
    if {$::clk_period != $::c0_period} {
        error "the functional SDC left the period at $::clk_period, not $::c0_period"
    }
}

# The SLVT twin of an LVT master, or "" where there is none. Clock gates
# keep their cells, whose model the reset and scan scripts take from the
# project.
proc c0_slvt_master {master} {
    if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base] || [string match ICG* $base]} {
        return ""
    }
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$twin eq "NULL"} {
        return ""
    }
    return [$twin getName]
}

# The cells of a late path with the delay of each, from its input pin to its
# output pin: a list of {delay instance master}. The launching register's
# clock-to-output and the capturing register are not among them.
proc c0_path_stages {path} {
    set stages {}
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set instance ""
        if {![catch {get_property $pin instance} found] && $found ne ""} {
            set instance [get_full_name $found]
        }
        if {$previous ne "" && $instance ne ""} {
            lassign $previous previous_instance previous_arrival previous_direction
            if {$previous_instance eq $instance && $previous_direction eq "input" &&
                [get_property $pin direction] eq "output"} {
                lappend stages [list [expr {$arrival - $previous_arrival}] $instance \
                    [get_property [get_cells $instance] ref_name]]
            }
        }
        set direction ""
        catch {set direction [get_property $pin direction]}
        set previous [list $instance $arrival $direction]
    }
    return $stages
}

# Late paths under the margin at a scene, one to each end, worst first.
proc c0_failing_paths {scene margin} {
    find_timing_paths -path_delay max -scenes $scene -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max [expr {$margin - 0.001}] -sort_by_slack
}

# Path-based swaps to SLVT: for each failing path, worst first, the LVT
# stages with the largest delays are swapped until their estimated gain
# covers the path's miss, counting stages that an earlier path of the pass
# swapped. The design is timed again after each pass. Returns a dict of
# swapped cells with the pass and the unit of each; writes one line a pass.
proc c0_swap_failing_paths {scene margin passes log} {
    set swapped [dict create]
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set paths [c0_failing_paths $scene $margin]
        if {![llength $paths]} {
            puts $log "swap_pass $pass failing 0"
            break
        }
        set worst [get_property [lindex $paths 0] slack]
        set chosen [dict create]
        foreach path $paths {
            set need [expr {$margin - [get_property $path slack]}]
            set candidates {}
            set gain 0.0
            foreach stage [c0_path_stages $path] {
                lassign $stage delay instance master
                if {[dict exists $chosen $instance]} {
                    set gain [expr {$gain + $::c0_swap_gain * $delay}]
                } elseif {[c0_slvt_master $master] ne "" && ![dont_touch_of $instance]} {
                    lappend candidates $stage
                }
            }
            foreach stage [lsort -real -decreasing -index 0 $candidates] {
                if {$gain >= $need} {
                    break
                }
                lassign $stage delay instance master
                dict set chosen $instance [c0_slvt_master $master]
                set gain [expr {$gain + $::c0_swap_gain * $delay}]
            }
        }
        dict for {instance master} $chosen {
            replace_cell [get_cells $instance] $master
            dict set swapped $instance [list $pass [c0_unit $instance]]
        }
        puts $log [format "swap_pass %d failing %d worst_ps %.1f swapped %d" \
            $pass [llength $paths] $worst [dict size $chosen]]
        flush $log
        if {![dict size $chosen]} {
            break
        }
    }
    return $swapped
}

proc dont_touch_of {instance} {
    set inst [[ord::get_db_block] findInst $instance]
    expr {$inst ne "NULL" && [$inst isDoNotTouch]}
}

# The unit of an instance or end: its first level of hierarchy, with the
# engines' index folded and their second level kept; "top" for the top
# level's own cells and ports (port buffers, the tree's and repairs' buffers).
proc c0_unit {name} {
    set parts [split $name .]
    if {[llength $parts] == 1} {
        return "top"
    }
    set unit [lindex $parts 0]
    if {[string match {u_engine\[*} $unit] && [llength $parts] > 2} {
        set unit "u_engine\[*\].[lindex $parts 1]"
    }
    return $unit
}

# Share of the placed cells that are SLVT.
proc c0_slvt_count {cells} {
    set count 0
    dict for {name state} $cells {
        if {[string match *_ASAP7_75t_SL [lindex $state 0]]} {
            incr count
        }
    }
    return $count
}

# Signal nets on the given cells whose pins span part of the meter band
# (rows from the band's foot to the context store), where routing is at
# capacity.
proc c0_band_nets {names} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign $::meter_band band_low band_high
    set nets [dict create]
    foreach name $names {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set low ""
            set high ""
            foreach other [$net getITerms] {
                set y [expr {[[[$other getInst] getBBox] yMin] / double($dbu)}]
                if {$low eq "" || $y < $low} { set low $y }
                if {$high eq "" || $y > $high} { set high $y }
            }
            if {$low ne "" && $high >= $band_low && $low <= $band_high} {
                dict set nets [$net getName] 1
            }
        }
    }
    return [dict size $nets]
}

# Late ends under the margin at a scene, by unit: their number, WNS and TNS,
# and the worst path of each unit with its three largest stages.
proc c0_unit_table {file label scene margin} {
    set units [dict create]
    foreach path [c0_failing_paths $scene $margin] {
        set end [get_full_name [get_property $path endpoint]]
        set unit [c0_unit $end]
        set slack [get_property $path slack]
        dict update units $unit entry {
            if {![info exists entry]} {
                set entry [dict create ends 0 tns 0.0 wns $slack path $path]
            }
            dict incr entry ends
            dict set entry tns [expr {[dict get $entry tns] + $slack}]
            if {$slack < [dict get $entry wns]} {
                dict set entry wns $slack
                dict set entry path $path
            }
        }
    }
    set total 0
    dict for {unit entry} $units {
        incr total [dict get $entry ends]
        set path [dict get $entry path]
        set stages [lsort -real -decreasing -index 0 [c0_path_stages $path]]
        set lvt 0
        foreach stage $stages {
            if {[string match *_ASAP7_75t_L [lindex $stage 2]]} {
                incr lvt
            }
        }
        puts $file [format "%s_unit %s ends %d wns_ps %.1f slack_sum_ps %.1f" $label $unit \
            [dict get $entry ends] [dict get $entry wns] [dict get $entry tns]]
        puts $file [format "%s_worst %s from %s to %s stages %d lvt %d" $label $unit \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
            [llength $stages] $lvt]
        foreach stage [lrange $stages 0 2] {
            lassign $stage delay instance master
            puts $file [format "%s_stage %s %.1f %s %s" $label $unit $delay $master $instance]
        }
    }
    puts $file "${label}_failing_ends $total"
    flush $file
}

# The end of every C0 round: hold repair after setup at the flow's margin,
# at SS, TT and FF in both modes; new and moved cells legalized and routed
# (or, with none, the routed design checked as it stands); the counts of
# the round (against its start) and of C0 (against A0); the database, DEF,
# netlist and SPEF; the figures after.
proc c0_hold_and_route {round out summary start a0} {
    lassign [b0_figures $summary after_setup] setup_failing hold_failing
    set reports $out/reports
    file mkdir $reports
    if {[llength $hold_failing]} {
        remove_fillers
        foreach {layers adjustment} $::route_adjustments {
            set_global_routing_layer_adjustment $layers $adjustment
        }
        global_route -start_incremental -allow_congestion
        repair_timing -hold -hold_margin $::c0_hold_margin {*}[tool_args ECO_HOLD_ARGS]
        eco_legalize $start
        set changes [eco_changes $start [b0_cells]]
        set rewire [dict get $changes rewire]
        set band [c0_band_nets $rewire]
        set rerouted [eco_unroute $rewire]
        global_connect
        global_route -end_incremental
        eco_route_and_check $round $out $summary
    } else {
        # Swaps alone: wires and fill stay as they are.
        set changes [eco_changes $start [b0_cells]]
        if {[llength [dict get $changes rewire]]} {
            error "$round: cells changed footprint or place without a hold repair: [lrange [dict get $changes rewire] 0 4]"
        }
        set band 0
        set rerouted 0
        drt::check_drc -output_file $reports/drc.rpt
        set markers [count_violations $reports/drc.rpt]
        set antennas [check_antennas -report_file $reports/antennas.rpt]
        puts $summary "router_markers $markers"
        puts $summary "antenna_violations $antennas"
        if {$markers > 0 || $antennas > 0} {
            error "$round: the design is not clean, see $reports"
        }
    }
    foreach figure {resized swapped added removed moved} {
        puts $summary "cells_$figure [dict get $changes $figure]"
    }
    puts $summary "nets_rerouted $rerouted"
    puts $summary "nets_rerouted_meter_band $band"

    # C0 against A0, over all rounds so far
    set now [b0_cells]
    set total [eco_changes $a0 $now]
    set touched [expr {[llength [dict get $total changed]] + [dict get $total removed]}]
    foreach figure {resized swapped added removed moved} {
        puts $summary "c0_cells_$figure [dict get $total $figure]"
    }
    puts $summary "c0_touched $touched"
    puts $summary [format "c0_touched_pct %.2f" [expr {100.0 * $touched / [dict size $a0]}]]
    set slvt [c0_slvt_count $now]
    puts $summary "c0_slvt_cells $slvt"
    puts $summary [format "c0_slvt_pct %.2f" [expr {100.0 * $slvt / [dict size $now]}]]
    flush $summary
    if {$touched > $::c0_touch_share * [dict size $a0]} {
        error "$round: C0 touches $touched cells, over [expr {100 * $::c0_touch_share}]% of A0's [dict size $a0]"
    }
    if {$slvt > $::c0_slvt_share * [dict size $now]} {
        error "$round: $slvt SLVT cells, over [expr {100 * $::c0_slvt_share}]% of [dict size $now]"
    }

    eco_write $out
    eco_write_cells $a0 $out/a0_cells.txt
    lassign [b0_figures $summary after] setup_failing hold_failing

    # ends within 20 ps of the period's edge at SS, by unit
    set file [open $out/units.txt w]
    puts $file "# generated by the C0 round $round: late ends under 20 ps at SS in func, by unit"
    c0_unit_table $file after_func_slow slow 20
    close $file
    puts "$round: after the round, setup misses in \"$setup_failing\", hold misses in \"$hold_failing\""
}
