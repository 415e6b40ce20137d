# Tilcara-QIV layout settings, by stage

# run
set platform $::env(FLOW_HOME)/platforms/asap7
set build build/flow
if {[info exists ::env(FLOW_BUILD)]} {
    set build $::env(FLOW_BUILD)
}
set threads 2
if {[info exists ::env(FLOW_THREADS)]} {
    set threads $::env(FLOW_THREADS)
}
set_thread_count $threads

# libraries, slow corner, LVT first
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef]
set macro_masters {fakeram7_64x256 fakeram_256x64 fakeram_256x128}
set slow_libraries {}
foreach library {SIMPLE_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz
                 AO_LVT_SS_nldm_211120.lib.gz OA_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib} {
    lappend slow_libraries $platform/lib/NLDM/asap7sc7p5t_$library
}
foreach macro $macro_masters {
    lappend slow_libraries $platform/lib/NLDM/$macro.lib
}

# The flow times and repairs at the B0 period, which the SDC takes from here.
set clk_period 1200

# floorplan
set target_utilization 0.53
set layout_allowance 1.20
set core_margin 1.08
# The outline is fixed since RTL freeze at a die of 332.64 x 167.40 um, which
# the limits hold. The replay window's mend added about 900 cells, and the
# estimate above would now grow the die by a row and a few sites.
set core_outline {330.48 165.24}
set macro_halo 2.0
set macro_pin_gap 0.216
set context_channel 20.0
set context_gap 30.0
set bank_channel 14.0
set tap_distance 25
set meter_band {88 115}
set meter_band_strips {0.5 2.0}
set meter_stage_width 40.0
set context_apron 15.0

# pins
set header_window {60 270}
set meter_window {88 135}

# routing layers, signals up to M7
set signal_layers M2-M7
set clock_layers M4-M7

# placement
set place_density 0.65
set layout_dont_use {DFFHQx4_ASAP7_75t_* DFFLQ* DFFASRHQN* SDF* DHL* DLL* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# power grid: {width spacing pitch offset} in um
set rail_width 0.018
set mesh_m5 {0.12 0.072 2.16 1.08}
set mesh_m6 {0.288 0.096 4.32 1.08}
# M8 and M9 carry the current from the bumps across the macro blocks, so their
# straps take the layers' largest width (2 um) at a 6 um pitch for each pair.
set strap_m7 {0.544 2.456 12.0 3.528}
set strap_m8 {2.0 1.0 6.0 2.8}
set strap_m9 {2.0 1.0 6.0 2.8}
set macro_m5 {0.12 0.072 1.08 0.54}

# scan
set core_chains 15
set first_stage_pattern {*.stage1*}

# Until the tree is built the clocks are ideal, with the slew that its
# leaves are expected to have.
set ideal_clock_slew 40

# Every stage after the floorplan times the functional constraints at the
# B0 period. scan_en is left free there, so that the scan enable gets its
# buffer tree and the shift paths get hold repair.
proc flow_timing {} {
    foreach library $::slow_libraries {
        read_liberty $library
    }
    uplevel #0 {read_sdc constraints/tilcara_func.sdc}
    unset_case_analysis [get_ports scan_en]
    set_clock_transition $::ideal_clock_slew [all_clocks]
    source $::platform/setRC.tcl

    # The platform prices every signal wire at 32 ohm/um, near M3's
    # resistance, while wires long enough to need a buffer route on M4
    # (20 ohm/um) and above. Estimated on M4, repair leaves about 3,000 fewer
    # cells, a third of them in the crowded meter band.
    set_wire_rc -signal -layer M4
    set_dont_use $::layout_dont_use
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Every supply pin must be on its net. The grid check looks at shapes only,
# so a cell whose pin is off the net would pass it unpowered.
proc check_supply_pins {} {
    set unconnected {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} {
                continue
            }
            set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ne $wanted} {
                lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $unconnected]} {
        error "[llength $unconnected] supply pins are off their nets, such as [lindex $unconnected 0]"
    }
}

