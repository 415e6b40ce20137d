# F0, second step: the changed clock nets routed with every other net held as special wiring, as in E0 and E1
source [file join [file dirname [info script]] .. .. flow settings.tcl]
source [file join [file dirname [info script]] .. eco.tcl]
source [file join [file dirname [info script]] .. c0 c0.tcl]
source [file join [file dirname [info script]] .. d0 d0.tcl]
source [file join [file dirname [info script]] .. e0 e0.tcl]
source [file join [file dirname [info script]] .. e1 e1.tcl]
source [file join [file dirname [info script]] f0.tcl]

set out $f0_build/$f0_route_dir
file mkdir $out
set reports $out/reports
file mkdir $reports

read_lef $tech_lef
foreach lef [concat $cell_lefs $b0_vt_lef] {
    read_lef $lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
read_def $f0_build/$f0_step/tilcara.def
set block [ord::get_db_block]

set wanted [dict create]
set list [open $f0_build/$f0_step/changed_nets.txt]
while {[gets $list line] >= 0} {
    if {![string match "#*" $line] && $line ne ""} {
        dict set wanted $line 1
    }
}
close $list

# Held nets: each wire's shapes become special boxes of the same net, vias
# at their origins.
set held 0
set boxes 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [dict exists $wanted [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                error "f0: [$net getName] has a block via, which the hold does not take"
            }
            set via_box [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$via_box xMin]}] \
                [expr {[$shape yMin] - [$via_box yMin]}] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr boxes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "f0: $held nets held as special wiring, $boxes boxes"

set unrouted 0
dict for {name flag} $wanted {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "f0: the connected DEF has no net $name"
    }
    if {[$net getWire] ne "NULL"} {
        error "f0: $name is still routed"
    }
    incr unrouted
}
puts "f0: $unrouted nets to route"

# a repair that changed no net leaves nothing to route
set markers 0
if {$unrouted} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    foreach {layers adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layers $adjustment
    }
    global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose
    detailed_route -output_drc $reports/route_drc.rpt -verbose 1 {*}[tool_args DETAILED_ROUTE_ARGS]
    set markers [count_violations $reports/route_drc.rpt]
}
puts "f0: router markers $markers"

set routed 0
dict for {name flag} $wanted {
    if {[[$block findNet $name] getWire] ne "NULL"} {
        incr routed
    }
}
set summary [open $out/summary.txt w]
puts $summary "held_nets $held"
puts $summary "held_boxes $boxes"
puts $summary "nets_to_route $unrouted"
puts $summary "nets_routed $routed"
puts $summary "held_router_markers $markers"
close $summary
if {$routed != $unrouted} {
    error "f0: $routed of $unrouted nets were routed"
}
write_def $out/held.def
