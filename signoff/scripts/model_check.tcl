# usage: FLOW_BUILD=build/flow FLOW_PERIOD=1250 FLOW_CORNER=slow [FLOW_SDC_FUNC=SDC] MODEL_CHECK_STEP=block openroad -no_splash -exit signoff/scripts/model_check.tcl,
#        then MODEL_CHECK_STEP=model with sta in place of openroad (MODEL_CHECK_LIBRARY=FILE compares another model)

set build build/flow
if {[info exists ::env(FLOW_BUILD)]} {
    set build $::env(FLOW_BUILD)
}
set step $::env(MODEL_CHECK_STEP)
set corner $::env(FLOW_CORNER)
set clk_period $::env(FLOW_PERIOD)
set out $build/model_check
set figures_file $out/block_$corner.txt
set library $build/views/tilcara_$corner.lib
set constraints constraints/tilcara_func.sdc
if {[info exists ::env(FLOW_SDC_FUNC)]} {
    set constraints $::env(FLOW_SDC_FUNC)
}
if {[info exists ::env(MODEL_CHECK_LIBRARY)]} {
    set library $::env(MODEL_CHECK_LIBRARY)
}

# A model may be tighter than the block by 5 ps or 2.5%, and looser by 2 ps
# or 1%, whichever is larger. A looser model hides misses at the top.
set tighter_tolerance {5.0 0.025}
set looser_tolerance {2.0 0.01}

proc stop {text} {
    puts "model_check: $text"
    puts "model_check: FAIL"
    exit 1
}

# checked ports and their clocks
set inputs {
    header_valid clk  header_last clk  {header_data[0]} clk  {header_data[511]} clk
    {header_sideband[0]} clk  {header_sideband[159]} clk
    verdict_ready clk
    {meter_in[0]} clk  {meter_in[300]} clk  {meter_in[575]} clk
    reg_req reg_clk  reg_write reg_clk  {reg_addr[0]} reg_clk  {reg_write_data[31]} reg_clk
    {scan_in[0]} clk  {scan_in[14]} clk  {scan_in[15]} reg_clk
}
set outputs {
    header_ready clk  verdict_valid clk  {verdict_data[0]} clk  {verdict_data[63]} clk
    {meter_out[0]} clk  {meter_out[575]} clk
    reg_ack reg_clk  {reg_read_data[0]} reg_clk  {reg_read_data[31]} reg_clk
    {scan_out[0]} clk  {scan_out[15]} reg_clk
}

# Slack of the worst path, or a stop where there is none.
proc worst_slack_of {side args} {
    set path [lindex [find_timing_paths -path_delay $side {*}$args] 0]
    if {$path eq ""} {
        stop "no $side path [join $args]"
    }
    get_property $path slack
}

# Every port is timed against its clock's ideal edge at the clock port, with
# no uncertainty, as a Liberty arc counts. Setup and hold times come from
# zero input delays, clock-to-output times from zero output delays.
proc measure {} {
    foreach {port clock} $::inputs {
        set_input_delay 0 -clock $clock [get_ports $port]
    }
    foreach {port clock} $::outputs {
        set_output_delay 0 -clock $clock [get_ports $port]
    }
    set figures {}
    foreach {port clock} $::inputs {
        set period [get_property [get_clocks $clock] period]
        foreach edge {rise fall} {
            set setup [worst_slack_of max -${edge}_from [get_ports $port] -to [get_clocks $clock]]
            set hold [worst_slack_of min -${edge}_from [get_ports $port] -to [get_clocks $clock]]
            dict set figures "$port setup_$edge" [expr {$period - $setup}]
            dict set figures "$port hold_$edge" [expr {-$hold}]
        }
    }
    foreach {port clock} $::outputs {
        set period [get_property [get_clocks $clock] period]
        foreach edge {rise fall} {
            set late [worst_slack_of max -from [get_clocks $clock] -${edge}_to [get_ports $port]]
            set early [worst_slack_of min -from [get_clocks $clock] -${edge}_to [get_ports $port]]
            dict set figures "$port late_$edge" [expr {$period - $late}]
            dict set figures "$port early_$edge" $early
        }
    }
    return $figures
}

