# usage: [FLOW_BUILD=build/flow] [CLOCK_SLEW_SDC=constraints/tilcara_func.sdc] [CLOCK_SLEW_MODE=func]
#        openroad -no_splash -exit signoff/scripts/clock_slew.tcl
source [file join [file dirname [info script]] .. .. flow settings.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]

# The SDC takes its own A0 period, not the flow's B0 one.
unset clk_period

proc stop {text} {
    puts "clock_slew: $text"
    puts "clock_slew: FAIL"
    exit 1
}

set sdc constraints/tilcara_func.sdc
if {[info exists ::env(CLOCK_SLEW_SDC)]} {
    set sdc $::env(CLOCK_SLEW_SDC)
}
set mode func
if {[info exists ::env(CLOCK_SLEW_MODE)]} {
    set mode $::env(CLOCK_SLEW_MODE)
}

# A clock-path transition limit in the SDC binds at every corner, in the
# SDC's units (ps). Without one, the bar is the tree builder's 60 ps target,
# judged at TT as the first full pass did. CLOCK_SLEW_BAR moves that bar for
# the check's own test only.
if {![file readable $sdc]} {
    stop "$sdc is missing"
}
set limit ""
set file [open $sdc]
set number 0
while {[gets $file line] >= 0} {
    incr number
    if {![regexp {^\s*set_max_transition\M} $line]} {
        continue
    }
    if {![regexp {^\s*set_max_transition\s+-clock_path\s+([0-9]+(?:\.[0-9]+)?)\s+\[all_clocks\]\s*(#.*)?$} $line -> value]} {
        stop "$sdc:$number is a transition limit that the check does not read: $line"
    }
    if {$limit ne ""} {
        stop "$sdc:$number sets a second clock-path transition limit"
    }
    set limit $value
}
close $file
if {$limit ne ""} {
    set bar $limit
    set judged {typical slow fast}
    set source "$sdc"
} else {
    set bar 60.0
    if {[info exists ::env(CLOCK_SLEW_BAR)]} {
        set bar $::env(CLOCK_SLEW_BAR)
    }
    set judged {typical}
    set source "the tree builder's target"
}

# libraries at TT, as the flow's final report reads them, with SS and FF for
# information, each with the SLVT cells of the ECO revisions
read_lef $tech_lef
foreach lef [concat $cell_lefs $b0_vt_lef [lmap macro $macro_masters {file join $platform lef $macro.lef}]] {
    read_lef $lef
}
set scenes {typical slow fast}
set scene_names {typical TT slow SS fast FF}
define_corners {*}$scenes
foreach scene $scenes {
    foreach library [set ${scene}_libraries] {
        read_liberty -corner $scene $library
    }
    foreach library $b0_vt_libraries {
        read_liberty -corner $scene $platform/lib/NLDM/asap7sc7p5t_[string map [list @ [dict get $scene_names $scene]] $library]
    }
}

# final layout, its parasitics for each corner
foreach file [list $build/final/tilcara.def $build/final/tilcara.spef] {
    if {![file readable $file]} {
        stop "$file is missing"
    }
}
read_def $build/final/tilcara.def
foreach scene $scenes {
    read_spef -corner $scene $build/final/tilcara.spef
}
set clock_tree_built 1
read_sdc $sdc

# register and clock gate clock pins, unused spares left out
set spares [unused_spares]
puts "spares     unused spares left out: [spare_summary $spares]"
lassign [register_clock_pins $spares] flop_pins gate_pins
set macro_pins {}
foreach master $macro_masters {
    foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
        lappend macro_pins {*}[get_pins -of_objects $cell -filter "is_clock == 1"]
    }
}

# Inputs of the tree's buffers and inverters, from each clock's port down
# through the clock gates
set gate_cells [lsort -unique [lmap pin $gate_pins {get_full_name [$pin instance]}]]
set buffer_pins {}
set port_pins {}
set other_pins {}
set seen {}
set work {}
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        set port_net [get_nets [[[[ord::get_db_block] findBTerm [get_full_name $port]] getNet] getName]]
        lappend work $port_net
        lappend port_pins {*}[get_pins -quiet -of_objects $port_net -filter "direction == input"]
    }
}
set port_names [lmap pin $port_pins {get_full_name $pin}]
set sink_names [dict create]
foreach pin [concat $flop_pins $gate_pins $macro_pins] {
    dict set sink_names [get_full_name $pin] 1
}
while {[llength $work]} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    if {[dict exists $seen [get_full_name $net]]} {
        continue
    }
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[$pin is_top_level_port]} {
            continue
        }
        set cell [$pin instance]
        set lib_cell [get_property $cell liberty_cell]
        set gate [expr {[get_full_name $cell] in $gate_cells}]
        if {!$gate && ![get_property $lib_cell is_buffer] && ![get_property $lib_cell is_inverter]} {
            if {![dict exists $sink_names [get_full_name $pin]] && [get_full_name $pin] ni $port_names} {
                lappend other_pins $pin
            }
            continue
        }
        if {!$gate && [get_full_name $pin] ni $port_names} {
            lappend buffer_pins $pin
        }
        foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            lappend work {*}[get_nets -quiet -of_objects $output]
        }
    }
}

