# Tree buffer inputs over the builder's slew target on E0, and the fix a base-layer revision would take
# usage: FLOW_BUILD=build/e0 openroad -no_splash -exit eco/e1/slew_cause.tcl
set here [file dirname [info script]]
source [file join $here .. .. flow settings.tcl]
source [file join $here .. .. signoff scripts spare_cells.tcl]
set parser [file join $here slew_cause.py]

# The SDC takes its own A0 period, as in the clock-slew check.
unset clk_period

set out build/slew-cause
if {[info exists ::env(SLEW_CAUSE_OUT)]} {
    set out $::env(SLEW_CAUSE_OUT)
}
file mkdir $out
set bar 60.0
set upsizes {BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set split_buffer BUFx12f_ASAP7_75t_L

# libraries at TT, SS and FF with the SLVT cells, as the clock-slew check
read_lef $tech_lef
foreach lef [concat $cell_lefs $b0_vt_lef [lmap macro $macro_masters {file join $platform lef $macro.lef}]] {
    read_lef $lef
}
set scenes {typical slow fast}
set corner_tags {typical TT slow SS fast FF}
define_corners {*}$scenes
foreach scene $scenes {
    set tag [dict get $corner_tags $scene]
    foreach library [concat [set ${scene}_libraries] \
                         [lmap name $b0_vt_libraries {file join $platform lib NLDM asap7sc7p5t_[string map [list @ $tag] $name]}]] {
        read_liberty -corner $scene $library
    }
}

# E0's layout and its extraction
set def_file $build/final/tilcara.def
set spef_file $build/final/tilcara.spef
read_def $def_file
foreach scene $scenes {
    read_spef -corner $scene $spef_file
}
set clock_tree_built 1
read_sdc constraints/tilcara_func.sdc

# The resizer commands of the estimate read the layer RC. It must be set
# after the libraries, whose units it takes, or every via reads 1/1000 of
# its resistance.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# registers and clock gates
set spares [unused_spares]
lassign [register_clock_pins $spares] flop_pins gate_pins
set register_pin [dict create]
foreach pin $flop_pins {
    dict set register_pin [get_full_name $pin] 1
}
set gate_cells [lsort -unique [lmap pin $gate_pins {get_full_name [$pin instance]}]]

# Tree buffer inputs and register clock pins below the given nets, through
# buffers, inverters and clock gates
proc walk_tree {nets} {
    set buffer_pins {}
    set registers {}
    set seen [dict create]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {[dict exists $seen [get_full_name $net]]} {
            continue
        }
        dict set seen [get_full_name $net] 1
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            if {[dict exists $::register_pin [get_full_name $pin]]} {
                lappend registers $pin
                continue
            }
            set cell [$pin instance]
            set lib_cell [get_property $cell liberty_cell]
            set buffer [expr {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]}]
            if {!$buffer && [get_full_name $cell] ni $::gate_cells} {
                continue
            }
            if {$buffer} {
                lappend buffer_pins $pin
            }
            lappend nets {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        }
    }
    list $buffer_pins $registers
}

proc pin_slew {pin scene} {
    with_output_to_variable text [list report_slews -scenes $scene -digits 3 $pin]
    if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
        error "no slew at [get_full_name $pin] ($scene)"
    }
    expr {max($rise, $fall)}
}

# Rise arrival of each pin, midway between the early and late figure. The
# call is built as a list, because the report runs in another frame.
proc arrivals {pins scene} {
    set values [dict create]
    foreach pin $pins {
        with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
        if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            dict set values [get_full_name $pin] [expr {($early + $late) / 2.0}]
        }
    }
    return $values
}

# mean, earliest and latest of the arrivals at the named pins
proc spread {values names} {
    set list [lmap name $names {dict get $values $name}]
    list [expr {[tcl::mathop::+ {*}$list] / [llength $list]}] [tcl::mathfunc::min {*}$list] [tcl::mathfunc::max {*}$list]
}

proc driver_of {net} {
    get_pins -of_objects $net -filter "direction == output"
}

proc loads_of {net} {
    get_pins -of_objects $net -filter "direction == input"
}

proc location {pin} {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

# pin and wire capacitance of a net at TT, the larger of rise and fall
proc net_caps {net} {
    with_output_to_variable text [list report_net -scene typical -digits 3 [get_full_name $net]]
    set caps {}
    foreach kind {Pin Wire} {
        regexp "$kind capacitance: (\[0-9.]+)(?:-(\[0-9.]+))?" $text -> low high
        lappend caps [expr {$high eq "" ? $low : max($low, $high)}]
    }
    return $caps
}

proc worst_load_slew {net scene} {
    set worst 0
    foreach pin [loads_of $net] {
        set worst [expr {max($worst, [pin_slew $pin $scene])}]
    }
    return $worst
}

# tree buffer inputs over the target at TT
set clock_nets {}
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        lappend clock_nets [get_nets [[[[ord::get_db_block] findBTerm [get_full_name $port]] getNet] getName]]
    }
}
lassign [walk_tree $clock_nets] buffer_pins
set over {}
foreach pin $buffer_pins {
    set slew [pin_slew $pin typical]
    if {$slew > $bar} {
        lappend over [list $slew $pin]
    }
}
set over [lmap item [lsort -real -decreasing -index 0 $over] {lindex $item 1}]
puts "slew_cause: [llength $buffer_pins] tree buffer inputs, [llength $over] over $bar ps at TT"

