# E0: D0 with spare cells and a metal-programmable revision field, made from
# D0's final database. Every E0 script sources flow/settings.tcl,
# eco/eco.tcl, eco/c0/c0.tcl, eco/d0/d0.tcl and then this file.

set e0_build build/e0
if {[info exists ::env(FLOW_E0_BUILD)]} {
    set e0_build $::env(FLOW_E0_BUILD)
}

# Repairs aim at D0's margins.
set e0_setup_margin $d0_setup_margin
set e0_hold_margin $d0_hold_margin

# cluster mix, LVT, by kind and master
set e0_cluster_cells {
    inverter_0 INVx1   inverter_1 INVx1
    nand_0     NAND2x1 nand_1     NAND2x1
    nor_0      NOR2x1  nor_1      NOR2x1
    aoi        AOI22x1 oai        OAI22x1
    xor        XOR2x1  buffer     BUFx4
    flop       SDFHx1
}

# Cluster grid: a routed (Manhattan) bound of 25 um is met by cluster rows
# 25 um apart with clusters 50 um apart along a row, alternate rows shifted
# by 25 um, since the farthest point from such a staggered grid is 25 um
# away in x plus y.
set e0_distance_bound 25.0
set e0_band_margin 1.5
set e0_channel_min 14.0
set e0_channel_max 20.5
set e0_snap_radius 6.0

# Clusters closer than this to one already planned are not added.
set e0_merge_distance [expr {$e0_distance_bound / 2}]

# A cell farther than this from every cluster after the grid, the channel
# ends and the band edges gets a cluster at the allowed site nearest to it.
set e0_fill_bound 30.0

# revision field: ID bits 15:8 and the value that E0 gives them
set e0_revision_bits {8 9 10 11 12 13 14 15}
set e0_revision 0x02

# names
set e0_spare_prefix spare_
set e0_revision_prefix u_regs.revision_
set e0_revision_net_prefix u_regs.revision_net_

# Site rows as a dict from the row's lower edge (DBU) to its x spans.
proc e0_row_spans {} {
    set spans [dict create]
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
    }
    return $spans
}

# Macro outlines, and the same grown by their halos (DBU).
proc e0_macro_boxes {} {
    set outlines {}
    set keepouts {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend outlines $outline
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            lappend keepouts [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
        } else {
            lappend keepouts $outline
        }
    }
    list $outlines $keepouts
}