# block: the routed database at one corner, with the SDC that the model was
# written from, and its figures and port list to a file
if {$step eq "block"} {
    file delete $figures_file
    source [file join [file dirname [info script]] .. .. flow settings.tcl]
    set clk_period $::env(FLOW_PERIOD)
    foreach file [list $build/final/tilcara.def $build/final/tilcara.spef] {
        if {![file readable $file]} {
            stop "$file is missing"
        }
    }

    # LVT and SLVT cells, since B0's swapped cells are SLVT
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $b0_vt_lef [lmap macro $macro_masters {file join $platform lef $macro.lef}]] {
        read_lef $lef
    }
    define_corners $corner
    set tag [dict get $b0_corner_tags $corner]
    foreach library_file [concat [set ${corner}_libraries] \
        [lmap library $b0_vt_libraries {string cat $platform/lib/NLDM/asap7sc7p5t_ [string map [list @ $tag] $library]}]] {
        read_liberty -corner $corner $library_file
    }
    read_def $build/final/tilcara.def
    read_spef $build/final/tilcara.spef
    set clock_tree_built 1

    # no driving cell, as the model was written
    rename set_driving_cell flow_set_driving_cell
    proc set_driving_cell {args} {}
    read_sdc $constraints
    rename set_driving_cell {}
    rename flow_set_driving_cell set_driving_cell
    set_clock_uncertainty -setup 0 [all_clocks]
    set_clock_uncertainty -hold 0 [all_clocks]

    set figures [measure]
    file mkdir $out
    set file [open $figures_file w]
    puts $file "# generated by signoff/scripts/model_check.tcl from $build/final at $corner, $clk_period ps"
    foreach port [get_ports *] {
        set direction [get_property $port direction]
        if {$direction in {input output}} {
            puts $file "port [get_full_name $port] $direction"
        }
    }
    dict for {key value} $figures {
        puts $file [format "figure %s %.3f" $key $value]
    }
    close $file
    puts "model_check: [dict size $figures] figures of the block at $corner written to $figures_file"
    exit 0
}

if {$step ne "model"} {
    stop "MODEL_CHECK_STEP is $step, not block or model"
}