# worst slew of a pin at a corner, rise or fall
proc pin_slew {pin scene} {
    with_output_to_variable text [list report_slews -scenes $scene -digits 3 $pin]
    if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
        stop "no slew at [get_full_name $pin] ($scene)"
    }
    expr {max($rise, $fall)}
}

set groups [list ports $port_pins registers $flop_pins gates $gate_pins macros $macro_pins buffers $buffer_pins \
    others $other_pins]
set pins [concat $port_pins $flop_pins $gate_pins $macro_pins $buffer_pins $other_pins]
puts [format "pins       %d read: %d register, %d clock gate and %d macro clock pins, %d tree buffer inputs, %d port first cells, %d other" \
    [llength $pins] [llength $flop_pins] [llength $gate_pins] [llength $macro_pins] [llength $buffer_pins] \
    [llength $port_pins] [llength $other_pins]]
if {![llength $port_pins] || ![llength $flop_pins] || ![llength $buffer_pins]} {
    stop "no port first cell, register clock pin or tree buffer found"
}
set tags {typical TT slow SS fast FF}
puts "bar        [format %g $bar] ps from $source, judged in mode $mode at [join [lmap scene $judged {dict get $tags $scene}] {, }]"

# every pin at every corner; the worst of each group and of all
set slews [dict create]
set over [dict create]
foreach scene $scenes {
    set worst {}
    set count 0
    foreach {group group_pins} $groups {
        set group_worst {}
        foreach pin $group_pins {
            set name [get_full_name $pin]
            set pin_worst [pin_slew $pin $scene]
            dict set slews $name $scene $pin_worst
            if {$scene in $judged && $pin_worst > $bar} {
                dict set over $name $group
                incr count
            }
            if {![llength $group_worst] || $pin_worst > [lindex $group_worst 0]} {
                set group_worst [list $pin_worst $name]
            }
        }
        if {[llength $group_worst]} {
            puts [format "%-10s %s %.1f ps at %s" $group [dict get $tags $scene] {*}$group_worst]
        }
        if {[llength $group_worst] && (![llength $worst] || [lindex $group_worst 0] > [lindex $worst 0])} {
            set worst $group_worst
        }
    }
    set note [expr {$scene in $judged ? [format "bar %g ps, %d pins over" $bar $count] : "for information"}]
    puts [format "worst      %s %.1f ps at %s, %s" [dict get $tags $scene] {*}$worst $note]
}

# pins over the bar with their driving nets, for the record
if {[info exists ::env(CLOCK_SLEW_TABLE)]} {
    set table [open $::env(CLOCK_SLEW_TABLE) w]
    puts $table "# generated by signoff/scripts/clock_slew.tcl: clock pins over [format %g $bar] ps in mode $mode, slews in ps"
    puts $table [format "%-44s %-9s %6s %6s %6s  %-30s %s" pin group TT SS FF net driver]
    dict for {name group} $over {
        set net [get_nets -of_objects [get_pins $name]]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        set driver_name [expr {[llength $driver] ? [get_full_name [lindex $driver 0]] : "port"}]
        puts $table [format "%-44s %-9s %6.1f %6.1f %6.1f  %-30s %s" $name $group \
            [dict get $slews $name typical] [dict get $slews $name slow] [dict get $slews $name fast] \
            [get_full_name $net] $driver_name]
    }
    close $table
}

if {[dict size $over]} {
    set names [dict keys $over]
    puts [format "miss       %d clock pins over %g ps at %s: %s" [llength $names] $bar \
        [join [lmap scene $judged {dict get $tags $scene}] {, }] [join [lrange $names 0 4] {, }]]
    puts "clock_slew: FAIL"
    exit 1
}
puts "clock_slew: PASS"
