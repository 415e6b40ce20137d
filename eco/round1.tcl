# B0 timing ECO, round 1, on A0's final database
source [file join [file dirname [info script]] .. flow settings.tcl]

set round round1
set out $b0_build/$round
file mkdir $out

read_db $build/final.odb
b0_timing $build/final/tilcara.spef

set summary [open $out/summary.txt w]
puts $summary "round $round"
puts $summary "from $build/final.odb"
puts $summary "period_ps $clk_period"
lassign [b0_figures $summary before] setup_failing hold_failing
set start [b0_cells]
puts $summary "placed_cells [dict size $start]"

# Nothing failing: A0's database goes through untouched.
if {![llength $setup_failing] && ![llength $hold_failing]} {
    puts "$round: no end fails at SS, FF or TT, nothing is changed"
    puts $summary "changed no"
    write_db $out/tilcara.odb
    write_def $out/tilcara.def
    write_verilog -remove_cells [concat $filler_cells TAPCELL_ASAP7_75t_L] $out/tilcara.v
    file copy -force $build/final/tilcara.spef $out/tilcara.spef
    b0_figures $summary after
    file mkdir $out/reports
    drt::check_drc -output_file $out/reports/drc.rpt
    set markers [count_violations $out/reports/drc.rpt]
    puts $summary "router_markers $markers"
    foreach figure {cells_resized cells_swapped cells_added cells_removed cells_moved nets_rerouted} {
        puts $summary "$figure 0"
    }
    close $summary
    if {$markers > 0} {
        error "$round: A0's database has $markers router markers, see $out/reports/drc.rpt"
    }
    return
}
puts $summary "changed yes"

# repair of the failing ends only
if {[[ord::get_db] findLib [file rootname [file tail $b0_vt_lef]]] eq "NULL"} {
    read_lef -library $b0_vt_lef
}
set_dont_use $layout_dont_use
remove_fillers
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental -allow_congestion

# Setup repair keeps the logic: no pin swaps, no copies of gates, no buffer
# taken out and no new cones, so that every change is a size, a swap of Vt,
# a buffer or a move.
if {[llength $setup_failing]} {
    repair_timing -setup -setup_margin $b0_setup_margin -skip_pin_swap -skip_gate_cloning \
        -skip_buffer_removal -skip_remap -skip_last_gasp
}
if {[llength $hold_failing]} {
    repair_timing -hold -hold_margin $b0_hold_margin -hold_missed_only
}

# Cells that the repair left alone are locked while the new and resized
# ones are legalized, so that they stay where they are.
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && [lindex [dict get $start $name] 0] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] ne "LOCKED"} {
        lappend locked [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
}
check_placement -verbose

# changes against the start
set changed {}
set added 0
set removed 0
set resized 0
set swapped 0
set moved 0
set now [b0_cells]
dict for {name state} $now {
    lassign $state master x y
    if {![dict exists $start $name]} {
        incr added
        lappend changed $name
        continue
    }
    lassign [dict get $start $name] old_master old_x old_y
    if {$master ne $old_master} {
        if {[b0_base $master] eq [b0_base $old_master]} {
            incr swapped
        } else {
            incr resized
        }
    }
    if {$x != $old_x || $y != $old_y} {
        incr moved
    }
    if {$master ne $old_master || $x != $old_x || $y != $old_y} {
        lappend changed $name
    }
}
dict for {name state} $start {
    if {![dict exists $now $name]} {
        incr removed
    }
}

# Every net on a changed cell loses its wires and is routed again.
set rerouted 0
foreach name $changed {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
}
puts "$round: $added added, $removed removed, $resized resized, $swapped swapped, $moved moved, $rerouted nets to route again"
global_connect
global_route -end_incremental

set reports $out/reports
file mkdir $reports
detailed_route -output_drc $reports/route_drc.rpt -verbose 1 {*}[tool_args DETAILED_ROUTE_ARGS]

# fill and the checks of the finish stage
filler_placement $b0_filler_cells
global_connect
check_placement -verbose
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS
drt::check_drc -output_file $reports/drc.rpt
set markers [count_violations $reports/drc.rpt]
set antennas [check_antennas -report_file $reports/antennas.rpt]
puts $summary "router_markers $markers"
puts $summary "antenna_violations $antennas"
foreach {figure value} [list cells_resized $resized cells_swapped $swapped cells_added $added \
                             cells_removed $removed cells_moved $moved nets_rerouted $rerouted] {
    puts $summary "$figure $value"
}
flush $summary
if {$markers > 0 || $antennas > 0} {
    error "$round: the routed design is not clean, see $reports"
}

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $out/tilcara.odb
write_def $out/tilcara.def
write_verilog -remove_cells [concat $b0_filler_cells TAPCELL_ASAP7_75t_L] $out/tilcara.v
extract_parasitics -ext_model_file $rc_rules
write_spef $out/tilcara.spef
b0_parasitics $out/tilcara.spef
lassign [b0_figures $summary after] setup_failing hold_failing
close $summary
puts "$round: after repair, setup misses in \"$setup_failing\", hold misses in \"$hold_failing\""