# block figures and ports
if {![file readable $figures_file]} {
    stop "$figures_file is missing: run the block step first"
}
set file [open $figures_file]
set number 0
set ports {}
set block_figures {}
while {[gets $file line] >= 0} {
    incr number
    if {[regexp {^#} $line]} {
        continue
    } elseif {[regexp {^port (\S+) (input|output)$} $line -> port direction]} {
        dict set ports $port $direction
    } elseif {[regexp {^figure (\S+) (\S+) (-?[0-9.]+)$} $line -> port kind value]} {
        dict set block_figures "$port $kind" $value
    } else {
        stop "$figures_file line $number not understood: $line"
    }
}
close $file
set expected [expr {2 * ([llength $inputs] + [llength $outputs])}]
if {![dict size $ports] || [dict size $block_figures] != $expected} {
    stop "$figures_file holds [dict size $ports] ports and [dict size $block_figures] figures, not $expected"
}

# The model is read line by line before the timer gets it: every line must
# be a comment, a group's head or end, an attribute or a table row. Each
# timing group of a pin leaves {related_pin timing_type early}, where early
# marks a group with an sdf_cond, which holds the early times.
if {![file readable $library]} {
    stop "$library is missing"
}
set file [open $library]
set number 0
set groups {}
set pins {}
set arcs {}
set cells 0
while {[gets $file line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [regexp {^/\*.*\*/$} $line]} {
        continue
    } elseif {[regexp {^(\w+) *\(\"?([^\")]*)\"?\) *\{$} $line -> group name]} {
        lappend groups [list $group $name]
        switch $group {
            cell {
                incr cells
                if {$name ne "tilcara"} {
                    stop "$library line $number: cell $name, not tilcara"
                }
            }
            pin {
                dict set pins $name 1
            }
            timing {
                set timing [dict create related_pin "" timing_type "" early 0]
            }
        }
    } elseif {$line eq "\}"} {
        if {![llength $groups]} {
            stop "$library line $number: a brace closes no group"
        }
        lassign [lindex $groups end] group
        set groups [lrange $groups 0 end-1]
        if {$group eq "timing"} {
            set pin [lindex $groups end 1]
            dict lappend arcs $pin [list [dict get $timing related_pin] [dict get $timing timing_type] [dict get $timing early]]
        }
    } elseif {[regexp {^(\w+) *: *\"?([^\";]*)\"? *;$} $line -> attribute value]} {
        if {[lindex $groups end 0] eq "timing" && $attribute in {related_pin timing_type}} {
            dict set timing $attribute $value
        } elseif {[lindex $groups end 0] eq "timing" && $attribute eq "sdf_cond"} {
            dict set timing early 1
        }
    } elseif {[regexp {^\w+ *\(.*\) *;$} $line]} {
        continue
    } elseif {[regexp {^(values *\()?\"[-0-9.e, ]*\"(,\\|\);)$} $line]} {
        continue
    } else {
        stop "$library line $number not understood: $line"
    }
}
close $file
if {[llength $groups]} {
    stop "$library ends inside [lindex $groups end 0]"
}
if {$cells != 1} {
    stop "$library holds $cells cells"
}

# every port a pin, and every checked port its arcs
set missing {}
dict for {port direction} $ports {
    if {![dict exists $pins $port]} {
        lappend missing $port
    }
}
if {[llength $missing]} {
    stop "ports without a pin in the model: [llength $missing], such as [lindex $missing 0]"
}
set wanted {}
foreach {port clock} $inputs {
    lappend wanted $port [list $clock setup_rising 0] $port [list $clock hold_rising 0]
}
foreach {port clock} $outputs {
    lappend wanted $port [list $clock rising_edge 0] $port [list $clock rising_edge 1]
}
foreach {port arc} $wanted {
    if {![dict exists $arcs $port] || $arc ni [dict get $arcs $port]} {
        stop "$port has no arc $arc in the model"
    }
}

# The wrapper carries every port to the model cell.
set buses {}
dict for {port direction} $ports {
    if {[regexp {^(\w+)\[([0-9]+)\]$} $port -> name bit]} {
        if {![dict exists $buses $name] || $bit > [lindex [dict get $buses $name] 1]} {
            dict set buses $name [list $direction $bit]
        }
    } else {
        dict set buses $port [list $direction ""]
    }
}
file mkdir $out
set wrapper $out/wrapper.v
set file [open $wrapper w]
puts $file "// generated by signoff/scripts/model_check.tcl"
puts $file "module model_check_top ([join [dict keys $buses] {, }]);"
dict for {name bus} $buses {
    lassign $bus direction bit
    puts $file "  $direction [expr {$bit eq {} ? {} : "\[$bit:0\] "}]$name;"
}
puts $file "  tilcara block ([join [lmap name [dict keys $buses] {string cat ".$name" "($name)"}] {, }]);"
puts $file "endmodule"
close $file

read_liberty $library
read_verilog $wrapper
link_design model_check_top
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_load 5 [all_outputs]

# The model's checks carry the block's 5% derate, its delays none: the top
# derates them as it does its own cells. With ideal clocks the timer moves
# the checks by the model's clock tree path, so the clocks are propagated.
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set model_figures [measure]

# comparison: a larger setup, hold or late time, or a smaller early time,
# is tighter
set failed 0
puts [format "%-22s %-11s %9s %9s %8s" port figure block model tighter]
dict for {key block} $block_figures {
    lassign $key port kind
    if {![dict exists $model_figures $key]} {
        stop "the model gives no $kind at $port"
    }
    set model [dict get $model_figures $key]
    set tighter [expr {[string match early_* $kind] ? $block - $model : $model - $block}]
    lassign [expr {$tighter >= 0 ? $tighter_tolerance : $looser_tolerance}] tolerance_ps tolerance_share
    set tolerance [expr {max($tolerance_ps, $tolerance_share * abs($block))}]
    set mark ""
    if {abs($tighter) > $tolerance} {
        set mark "  over [format %.1f $tolerance]"
        incr failed
    }
    puts [format "%-22s %-11s %9.2f %9.2f %+8.2f%s" $port $kind $block $model $tighter $mark]
}
puts "model_check: [dict size $block_figures] figures of [file tail $library] against the block at $corner, $failed over the tolerance"
if {$failed} {
    puts "model_check: FAIL"
    exit 1
}
puts "model_check: PASS"
