# Steps of a timing ECO round on a routed database, shared by the rounds of
# B0 (eco/round1.tcl) and C0 (eco/c0/). A round sources flow/settings.tcl
# first, then this file.

# The SLVT cells' LEF, once in the database.
proc eco_read_vt_lef {} {
    if {[[ord::get_db] findLib [file rootname [file tail $::b0_vt_lef]]] eq "NULL"} {
        read_lef -library $::b0_vt_lef
    }
}

# Placed cells as a file, one "name master x y" a line, and back.
proc eco_write_cells {cells file} {
    set out [open $file w]
    puts $out "# placed cells: name master x y"
    dict for {name state} $cells {
        puts $out "$name $state"
    }
    close $out
}

proc eco_read_cells {file} {
    set cells [dict create]
    set in [open $file]
    set number 0
    while {[gets $in line] >= 0} {
        incr number
        if {[string match "#*" $line]} {
            continue
        }
        if {[llength $line] != 4} {
            error "$file line $number not understood: $line"
        }
        dict set cells [lindex $line 0] [lrange $line 1 end]
    }
    close $in
    if {![dict size $cells]} {
        error "$file lists no cell"
    }
    return $cells
}

# Cells that a repair left alone (same master as in start) are locked while
# the new and resized ones are legalized, so that they stay where they are.
proc eco_legalize {start} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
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
}

# Changes of the placed cells (b0_cells) against a reference: a dict of
# counts (added, removed, resized, swapped, moved), the touched cells
# (changed) and those whose pins changed shape or place (rewire). A swap
# between Vt flavours keeps the footprint and the pin shapes, so it needs
# no new wires.
proc eco_changes {reference now} {
    set result [dict create added 0 removed 0 resized 0 swapped 0 moved 0 changed {} rewire {}]
    dict for {name state} $now {
        lassign $state master x y
        if {![dict exists $reference $name]} {
            dict incr result added
            dict lappend result changed $name
            dict lappend result rewire $name
            continue
        }
        lassign [dict get $reference $name] old_master old_x old_y
        set touched 0
        set rewire 0
        if {$master ne $old_master} {
            set touched 1
            if {[b0_base $master] eq [b0_base $old_master]} {
                dict incr result swapped
            } else {
                dict incr result resized
                set rewire 1
            }
        }
        if {$x != $old_x || $y != $old_y} {
            dict incr result moved
            set touched 1
            set rewire 1
        }
        if {$touched} {
            dict lappend result changed $name
        }
        if {$rewire} {
            dict lappend result rewire $name
        }
    }
    dict for {name state} $reference {
        if {![dict exists $now $name]} {
            dict incr result removed
        }
    }
    return $result
}

# Every signal net on the given cells loses its wires; returns their number.
proc eco_unroute {names} {
    set block [ord::get_db_block]
    set nets [dict create]
    foreach name $names {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {name net} $nets {
        odb::dbWire_destroy [$net getWire]
    }
    return [dict size $nets]
}

# Detailed routing of the open nets, fill and the finish stage's checks.
# Writes router markers and antenna violations to the summary, and stops on
# either.
proc eco_route_and_check {name out summary} {
    set reports $out/reports
    file mkdir $reports
    detailed_route -output_drc $reports/route_drc.rpt -verbose 1 {*}[tool_args DETAILED_ROUTE_ARGS]
    filler_placement $::b0_filler_cells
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
    flush $summary
    if {$markers > 0 || $antennas > 0} {
        error "$name: the routed design is not clean, see $reports"
    }
}

# Database, DEF and netlist, written before extraction, which drops the
# router's patches; then the SPEF, read back into every scene.
proc eco_write {out} {
    write_db $out/tilcara.odb
    write_def $out/tilcara.def
    write_verilog -remove_cells [concat $::b0_filler_cells TAPCELL_ASAP7_75t_L] $out/tilcara.v
    extract_parasitics -ext_model_file $::rc_rules
    write_spef $out/tilcara.spef
    b0_parasitics $out/tilcara.spef
}
