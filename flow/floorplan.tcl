# Die, macros and rows
source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
foreach library $slow_libraries {
    read_liberty $library
}
read_verilog $build/synth/tilcara.v
link_design tilcara
read_sdc constraints/tilcara_func.sdc
source $platform/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach library [$db getLibs] {
    if {[set found [$library findSite asap7sc7p5t]] ne "NULL"} {
        set site $found
    }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Core size. Each flop is counted at its scan twin's area, and 20% is added
# for port buffers, the clock tree, repair and hold buffers, as in the plan.
# The core then holds 53% of its area, at an aspect of 2:1. It is made
# taller if needed, so that the meter band fits between the macro rows.
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regsub {^DFFHQN(x[0-9])} [$master getName] {SDFH\1} twin_name]} {
        set master [$db findMaster $twin_name]
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($macro_area + $layout_allowance * $cell_area) / $target_utilization}]
set core_height [expr {sqrt($core_area / 2.0)}]
proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}
lassign [master_size fakeram7_64x256] context_width context_height
set least_height [expr {[lindex $meter_band 1] + $context_height}]
set core_height [expr {max($core_height, $least_height)}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set core_width [expr {ceil(2.0 * $core_height / $site_width) * $site_width}]
# the outline fixed at RTL freeze, or an earlier revision's
if {[info exists core_outline]} {
    lassign $core_outline core_width core_height
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um" \
    $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# macros by group, in name order
proc macros_of {master prefix} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $prefix* [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
set centre [expr {$core_left + $core_width / 2.0}]

# Lower-left corners go onto the site and row grid of the core, rounded up so
# that channels and halos keep their width, or down for macros flush with the
# top edge. place_macro then lifts each macro by up to one M4 track (48 nm),
# so that its pins sit on tracks.
proc snap {value step origin {direction up}} {
    set steps [expr {($value - $origin) / $step}]
    if {$direction eq "up"} {
        return [expr {$origin + ceil($steps - 1e-6) * $step}]
    }
    return [expr {$origin + floor($steps + 1e-6) * $step}]
}

# Context store: two facing pairs at the north centre. The pins are on the
# left edge, so the west macro of each pair is mirrored.
set context [macros_of fakeram7_64x256 u_context]
set context_span [expr {4 * $context_width + 2 * $context_channel + $context_gap}]
set x [expr {$centre - $context_span / 2.0}]
set y [snap [expr {$core_top - $context_height - 0.048}] $row_height $core_bottom down]
set steps [list [expr {$context_width + $context_channel}] [expr {$context_width + $context_gap}] \
    [expr {$context_width + $context_channel}] 0]
foreach name $context orientation {MY R0 MY R0} step $steps {
    place_macro -macro_name $name -location [list [snap $x $site_width $core_left] $y] -orientation $orientation
    set x [expr {$x + $step}]
}

# Rate buckets at the south-west and replay filter at the south-east, each
# two rows of two facing pairs, backs and rows 2 um apart. Each column is
# snapped from the edge of the one before, so that no gap shrinks.
lassign [master_size fakeram_256x64] bank_width bank_height
set gaps [list $bank_channel $macro_halo $bank_channel]
set block_width [expr {4 * $bank_width + 2 * $bank_channel + $macro_halo + 3 * $site_width}]
set east_left [snap [expr {$core_right - $block_width}] $site_width $core_left down]
foreach group {u_rate u_replay} left [list $core_left $east_left] {
    set names [macros_of fakeram_256x64 $group]
    foreach row {0 1} {
        set x $left
        set y [snap [expr {$core_bottom + $row * ($bank_height + $macro_halo)}] $row_height $core_bottom]
        foreach name [lrange $names [expr {4 * $row}] [expr {4 * $row + 3}]] orientation {MY R0 MY R0} gap [concat $gaps 0] {
            set x [snap $x $site_width $core_left]
            place_macro -macro_name $name -location [list $x $y] -orientation $orientation
            set x [expr {$x + $bank_width + $gap}]
        }
    }
}

# key store at the south centre, pins facing the token check on its west
set key_store [macros_of fakeram_256x128 u_token]
set key_width [lindex [master_size fakeram_256x128] 0]
set x [snap [expr {$centre - $key_width / 2.0}] $site_width $core_left]
place_macro -macro_name [lindex $key_store 0] -location [list $x $core_bottom] -orientation R0

# Halos keep 2 um free on the three sides away from the pins (west for R0,
# east for MY). Rows are cut to them, so the pin side keeps its channel.
# The pin side keeps a narrow gap too: rows that ran up to the macro left
# their M1 and M2 rails 14 nm from its obstruction, which the router's
# check counted as shorts and spacing faults at every such row.
set halo [expr {round($macro_halo * $dbu)}]
set pin_gap [expr {round($macro_pin_gap * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {[$inst getOrient] eq "MY"} {
        odb::dbBox_create $inst $halo $halo $pin_gap $halo
    } else {
        odb::dbBox_create $inst $pin_gap $halo $halo $halo
    }
}

# rows and taps
set tap_master TAPCELL_ASAP7_75t_L
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# Rows in short pieces beside macros can be left without a tap. Every piece
# is checked here, and a tap goes wherever a site lies farther than the tap
# distance from one.
set taps_by_row {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        lassign [$inst getLocation] x y
        dict lappend taps_by_row $y $x
    }
}
set tap [$db findMaster $tap_master]
set tap_width [$tap getWidth]
set reach [expr {round($tap_distance * $dbu)}]
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set xs {}
    if {[dict exists $taps_by_row $y]} {
        foreach x [dict get $taps_by_row $y] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                lappend xs $x
            }
        }
    }
    set covered [expr {[$box xMin] - $reach - 1}]
    foreach x [concat [lsort -integer $xs] [list [expr {[$box xMax] + $reach + 1}]]] {
        while {$x - $covered > 2 * $reach && $covered + 2 * $reach < [$box xMax]} {
            set place [expr {max([$box xMin], $covered + $reach)}]
            set place [expr {[$box xMin] + ($place - [$box xMin]) / [$site getWidth] * [$site getWidth]}]
            set place [expr {min($place, [$box xMax] - $tap_width)}]
            set inst [odb::dbInst_create $block $tap "TAP_FILL_$added"]
            $inst setOrient [$row getOrient]
            $inst setLocation $place $y
            $inst setPlacementStatus FIRM
            incr added
            set covered [expr {$place + $tap_width}]
        }
        set covered [expr {max($covered, $x + $tap_width)}]
    }
}
puts "floorplan: $added taps added where a row had none within reach"

# Soft blockages over the pin channels and 5 um past their open ends, so that
# global placement keeps logic out of the channel mouths and leaves the room
# to buffers.
proc channel_blockage {x1 y1 x2 y2} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set blockage [odb::dbBlockage_create [ord::get_db_block] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    $blockage setSoft
}
set mouth 5.0
foreach {west east} $context {
    set west_box [[$block findInst $west] getBBox]
    set east_box [[$block findInst $east] getBBox]
    channel_blockage [expr {[$west_box xMax] / double($dbu)}] [expr {[$west_box yMin] / double($dbu) - $mouth}] \
        [expr {[$east_box xMin] / double($dbu)}] [expr {[$west_box yMax] / double($dbu)}]
}

# The 1,042 wires of a context pair leave its channel through the mouth and
# spread below both macros, where the first global route overflowed most.
# A wider soft blockage under each mouth leaves that room to the wires.
foreach {west east} $context {
    set west_box [[$block findInst $west] getBBox]
    set east_box [[$block findInst $east] getBBox]
    channel_blockage [expr {[$west_box xMax] / double($dbu) - $context_apron}] \
        [expr {[$west_box yMin] / double($dbu) - $context_apron}] \
        [expr {[$east_box xMin] / double($dbu) + $context_apron}] [expr {[$west_box yMin] / double($dbu)}]
}

foreach group {u_rate u_replay} {
    set names [macros_of fakeram_256x64 $group]
    foreach {west east} [lrange $names 0 3] {west_top east_top} [lrange $names 4 7] {
        set west_box [[$block findInst $west] getBBox]
        set east_box [[$block findInst $east] getBBox]
        set top_box [[$block findInst $west_top] getBBox]
        channel_blockage [expr {[$west_box xMax] / double($dbu)}] [expr {[$west_box yMin] / double($dbu)}] \
            [expr {[$east_box xMin] / double($dbu)}] [expr {[$top_box yMax] / double($dbu) + $mouth}]
    }
}

# The 576 meter wires take most of the horizontal tracks between the macro
# rows, so logic there is kept near half density. Partial blockages would
# do that, but they reach the DEF as both soft and partial, which DEF
# readers refuse. Narrow soft strips at a fixed pitch take the same share of
# every bin instead. The meter stages keep their room at either edge.
set context_bottom 1e9
foreach name $context {
    set context_bottom [expr {min($context_bottom, [[[$block findInst $name] getBBox] yMin] / double($dbu))}]
}
lassign $meter_band_strips strip_width strip_pitch
set x [expr {$core_left + $meter_stage_width}]
while {$x + $strip_width <= $core_right - $meter_stage_width} {
    channel_blockage $x [lindex $meter_band 0] [expr {$x + $strip_width}] $context_bottom
    set x [expr {$x + $strip_pitch}]
}

write_db $build/floorplan.odb