# routing of the nets, from the DEF
set over_nets [lsort -unique [lmap pin $over {get_full_name [get_nets -of_objects $pin]}]]
set route [dict create]
foreach line [split [exec python3 $parser routes $def_file {*}$over_nets] \n] {
    set fields [split $line]
    dict set route [lindex $fields 0] [lrange $fields 1 end]
}

# the table
set table [open $out/table.txt w]
puts $table "# generated by eco/e1/slew_cause.tcl from $def_file and $spef_file"
puts $table "# tree buffer inputs over the tree builder's $bar ps at TT, with slews in ps, lengths in um and capacitances in fF at TT"
set columns {pin TT SS FF net driver master fed_by driver_in distance length vias loads pin_cap wire_cap registers layers}
set format "%-34s %5s %5s %5s %-26s %-26s %-8s %-8s %9s %8s %6s %4s %5s %7s %8s %9s  %s"
puts $table [format $format {*}$columns]
set drivers {}
foreach pin $over {
    set net [get_nets -of_objects $pin]
    set driver [driver_of $net]
    set driver_cell [$driver instance]
    set driver_in [get_pins -of_objects $driver_cell -filter "direction == input"]
    set feeder [driver_of [get_nets -of_objects $driver_in]]
    lassign [location $driver] x0 y0
    lassign [location $pin] x1 y1
    lassign [net_caps $net] pin_cap wire_cap
    set layers [lassign [dict get $route [get_full_name $net]] length vias]
    lassign [walk_tree [list $net]] - registers
    set masters [lmap cell [list $driver_cell [$feeder instance]] {regsub {_ASAP7_75t_\w+$} [get_property $cell ref_name] {}}]
    puts $table [format $format [get_full_name $pin] \
        {*}[lmap scene $scenes {format %.1f [pin_slew $pin $scene]}] \
        [get_full_name $net] [get_full_name $driver_cell] {*}$masters \
        [format %.1f [pin_slew $driver_in typical]] [format %.1f [expr {abs($x1 - $x0) + abs($y1 - $y0)}]] \
        $length $vias [llength [loads_of $net]] [format %.2f $pin_cap] [format %.2f $wire_cap] [llength $registers] $layers]
    if {[get_full_name $driver_cell] ni $drivers} {
        lappend drivers [get_full_name $driver_cell]
    }
}
close $table
puts "slew_cause: wrote $out/table.txt"
if {![llength $drivers]} {
    exit
}

# Fix estimate, in memory only
# Each driver is first given a larger buffer on its extracted wires. A driver
# whose loads stay over the target at TT gets a new buffer at the branch of
# its wire that feeds the loads over it, instead. Drivers are taken from the
# root down, so that a resize is seen by the nets below it.
set order {}
foreach driver $drivers {
    lappend order [list [dict get [arrivals [get_pins $driver/A] typical] $driver/A] $driver]
}
set drivers [lmap item [lsort -real -index 0 $order] {lindex $item 1}]
set clock_registers [lindex [walk_tree [get_nets [[[ord::get_db_block] findNet clk] getName]]] 1]
set clock_names [lmap pin $clock_registers {get_full_name $pin}]
set behind [dict create]
foreach driver $drivers {
    lassign [walk_tree [get_nets -of_objects [get_pins $driver/Y]]] - registers
    dict set behind $driver [lmap pin $registers {get_full_name $pin}]
}
proc figures {} {
    set result [dict create]
    foreach scene $::scenes {
        dict set result $scene [arrivals $::clock_registers $scene]
    }
    return $result
}
set before [figures]
set worst_before [dict create]
set loads_before [dict create]
foreach driver $drivers {
    set net [get_nets -of_objects [get_pins $driver/Y]]
    dict set loads_before $driver [lmap pin [loads_of $net] {get_full_name $pin}]
    foreach scene $scenes {
        dict set worst_before $driver $scene [worst_load_slew $net $scene]
    }
}

set trials {}
set fixes [dict create]
foreach driver $drivers {
    set net [get_nets -of_objects [get_pins $driver/Y]]
    set master [get_property [get_cells $driver] ref_name]
    dict set fixes $driver [list split $split_buffer]
    foreach size $upsizes {
        replace_cell $driver $size
        set worst [worst_load_slew $net typical]
        lappend trials [format "%-28s %-20s -> %-20s worst load %.1f ps at TT" $driver $master $size $worst]
        if {$worst <= $bar} {
            dict set fixes $driver [list resize $size]
            break
        }
    }
    if {[lindex [dict get $fixes $driver] 0] eq "split"} {
        replace_cell $driver $master
    }
}

