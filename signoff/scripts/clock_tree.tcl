# usage: [FLOW_BUILD=build/flow] openroad -no_splash -exit signoff/scripts/clock_tree.tcl
source [file join [file dirname [info script]] .. .. flow settings.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]

# The SDC takes its own A0 period, not the flow's B0 one.
unset clk_period

# libraries at SS and FF
read_lef $tech_lef
foreach lef [concat $cell_lefs $b0_vt_lef [lmap macro $macro_masters {file join $platform lef $macro.lef}]] {
    read_lef $lef
}

# The SLVT cells of the ECO revisions are read too.
define_corners slow fast
set corner_names {slow SS fast FF}
foreach corner {slow fast} {
    foreach library [set ${corner}_libraries] {
        read_liberty -corner $corner $library
    }
    foreach library $b0_vt_libraries {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[string map [list @ [dict get $corner_names $corner]] $library]
    }
}

set failed {}
proc miss {text} {
    lappend ::failed $text
    puts "miss       $text"
}
proc stop {text} {
    puts "clock_tree: $text"
    puts "clock_tree: FAIL"
    exit 1
}

# final layout, parasitics before the SDC so that its budgets count from
# the routed tree
foreach file [list $build/final/tilcara.def $build/final/tilcara.spef] {
    if {![file readable $file]} {
        stop "$file is missing"
    }
}
read_def $build/final/tilcara.def
read_spef $build/final/tilcara.spef
set clock_tree_built 1
read_sdc constraints/tilcara_func.sdc

# Every clock pin of a flop or clock gate must be a sink of clk or reg_clk,
# unless its cell is an unused spare with its clock tied off.
set spares [unused_spares]
puts "spares     unused spares left out: [spare_summary $spares]"
lassign [register_clock_pins $spares] flop_pins gate_pins
set sinks {flops,clk 0 flops,reg_clk 0 gates,clk 0 gates,reg_clk 0}
set unclocked {}
foreach {kind pins} [list flops $flop_pins gates $gate_pins] {
    foreach pin $pins {
        set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
        if {"clk" in $clocks} {
            dict incr sinks $kind,clk
        } elseif {"reg_clk" in $clocks} {
            dict incr sinks $kind,reg_clk
        } else {
            lappend unclocked [get_full_name $pin]
        }
    }
}
puts [format "sinks      %d flops on clk and %d on reg_clk, %d clock gates on clk and %d on reg_clk, %d clock pins on neither" \
    [dict get $sinks flops,clk] [dict get $sinks flops,reg_clk] [dict get $sinks gates,clk] [dict get $sinks gates,reg_clk] \
    [llength $unclocked]]
if {[llength $unclocked]} {
    miss "[llength $unclocked] clock pins are on neither clk nor reg_clk: [join [lrange $unclocked 0 4] {, }]"
}

# Rising clock arrival at a pin, midway between early and late as the SDC's
# helper takes it. The command goes in as a list, because a braced script
# would not see this procedure's variables.
proc rising_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        stop "no rising clock arrival at [get_full_name $pin] ($corner)"
    }
    expr {($early + $late) / 2.0}
}

# register clock pins of a clock and their arrivals, macros left out
proc leaf_arrivals {clock} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] ref_name] in $::macro_masters} {
            continue
        }
        foreach corner {slow fast} {
            dict set arrivals [get_full_name $pin] $corner [rising_arrival $pin $corner]
        }
    }
    if {![dict size $arrivals]} {
        stop "$clock reaches no register"
    }
    return $arrivals
}