# clock tree: FF libraries for the fast corner, TT for the clock slew report
set fast_libraries {}
set typical_libraries {}
foreach library {SIMPLE_LVT_FF_nldm_211120.lib.gz INVBUF_LVT_FF_nldm_220122.lib.gz
                 AO_LVT_FF_nldm_211120.lib.gz OA_LVT_FF_nldm_211120.lib.gz SEQ_LVT_FF_nldm_220123.lib} {
    lappend fast_libraries $platform/lib/NLDM/asap7sc7p5t_$library
    lappend typical_libraries $platform/lib/NLDM/asap7sc7p5t_[string map {_FF_ _TT_} $library]
}
foreach macro $macro_masters {
    lappend fast_libraries $platform/lib/NLDM/$macro.lib
    lappend typical_libraries $platform/lib/NLDM/$macro.lib
}
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# The macros' clock pins come about 40 ps ahead of the register leaves at
# FF, so that the tree meets most of their 50 ps input hold. The tree
# builder balances at SS, where the same branches put them about twice as
# far ahead, so the macros are given a clock tree path of 80 ps there.
set macro_tree_path 80

# repair, at both corners
set setup_margin 0
set hold_margin 10

# Hold is repaired again on the extracted wires of the routed block, where
# the timing reads as sign-off's does. Ends under this margin at SS or FF get
# a buffer, which leaves the block about 9 ps at FF for timing at the top.
set route_hold_margin 5

# Routing. Detailed routing starts only from global routes whose overflow
# is within this limit. The edges that are left lie a track or two over the
# derated capacity in the meter band and in the centre column over the key
# store, and their count swings widely with small changes of the netlist or
# placement (see the A0 closure and mend records). The detailed router
# routes them clean.
set route_adjustments {M2-M7 0.25}
set route_overflow_limit 3000
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set rc_rules $platform/rcx_patterns.rules

# Options of the layout tool's own for a step, from the environment
# (CTS_ARGS and the like), kept with the tool's command lines.
proc tool_args {name} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return {}
}

# From the clock tree on, every stage times SS for setup and FF for hold,
# with the macros' typical views in both. Once the tree is built, a stage
# reads the SDC again after its parasitics, so that the port budgets count
# from the tree's mean arrival.
proc flow_corners {{corners {slow fast}}} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach library [set ::${corner}_libraries] {
            read_liberty -corner $corner $library
        }
    }
    set ::flow_scenes $corners
    source $::platform/setRC.tcl
    set_wire_rc -signal -layer M4
    set_wire_rc -clock -layer M5
    flow_constraints
    set_dont_use $::layout_dont_use
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# scan_en is freed as at placement. It is given a delay so that the scan
# enable pins are timed for setup, and its hold is not checked, because
# sign-off holds it constant in both modes.
proc flow_constraints {} {
    uplevel #0 {read_sdc constraints/tilcara_func.sdc}
    unset_case_analysis [get_ports scan_en]
    set_input_delay 0 -clock clk [get_ports scan_en]
    set_false_path -hold -from [get_ports scan_en]
}

# entries of a congestion or violation report
proc count_violations {report} {
    if {![file exists $report]} {
        return 0
    }
    set file [open $report]
    set count [regexp -all {violation type} [read $file]]
    close $file
    return $count
}

# The rise arrival at a pin, midway between early and late.
proc rise_arrival {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

# mean, earliest and latest arrival at the edge-triggered registers of a
# clock, macros left out
proc register_arrivals {clock scene} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] ref_name] in $::macro_masters} {
            continue
        }
        set arrival [rise_arrival $pin $scene]
        if {$arrival ne ""} {
            lappend arrivals $arrival
        }
    }
    list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
}

# Timing, clocks and area of a stage, one figure a line, for the run records.
proc stage_summary {stage} {
    set reports $::build/reports
    file mkdir $reports
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set summary [open $reports/${stage}_summary.txt w]
    puts $summary "stage $stage"
    puts $summary "period_ps $::clk_period"
    foreach scene $::flow_scenes {
        puts $summary [format "setup_wns_%s_ps %.1f" $scene [worst_slack -max -scene $scene]]
        puts $summary [format "setup_tns_%s_ps %.1f" $scene [total_negative_slack -max -scene $scene]]
        puts $summary [format "hold_wns_%s_ps %.1f" $scene [worst_slack -min -scene $scene]]
        puts $summary [format "hold_tns_%s_ps %.1f" $scene [total_negative_slack -min -scene $scene]]
    }
    set macro_inputs {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
                if {![get_property $pin is_clock]} {
                    lappend macro_inputs $pin
                }
            }
        }
    }
    foreach scene $::flow_scenes {
        set path [lindex [find_timing_paths -path_delay min -to $macro_inputs -scenes $scene -group_path_count 1] 0]
        puts $summary [format "macro_input_hold_%s_ps %.1f" $scene [get_property $path slack]]
        lassign [register_arrivals clk $scene] mean earliest latest
        set ahead {}
        foreach pin [get_pins */clk] {
            if {[get_property [$pin instance] ref_name] in $::macro_masters} {
                lappend ahead [expr {$mean - [rise_arrival $pin $scene]}]
            }
        }
        puts $summary [format "clock_%s_ps %.1f %.1f %.1f" $scene $earliest $mean $latest]
        puts $summary [format "macro_ahead_%s_ps %.1f %.1f" $scene [tcl::mathfunc::min {*}$ahead] [tcl::mathfunc::max {*}$ahead]]
    }
    set cells 0
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
            continue
        }
        incr cells
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    puts $summary "cells $cells"
    puts $summary [format "cell_area_um2 %.1f" $cell_area]
    close $summary
}