# Hard placement blockages (DBU); soft ones only steer global placement.
proc e0_hard_blockages {} {
    set boxes {}
    foreach blockage [[ord::get_db_block] getBlockages] {
        if {![$blockage isSoft]} {
            set box [$blockage getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

proc e0_inside {x y box} {
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

# Free width between the macros left and right of a point (DBU).
proc e0_channel_width {x y} {
    set core [[ord::get_db_block] getCoreArea]
    set left [$core xMin]
    set right [$core xMax]
    foreach box $::e0_outlines {
        lassign $box x0 y0 x1 y1
        if {$y < $y0 || $y > $y1} {
            continue
        }
        if {$x1 <= $x && $x1 > $left} {
            set left $x1
        }
        if {$x0 >= $x && $x0 < $right} {
            set right $x0
        }
    }
    expr {$right - $left}
}

# A cluster may sit at a point with site rows 2 um either side of it, out of
# macros, halos, hard blockages and the meter band, and not in a channel
# narrower than the minimum.
proc e0_allowed {x y} {
    set dbu $::e0_dbu
    lassign $::meter_band band_low band_high
    set margin [expr {$::e0_band_margin * $dbu}]
    if {$y > $band_low * $dbu - $margin && $y < $band_high * $dbu + $margin} {
        return 0
    }
    set reach [expr {2 * $dbu}]
    set covered 0
    dict for {row_y spans} $::e0_rows {
        foreach span $spans {
            lassign $span x0 x1 y1
            if {$y >= $row_y && $y <= $y1 && $x - $reach >= $x0 && $x + $reach <= $x1} {
                set covered 1
                break
            }
        }
        if {$covered} {
            break
        }
    }
    if {!$covered} {
        return 0
    }
    foreach box [concat $::e0_keepouts $::e0_blockages] {
        if {[e0_inside $x $y $box]} {
            return 0
        }
    }
    expr {[e0_channel_width $x $y] >= $::e0_channel_min * $dbu}
}

# The allowed point nearest to a place along x or y, within a radius (um),
# or "".
proc e0_nearest_allowed {x y radius} {
    set dbu $::e0_dbu
    set step [expr {$dbu / 2}]
    for {set distance 0} {$distance <= $radius * $dbu} {incr distance $step} {
        foreach {dx dy} [list $distance 0 -$distance 0 0 $distance 0 -$distance] {
            if {[e0_allowed [expr {$x + $dx}] [expr {$y + $dy}]]} {
                return [list [expr {$x + $dx}] [expr {$y + $dy}]]
            }
        }
    }
    return ""
}

proc e0_far {point points limit} {
    lassign $point x y
    foreach other $points {
        lassign $other other_x other_y
        if {abs($x - $other_x) + abs($y - $other_y) <= $limit} {
            return 0
        }
    }
    return 1
}

# Standard cells' centres (DBU) for the distance figures: taps, fill, tie
# cells and macros left out.
proc e0_cell_centres {} {
    set centres {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        lappend centres [list [$inst getName] {*}[d0_centre $inst]]
    }
    return $centres
}

# The cluster plan: a list of {x y origin} in DBU, from the staggered grid,
# the channel ends, the band's edges and then the cells left too far.
proc e0_plan {centres} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set ::e0_dbu $dbu
    set ::e0_rows [e0_row_spans]
    lassign [e0_macro_boxes] ::e0_outlines ::e0_keepouts
    set ::e0_blockages [e0_hard_blockages]
    set core [$block getCoreArea]
    set pitch [expr {round($::e0_distance_bound * $dbu)}]
    set merge [expr {$::e0_merge_distance * $dbu}]

    # staggered grid, centred on the core
    set width [expr {[$core xMax] - [$core xMin]}]
    set height [expr {[$core yMax] - [$core yMin]}]
    set columns [expr {int(ceil(double($width) / $pitch))}]
    set rows [expr {int(ceil(double($height) / $pitch))}]
    set x0 [expr {[$core xMin] + ($width - ($columns - 1) * $pitch) / 2}]
    set y0 [expr {[$core yMin] + ($height - ($rows - 1) * $pitch) / 2}]
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column [expr {$row % 2}]} {$column < $columns} {incr column 2} {
            set point [e0_nearest_allowed [expr {$x0 + $column * $pitch}] [expr {$y0 + $row * $pitch}] $::e0_snap_radius]
            if {$point ne ""} {
                lappend points [list {*}$point grid]
            }
        }
    }

    # both ends of every macro channel
    lassign $::meter_band band_low band_high
    set end_offset [expr {round(1.6 * $dbu)}]
    foreach left $::e0_outlines {
        foreach right $::e0_outlines {
            lassign $left lx0 ly0 lx1 ly1
            lassign $right rx0 ry0 rx1 ry1
            set gap [expr {$rx0 - $lx1}]
            if {$ly0 != $ry0 || $ly1 != $ry1 || $gap < $::e0_channel_min * $dbu || $gap > $::e0_channel_max * $dbu} {
                continue
            }
            set x [expr {($lx1 + $rx0) / 2}]
            foreach y [list [expr {$ly1 - $end_offset}] [expr {$ly0 + $end_offset}]] {
                set point [e0_nearest_allowed $x $y $::e0_snap_radius]
                if {$point ne "" && [e0_far $point $points $merge]} {
                    lappend points [list {*}$point channel]
                }
            }
        }
    }

    # both edges of the meter band
    set margin [expr {round(($::e0_band_margin + 0.5) * $dbu)}]
    foreach y [list [expr {round($band_low * $dbu) - $margin}] [expr {round($band_high * $dbu) + $margin}]] {
        for {set column 0} {$column < $columns} {incr column} {
            set point [e0_nearest_allowed [expr {$x0 + $column * $pitch}] $y [expr {$::e0_distance_bound / 2}]]
            if {$point ne "" && [e0_far $point $points $merge]} {
                lappend points [list {*}$point band]
            }
        }
    }

    # cells still too far
    set nearest [e0_nearest_distances $centres $points]
    set bound [expr {$::e0_fill_bound * $dbu}]
    set settled {}
    while {1} {
        set worst -1
        set index -1
        set at -1
        foreach distance $nearest centre $centres {
            incr index
            if {$distance > $bound && $distance > $worst && ![dict exists $settled $index]} {
                set worst $distance
                set at $index
            }
        }
        if {$at < 0} {
            break
        }
        lassign [lindex $centres $at] name x y
        set point [e0_nearest_allowed $x $y 40]
        if {$point eq "" || abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) >= $worst} {
            dict set settled $at 1
            continue
        }
        lappend points [list {*}$point fill]
        set nearest [e0_nearest_distances $centres [list [lindex $points end]] $nearest]
    }
    return $points
}

# Each centre's distance to its nearest point, optionally against earlier
# distances.
proc e0_nearest_distances {centres points {earlier {}}} {
    set result {}
    set index 0
    foreach centre $centres {
        lassign $centre name x y
        set best [expr {[llength $earlier] ? [lindex $earlier $index] : 1e12}]
        foreach point $points {
            lassign $point px py
            set distance [expr {abs($x - $px) + abs($y - $py)}]
            if {$distance < $best} {
                set best $distance
            }
        }
        lappend result $best
        incr index
    }
    return $result
}

# region of a y (um): south rows, meter band or north rows
proc e0_region {y} {
    lassign $::meter_band band_low band_high
    if {$y < $band_low} {
        return south
    }
    if {$y <= $band_high} {
        return band
    }
    return north
}

# A cell is an unused spare when every input is on a net driven by a tie
# cell and no output drives anything.
proc e0_unused_spare {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        return 0
    }
    set inputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                return 0
            }
            continue
        }
        incr inputs
        if {$net eq "NULL"} {
            return 0
        }
        set driver [d0_driver $net]
        if {$driver eq "" || [[[$driver getInst] getMaster] getType] ni {CORE_TIELOW CORE_TIEHIGH}} {
            return 0
        }
    }
    expr {$inputs > 0}
}

