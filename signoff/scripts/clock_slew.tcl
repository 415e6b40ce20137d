# usage: [FLOW_BUILD=build/flow] openroad -no_splash -exit signoff/scripts/clock_slew.tcl
source [file join [file dirname [info script]] .. .. flow settings.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]

# The SDC takes its own A0 period, not the flow's B0 one.
unset clk_period

# The tree builder's slew limit is 60 ps, and the first full pass judged it
# at TT. CLOCK_SLEW_BAR moves the bar for the check's own test only.
set bar 60.0
if {[info exists ::env(CLOCK_SLEW_BAR)]} {
    set bar $::env(CLOCK_SLEW_BAR)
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

proc stop {text} {
    puts "clock_slew: $text"
    puts "clock_slew: FAIL"
    exit 1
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
read_sdc constraints/tilcara_func.sdc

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
set seen {}
set work {}
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        lappend work [get_nets [[[[ord::get_db_block] findBTerm [get_full_name $port]] getNet] getName]]
    }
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
            continue
        }
        if {!$gate} {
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

set groups [list registers $flop_pins gates $gate_pins macros $macro_pins buffers $buffer_pins]
set pins [concat $flop_pins $gate_pins $macro_pins $buffer_pins]
puts [format "pins       %d read: %d register, %d clock gate and %d macro clock pins, %d tree buffer inputs" \
    [llength $pins] [llength $flop_pins] [llength $gate_pins] [llength $macro_pins] [llength $buffer_pins]]
if {![llength $flop_pins] || ![llength $buffer_pins]} {
    stop "no register clock pin or no tree buffer found"
}

# worst of each group at TT against the bar, the worst of all at SS and FF
set over {}
foreach scene $scenes {
    set worst {}
    foreach {group group_pins} $groups {
        set group_worst {}
        foreach pin $group_pins {
            set pin_worst [pin_slew $pin $scene]
            if {$scene eq "typical" && $pin_worst > $bar} {
                lappend over [get_full_name $pin]
            }
            if {![llength $group_worst] || $pin_worst > [lindex $group_worst 0]} {
                set group_worst [list $pin_worst [get_full_name $pin]]
            }
        }
        if {$scene eq "typical" && [llength $group_worst]} {
            puts [format "%-10s TT %.1f ps at %s" $group {*}$group_worst]
        }
        if {[llength $group_worst] && (![llength $worst] || [lindex $group_worst 0] > [lindex $worst 0])} {
            set worst $group_worst
        }
    }
    set note [expr {$scene eq "typical" ? [format "bar %g ps, %d pins over" $bar [llength $over]] : "for information"}]
    puts [format "worst      %s %.1f ps at %s, %s" [dict get $scene_names $scene] {*}$worst $note]
}

if {[llength $over]} {
    puts [format "miss       %d clock pins over %g ps at TT: %s" [llength $over] $bar [join [lrange $over 0 4] {, }]]
    puts "clock_slew: FAIL"
    exit 1
}
puts "clock_slew: PASS"
