# Unused spares and register clock pins, for the own checks on a loaded block

# The database keeps the DEF's escaped brackets in a name, and the timer's
# names have none, so cells are looked up by the timer's form.
proc cell_name {inst} {
    string map {\\[ [ \\] ]} [$inst getName]
}

# An unused spare is a standard cell (no macro, tap or fill) whose every input
# is on a tie cell's net and whose every output is open. Tie cells are none.
# Returns the spares' names with their masters.
proc unused_spares {} {
    set tie_nets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ni {CORE_TIEHIGH CORE_TIELOW}} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                dict set tie_nets [[$iterm getNet] getName] [$iterm getNet]
            }
        }
    }

    set spares [dict create]
    set seen [dict create]
    foreach net [dict values $tie_nets] {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set name [cell_name $inst]
            if {[dict exists $seen $name] || [[$inst getMaster] getType] ne "CORE"} {
                continue
            }
            dict set seen $name 1
            set inputs 0
            set spare 1
            foreach pin [$inst getITerms] {
                set pin_net [$pin getNet]
                if {[$pin isInputSignal]} {
                    incr inputs
                    if {$pin_net eq "NULL" || ![dict exists $tie_nets [$pin_net getName]]} {
                        set spare 0
                    }
                } elseif {[$pin isOutputSignal] && $pin_net ne "NULL" &&
                          [llength [$pin_net getITerms]] + [llength [$pin_net getBTerms]] > 1} {
                    set spare 0
                }
            }
            if {$spare && $inputs} {
                dict set spares $name [[$inst getMaster] getName]
            }
        }
    }
    return $spares
}

# count and masters, such as "2 (1 INVx1, 1 SDFHx1)"
proc spare_summary {spares} {
    if {![dict size $spares]} {
        return 0
    }
    set counts [dict create]
    foreach master [dict values $spares] {
        regsub {_ASAP7_75t_\w+$} $master {} master
        dict incr counts $master
    }
    set listed {}
    foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 [dict get $counts]]] {
        lappend listed "$count $master"
    }
    return "[dict size $spares] ([join $listed {, }])"
}

# Clock pins of the flops and of the clock gates, unused spares and macros
# left out, as two lists. The timer counts no clock gate among its
# registers, so the gates are found by their Liberty clock pin.
proc register_clock_pins {spares} {
    set flops {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell ref_name] ni $::macro_masters && ![dict exists $spares [get_full_name $cell]]} {
            lappend flops $pin
        }
    }

    set gate_pins [dict create]
    foreach lib_pin [get_lib_pins -quiet -filter "is_clock == 1 && is_register_clock == 0" */*/*] {
        dict set gate_pins [get_name [$lib_pin cell]] [get_name $lib_pin]
    }
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[dict exists $gate_pins $master] && $master ni $::macro_masters && ![dict exists $spares [cell_name $inst]]} {
            lappend gates [sta::find_pin [$inst getName]/[dict get $gate_pins $master]]
        }
    }
    list $flops $gates
}