# Wire shapes on M1 and M2 and the vias that land on them, binned by
# 2 um squares of DBU: a dict from "layer column row" to boxes, layer 1 for
# M1 and the vias onto it, 2 for M2 and the vias onto it.
proc e0_wire_bins {} {
    set bins [dict create]
    set size [expr {2 * $::e0_dbu}]
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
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
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            for {set column [expr {[$shape xMin] / $size}]} {$column <= [$shape xMax] / $size} {incr column} {
                for {set row [expr {[$shape yMin] / $size}]} {$row <= [$shape yMax] / $size} {incr row} {
                    dict lappend bins "$level $column $row" $box
                }
            }
        }
    }
    return $bins
}

proc e0_boxes_near {bins level x0 y0 x1 y1} {
    set size [expr {2 * $::e0_dbu}]
    set found {}
    for {set column [expr {$x0 / $size}]} {$column <= $x1 / $size} {incr column} {
        for {set row [expr {$y0 / $size}]} {$row <= $y1 / $size} {incr row} {
            if {![dict exists $bins "$level $column $row"]} {
                continue
            }
            foreach other [dict get $bins "$level $column $row"] {
                lassign $other ox0 oy0 ox1 oy1
                if {$ox0 < $x1 && $ox1 > $x0 && $oy0 < $y1 && $oy1 > $y0} {
                    lappend found $other
                }
            }
        }
    }
    return $found
}

# A new cell whose outline holds routed M1, or whose pins lie under routed
# M2 (with its spacing), may have no pin access once every other net is
# held, since the held route cannot move those wires.
set e0_m2_spacing 18

# Masters with M2 shapes of their own (the scan flop, XOR2) must not sit
# under any routed M2, and a wire's end needs three spacings from them
# (the end-of-line keep-out).
proc e0_has_m2 {master} {
    set name [$master getName]
    if {![info exists ::e0_m2_masters($name)]} {
        set found 0
        foreach box [$master getObstructions] {
            if {[[$box getTechLayer] getName] eq "M2"} {
                set found 1
            }
        }
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2"} {
                        set found 1
                    }
                }
            }
        }
        set ::e0_m2_masters($name) $found
    }
    return $::e0_m2_masters($name)
}
proc e0_under_wires {inst bins} {
    set box [$inst getBBox]
    if {[llength [e0_boxes_near $bins 1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
        return 1
    }
    set gap $::e0_m2_spacing
    set keep_out [expr {3 * $gap}]
    if {[e0_has_m2 [$inst getMaster]] && [llength [e0_boxes_near $bins 2 [expr {[$box xMin] - $keep_out}] \
        [expr {[$box yMin] - $gap}] [expr {[$box xMax] + $keep_out}] [expr {[$box yMax] + $gap}]]]} {
        return 1
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        set low [$pin yMin]
        set high [$pin yMax]
        set taken {}
        foreach other [e0_boxes_near $bins 2 [expr {[$pin xMin] - $gap}] [expr {$low - $gap}] \
            [expr {[$pin xMax] + $gap}] [expr {$high + $gap}]] {
            lappend taken [list [expr {[lindex $other 1] - $gap}] [expr {[lindex $other 3] + $gap}]]
        }

        # a free stretch of the pin three spacings tall holds an M2 track and a via
        set free 0
        set from $low
        foreach span [lsort -integer -index 0 $taken] {
            lassign $span y0 y1
            if {$y0 - $from >= 3 * $gap} {
                set free 1
                break
            }
            if {$y1 > $from} {
                set from $y1
            }
        }
        if {!$free && $high - $from < 3 * $gap} {
            return 1
        }
    }
    return 0
}

# A layout read from DEF, timed as sign-off times it: the libraries and
# scenes first, then the extraction, then the constraints. The layer
# resistances of setRC.tcl are read in the libraries' units, so they are set
# only after the libraries; set before them, every via came out at a
# thousandth of its resistance.
proc e0_timing {out} {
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

    extract_parasitics -ext_model_file $::rc_rules
    write_spef $out/tilcara.spef
    b0_parasitics $out/tilcara.spef

    set period $::clk_period
    set_mode func
    uplevel #0 {read_sdc constraints/tilcara_func.sdc}
    set_mode shift
    uplevel #0 {read_sdc constraints/tilcara_shift.sdc}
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