# earliest, latest and mean of some pins' arrivals at a corner
proc spread {arrivals pins corner} {
    set values [lmap pin $pins {dict get $arrivals $pin $corner}]
    list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# insertion delay, and the arrival that the SDC's port budgets count from
set reference_variables {clk core_outside reg_clk reg_outside}
foreach clock {clk reg_clk} {
    set arrivals($clock) [leaf_arrivals $clock]
    set variable [dict get $reference_variables $clock]
    if {![info exists $variable] || ![dict exists [set $variable] -reference_pin]} {
        stop "the SDC gives $clock's port budgets no reference register"
    }
    set reference_pin [dict get [set $variable] -reference_pin]
    foreach corner {slow fast} {
        lassign [spread $arrivals($clock) [dict keys $arrivals($clock)] $corner] earliest latest mean
        set reference($clock,$corner) [rising_arrival $reference_pin $corner]
        puts [format "%-10s %s %5d registers, insertion %.1f to %.1f ps, mean %.1f, SDC reference %.1f (%s)" \
            $clock [dict get $corner_names $corner] [dict size $arrivals($clock)] $earliest $latest $mean $reference($clock,$corner) \
            [get_full_name $reference_pin]]
        set leaf_mean($clock,$corner) $mean
    }
}

# The macros' clock pins are tapped early so that the tree meets most of
# their 50 ps input hold, which binds at FF. The bar is held there. At SS
# the same branches put them about twice as far ahead, and setup slack
# judges that.
set macro_corner fast
set macro_ahead {20 60}
foreach corner {slow fast} {
    set ahead {}
    foreach master $macro_masters {
        foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
            foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
                lappend ahead [expr {$leaf_mean(clk,$corner) - [rising_arrival $pin $corner]}]
            }
        }
    }
    if {[llength $ahead] != 21} {
        miss "[llength $ahead] macro clock pins found, the floorplan has 21"
        continue
    }
    set early [tcl::mathfunc::min {*}$ahead]
    set late [tcl::mathfunc::max {*}$ahead]
    puts [format "macros     %s %d clock pins, %.1f to %.1f ps ahead of the mean leaf" \
        [dict get $corner_names $corner] [llength $ahead] $early $late]
    if {$corner eq $macro_corner && ($early < [lindex $macro_ahead 0] || $late > [lindex $macro_ahead 1])} {
        miss [format "macros are %.1f to %.1f ps ahead at %s, outside %s ps" \
            $early $late [dict get $corner_names $corner] [join $macro_ahead " to "]]
    }
}

# Port budgets are shares of the period counted from the SDC's reference
# register, which sits at the clock's mean arrival. A port register clocked
# off that reference gains or loses the difference from its budget, and
# only the 30 ps setup uncertainty is left to cover it. So the registers of
# a port group must lie within 30 ps of one another, and their mean within
# 30 ps of the reference.
set port_bar 30.0
set port_groups {
    header    clk     {header_*}
    verdict   clk     {verdict_*}
    meter_in  clk     {meter_in*}
    meter_out clk     {meter_out*}
    register  reg_clk {reg_req reg_ack reg_write* reg_addr* reg_read*}
}
foreach {group clock patterns} $port_groups {
    set inputs [get_ports -quiet -filter "direction == input" $patterns]
    set outputs [get_ports -quiet -filter "direction == output" $patterns]
    if {![llength $inputs] && ![llength $outputs]} {
        stop "no port matches $patterns"
    }

    # The fanout's endpoints are data pins, so their cells' clock pins are
    # taken. The fanin's startpoints are clock pins already. Clock gates,
    # macros and the other clock's registers are left out. An empty port
    # list is kept away from both, because the timer crashes on it.
    set met {}
    if {[llength $inputs]} {
        foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
            if {![$pin is_top_level_port]} {
                foreach clock_pin [get_pins -of_objects [$pin instance] -filter "is_clock == 1"] {
                    lappend met [get_full_name $clock_pin]
                }
            }
        }
    }
    if {[llength $outputs]} {
        foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
            lappend met [get_full_name $pin]
        }
    }
    set met [lsort -unique $met]
    set registers {}
    foreach pin $met {
        if {[dict exists $arrivals($clock) $pin]} {
            lappend registers $pin
        }
    }
    puts [format "%-10s %5d registers on %s met, %d other clock pins left out" \
        $group [llength $registers] $clock [expr {[llength $met] - [llength $registers]}]]
    if {![llength $registers]} {
        miss "$group ports meet no register of $clock"
        continue
    }
    foreach corner {slow fast} {
        lassign [spread $arrivals($clock) $registers $corner] earliest latest mean
        set skew [expr {$latest - $earliest}]
        set offset [expr {$mean - $reference($clock,$corner)}]
        puts [format "%-10s %s %.1f to %.1f ps, skew %.1f, mean %.1f, %+.1f from the reference" \
            $group [dict get $corner_names $corner] $earliest $latest $skew $mean $offset]
        if {$skew > $port_bar || abs($offset) > $port_bar} {
            miss [format "%s registers at %s: skew %.1f ps and mean %+.1f ps, bar %.0f ps" \
                $group [dict get $corner_names $corner] $skew $offset $port_bar]
        }
    }
}

if {[llength $failed]} {
    puts "clock_tree: FAIL"
    exit 1
}
puts "clock_tree: PASS"