# The new buffers' nets keep the extracted wire on both sides of the cut.
# Only the via stacks at the new pins are assumed, and the new buffer's
# place is not legalized.
set cuts [open $out/cuts.txt w]
set moved_loads [dict create]
foreach driver $drivers {
    lassign [dict get $fixes $driver] kind master
    if {$kind ne "split"} {
        continue
    }
    set net [get_nets -of_objects [get_pins $driver/Y]]
    set far [lmap pin [loads_of $net] {
        if {[pin_slew $pin typical] <= $bar} continue
        string map {/ :} [get_full_name $pin]
    }]
    set moved [lmap name [exec python3 $parser branch $spef_file [get_full_name $net] {*}$far] {string map {: /} $name}]
    set xs [lmap name $moved {lindex [location [get_pins $name]] 0}]
    set ys [lmap name $moved {lindex [location [get_pins $name]] 1}]
    set place [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    insert_buffer -buffer_cell $master -net [get_full_name $net] -load_pins [get_pins $moved] -location $place \
        -buffer_name slew_fix_$driver -net_name slew_fix_net_$driver
    set new_net [get_nets -of_objects [get_pins [lindex $moved 0]]]
    set new_buffer [get_full_name [[driver_of $new_net] instance]]
    dict lappend fixes $driver $new_buffer $place $moved
    dict set moved_loads $driver $moved
    puts $cuts [join [concat [get_full_name $net] $new_buffer $master [get_full_name $new_net] \
        [lmap name $moved {string map {/ :} $name}]]]
}
close $cuts
if {[dict size $moved_loads]} {
    puts [exec python3 $parser split $spef_file $out/cuts.txt $out/split.spef]
    foreach scene $scenes {
        read_spef -corner $scene $out/split.spef
    }
}
set after [figures]

# tree buffer inputs after the fix
lassign [walk_tree $clock_nets] buffer_pins_after
set over_after {}
set worst_after 0
foreach pin $buffer_pins_after {
    set slew [pin_slew $pin typical]
    set worst_after [expr {max($worst_after, $slew)}]
    if {$slew > $bar} {
        lappend over_after [format "%s %.1f" [get_full_name $pin] $slew]
    }
}

set report [open $out/fix.txt w]
puts $report "# generated by eco/e1/slew_cause.tcl, resizes on the extracted wires of $spef_file and new buffers on them cut at the branch"
puts $report "\nresize trials"
foreach line $trials {
    puts $report $line
}
puts $report "\nfix per driver (worst load slew TT/SS/FF in ps, mean arrival at the registers behind it in ps)"
foreach driver $drivers {
    lassign [dict get $fixes $driver] kind master new_buffer place moved
    set text [expr {$kind eq "resize" ? "resize to $master" : \
        [format "%s %s at (%.1f, %.1f) for %d loads" $new_buffer $master {*}$place [llength $moved]]}]
    puts $report "$driver: $text"
    foreach scene $scenes {
        set pins [dict get $loads_before $driver]
        if {$kind eq "split"} {
            lappend pins $new_buffer/A
        }
        set worst 0
        foreach name $pins {
            set worst [expr {max($worst, [pin_slew [get_pins $name] $scene])}]
        }
        lassign [spread [dict get $before $scene] [dict get $behind $driver]] arrival_before
        lassign [spread [dict get $after $scene] [dict get $behind $driver]] arrival_after
        puts $report [format "  %s slew %.1f -> %.1f  arrival %.1f -> %.1f (%+.1f)" [dict get $corner_tags $scene] \
            [dict get $worst_before $driver $scene] $worst $arrival_before $arrival_after [expr {$arrival_after - $arrival_before}]]
    }
    if {$kind eq "split"} {
        set moved_registers [lmap pin [lindex [walk_tree [get_nets -of_objects [get_pins $new_buffer/Y]]] 1] {get_full_name $pin}]
        set rest [lmap name [dict get $behind $driver] {if {$name in $moved_registers} continue; set name}]
        foreach group {moved_registers rest} label {"behind the new buffer" "on the rest of the net"} {
            set names [set $group]
            puts -nonewline $report [format "  %d registers %s, mean arrival" [llength $names] $label]
            foreach scene $scenes {
                set change [expr {[lindex [spread [dict get $after $scene] $names] 0] - [lindex [spread [dict get $before $scene] $names] 0]}]
                puts -nonewline $report [format " %s %+.1f" [dict get $corner_tags $scene] $change]
            }
            puts $report ""
        }
    }
}
puts $report "\nclk registers, earliest / mean / latest arrival in ps"
foreach scene $scenes {
    lassign [spread [dict get $before $scene] $clock_names] mean early late
    lassign [spread [dict get $after $scene] $clock_names] mean_after early_after late_after
    puts $report [format "  %s %.1f / %.1f / %.1f -> %.1f / %.1f / %.1f" [dict get $corner_tags $scene] \
        $early $mean $late $early_after $mean_after $late_after]
}
puts $report [format "\ntree buffer inputs after the fix: %d, worst %.1f ps at TT, %d over %g ps" \
    [llength $buffer_pins_after] $worst_after [llength $over_after] $bar]
foreach line $over_after {
    puts $report "  $line"
}
close $report
puts "slew_cause: wrote $out/fix.txt"
