# Trace of the model check's header figures: the block timed at one corner as
# the model check times it, with the worst setup and hold path of
# header_valid and header_last on each edge, stage by stage. Run it once in
# OpenROAD (TRACE_SOURCE=def) and once in the layout tool's shell
# (TRACE_SOURCE=odb), and compare the two reports stage by stage:
#   FLOW_BUILD=build/flow FLOW_CORNER=slow TRACE_SOURCE=def openroad -no_splash -exit signoff/scripts/model_trace.tcl
# TRACE_EXTRA=FILE sources FILE in place of the path reports.
source [file join [file dirname [info script]] .. .. flow settings.tcl]

set corner $::env(FLOW_CORNER)
set source $::env(TRACE_SOURCE)
if {$source eq "odb"} {
    read_db $build/final.odb
} else {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $b0_vt_lef [lmap macro $macro_masters {file join $platform lef $macro.lef}]] {
        read_lef $lef
    }
}
define_corners $corner
set tag [dict get $b0_corner_tags $corner]
foreach library_file [concat [set ${corner}_libraries] \
    [lmap library $b0_vt_libraries {string cat $platform/lib/NLDM/asap7sc7p5t_ [string map [list @ $tag] $library]}]] {
    read_liberty -corner $corner $library_file
}
if {$source ne "odb"} {
    read_def $build/final/tilcara.def
}
read_spef $build/final/tilcara.spef
set clock_tree_built 1

# as the model check's block step: no driving cell, no uncertainty
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {}
read_sdc constraints/tilcara_func.sdc
rename set_driving_cell {}
rename flow_set_driving_cell set_driving_cell
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
foreach port {header_valid header_last} {
    set_input_delay 0 -clock clk [get_ports $port]
}

if {[info exists ::env(TRACE_EXTRA)]} {
    source $::env(TRACE_EXTRA)
} else {
    foreach port {header_valid header_last} {
        foreach edge {rise fall} {
            foreach side {max min} {
                set path [lindex [find_timing_paths -path_delay $side -${edge}_from [get_ports $port] -to [get_clocks clk]] 0]
                puts "trace $port $edge $side slack [get_property $path slack] end [get_full_name [get_property $path endpoint]]"
                report_checks -path_delay $side -${edge}_from [get_ports $port] -to [get_clocks clk] \
                    -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 2
            }
        }
    }
}
