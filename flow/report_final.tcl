# Timing of the final database at the mode and period given by FLOW_MODE
# and FLOW_PERIOD (ps), at SS and FF, or with FLOW_MODE=typical the clock
# slew at TT
source [file join [file dirname [info script]] settings.tcl]

set mode $::env(FLOW_MODE)
set reports $build/reports
file mkdir $reports

read_db $build/final.odb
set clock_tree_built 1
if {$mode eq "typical"} {
    define_corners typical
    foreach library $typical_libraries {
        read_liberty -corner typical $library
    }
    set flow_scenes typical
    set sdc constraints/tilcara_func.sdc
} else {
    define_corners slow fast
    foreach corner {slow fast} {
        foreach library [set ${corner}_libraries] {
            read_liberty -corner $corner $library
        }
    }
    set flow_scenes {slow fast}
    set sdc constraints/tilcara_$mode.sdc
}
set clk_period $::env(FLOW_PERIOD)

# The parasitics come first, so that the port budgets count from the mean
# arrival of the routed tree. They are read for each corner, as sign-off
# reads them.
foreach scene $flow_scenes {
    read_spef -corner $scene $build/final/tilcara.spef
}
read_sdc $sdc
set name final_${mode}_$clk_period

if {$mode eq "typical"} {
    set summary [open $reports/${name}_summary.txt w]
    set worst 0.0
    set worst_pin ""
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    puts $summary [format "clock_pin_slew_typical_ps %.1f %s" $worst $worst_pin]
    foreach clock {clk reg_clk} {
        lassign [register_arrivals $clock typical] mean earliest latest
        puts $summary [format "clock_%s_typical_ps %.1f %.1f %.1f" $clock $earliest $mean $latest]
    }
    close $summary
    return
}

foreach scene $flow_scenes {
    report_checks -path_delay max -scenes $scene -group_path_count 5 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1 > $reports/${name}_setup_$scene.txt
    report_checks -path_delay min -scenes $scene -group_path_count 5 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1 > $reports/${name}_hold_$scene.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -min_pulse_width -violators > $reports/${name}_limits.txt
stage_summary $name

foreach scene $flow_scenes {
    foreach side {max min} {
        if {[worst_slack -$side -scene $scene] < 0} {
            error "report_final: $mode timing at $clk_period ps fails ($side, $scene)"
        }
    }
}