# B0 timing ECO
# The rounds read A0 from $build and write under $b0_build, each round in a
# folder of its own.
set b0_build build/b0
if {[info exists ::env(FLOW_B0_BUILD)]} {
    set b0_build $::env(FLOW_B0_BUILD)
}
set b0_scenes {slow fast typical}
set b0_corner_tags {slow SS fast FF typical TT}

# An end fails below these slacks. The hold margin covers the 0.6 ps by which
# sign-off read A0's hold at FF below the flow's figure.
set b0_setup_margin 0
set b0_hold_margin 2

# Swaps go from LVT to SLVT only. RVT is slower than LVT and is not read.
# The filler placer fills beside SLVT cells only with SLVT fillers.
set b0_vt_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set b0_filler_cells [concat $filler_cells FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL]
set b0_vt_libraries {SIMPLE_SLVT_@_nldm_211120.lib.gz INVBUF_SLVT_@_nldm_220122.lib.gz
                     AO_SLVT_@_nldm_211120.lib.gz OA_SLVT_@_nldm_211120.lib.gz SEQ_SLVT_@_nldm_220123.lib}

# Timing as sign-off sees it: the functional mode at the B0 period and the
# shift mode, each at SS, FF and TT, with both Vt flavours read at each
# corner. Parasitics come before the constraints, so that the port budgets
# count from the routed tree.
proc b0_timing {spef} {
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
    b0_parasitics $spef

    # The shift SDC sets clk_period for itself, so it is read after the
    # functional one, and the B0 period is put back.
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
}

proc b0_parasitics {spef} {
    foreach scene $::b0_scenes {
        read_spef -corner $scene $spef
        read_spef -corner shift_$scene $spef
    }
}

# Placed cells by name, with master and place; macros, taps and fill left out.
proc b0_cells {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
            continue
        }
        dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation]]
    }
    return $cells
}

# A cell's master without its Vt suffix
proc b0_base {master} {
    regsub {_ASAP7_75t_(L|SL|R)$} $master {} base
    return $base
}

# Slack in both modes at each corner, one figure a line. Returns the
# scenes that miss the setup margin and those that miss the hold margin.
proc b0_figures {file label} {
    set setup_failing {}
    set hold_failing {}
    foreach mode {func shift} {
        foreach scene $::b0_scenes {
            set name [expr {$mode eq "func" ? $scene : "shift_$scene"}]
            set setup [worst_slack -max -scene $name]
            set hold [worst_slack -min -scene $name]
            puts $file [format "%s_setup_wns_%s_%s_ps %.1f" $label $mode $scene $setup]
            puts $file [format "%s_setup_tns_%s_%s_ps %.1f" $label $mode $scene [total_negative_slack -max -scene $name]]
            puts $file [format "%s_hold_wns_%s_%s_ps %.1f" $label $mode $scene $hold]
            puts $file [format "%s_hold_tns_%s_%s_ps %.1f" $label $mode $scene [total_negative_slack -min -scene $name]]
            if {$setup < $::b0_setup_margin} {
                lappend setup_failing $name
            }
            if {$hold < $::b0_hold_margin} {
                lappend hold_failing $name
            }
        }
    }
    puts $file "${label}_setup_failing \"$setup_failing\""
    puts $file "${label}_hold_failing \"$hold_failing\""
    flush $file
    list $setup_failing $hold_failing
}

# A revision laid out anew keeps its changes to these settings in a file of
# its own, named by FLOW_OVERRIDES.
if {[info exists ::env(FLOW_OVERRIDES)]} {
    source $::env(FLOW_OVERRIDES)
}
