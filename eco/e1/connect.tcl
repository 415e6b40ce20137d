# E1, first step on E0's final database: spare cells taken into use for
# STATUS bit 6, the bit's flop put on a clk leaf and into a chain, and bit 8
# of the revision field moved to its TIEHI, all by connections alone. The
# changed nets lose their wires, and the next step routes them with every
# other net held.
source [file join [file dirname [info script]] .. .. flow settings.tcl]
source [file join [file dirname [info script]] .. eco.tcl]
source [file join [file dirname [info script]] .. c0 c0.tcl]
source [file join [file dirname [info script]] .. d0 d0.tcl]
source [file join [file dirname [info script]] .. e0 e0.tcl]
source [file join [file dirname [info script]] e1.tcl]

set out $e1_build/connect
file mkdir $out

read_db $e0_build/final.odb
eco_read_vt_lef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::e0_dbu $dbu

set summary [open $out/summary.txt w]
puts $summary "from $e0_build/final.odb"
set connections_before [e1_connections]
set instances_before [e1_instances]

# cut points
set cut [dict create]
set valid_buffer [e1_port_buffer verdict_valid output]
set ready_buffer [e1_port_buffer verdict_ready input]
dict set cut verdict_valid [[$valid_buffer findITerm A] getNet]
dict set cut verdict_ready [[$ready_buffer findITerm Y] getNet]
set registers [dict create]
dict for {role name} $e1_registers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "e1: E0 has no cell $name"
    }
    dict set registers $role $inst
}
dict set cut status_write_n [[[dict get $registers write_term] findITerm Y] getNet]
dict set cut status_read_n [[[dict get $registers read_term] findITerm Y] getNet]
dict set cut data_6_n [[[dict get $registers data] findITerm QN] getNet]
dict set cut no_core_reset [[[dict get $registers bit_4_next] findITerm B] getNet]
dict set cut read_6 [[[dict get $registers read] findITerm D] getNet]
dict for {signal net} $cut {
    if {$net eq "NULL"} {
        error "e1: cut point $signal has no net"
    }
    puts $summary "cut $signal [$net getName]"
}

# Unused spares by cluster, found by connections. A cluster's place is its
# tie cell's.
set clusters [dict create]
foreach inst [$block getInsts] {
    if {![e0_unused_spare $inst]} {
        continue
    }
    set tie [[d0_driver [[lindex [lsearch -all -inline -not [lmap iterm [$inst getITerms] \
        {expr {[$iterm isInputSignal] ? $iterm : ""}}] {}] 0] getNet]] getInst]
    dict lappend clusters [$tie getName] $inst
}
puts $summary "unused_spares_before [tcl::mathop::+ {*}[lmap {tie cells} $clusters {llength $cells}]]"

# A cluster's unused cells of a master, in name order
proc e1_free {clusters tie master} {
    set found {}
    foreach inst [dict get $clusters $tie] {
        if {[[$inst getMaster] getName] eq "${master}_ASAP7_75t_L"} {
            lappend found $inst
        }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# the masters that each side needs
set needs {port {} registers {}}
foreach {name side master pins} $e1_gates {
    dict lappend needs $side $master
}
proc e1_has {clusters tie masters} {
    foreach master [lsort -unique $masters] {
        set count [llength [lsearch -all $masters $master]]
        if {[llength [e1_free $clusters $tie $master]] < $count} {
            return 0
        }
    }
    return 1
}

# The register side's cluster is the one nearest the centre of the
# register-side cut cells, among those that have its gates.
set points {}
foreach role {data read write_term read_term} {
    lappend points [d0_centre [dict get $registers $role]]
}
lappend points [d0_centre [[d0_driver [dict get $cut read_6]] getInst]]
set centre [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
set best ""
dict for {tie cells} $clusters {
    if {![e1_has $clusters $tie [dict get $needs registers]]} {
        continue
    }
    set distance [e1_distance [d0_centre [$block findInst $tie]] $centre]
    if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $tie]
    }
}
set register_cluster [lindex $best 1]
puts $summary [format "cluster_registers %s distance_um %.1f" $register_cluster [lindex $best 0]]

# The port side's cluster lies on the way from the verdict port's buffers
# to the register side's cluster.
set port_point [d0_centre $ready_buffer]
set register_point [d0_centre [$block findInst $register_cluster]]
set best ""
dict for {tie cells} $clusters {
    if {$tie eq $register_cluster || ![e1_has $clusters $tie [dict get $needs port]]} {
        continue
    }
    set place [d0_centre [$block findInst $tie]]
    set distance [expr {[e1_distance $port_point $place] + [e1_distance $place $register_point]}]
    if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $tie]
    }
}
set port_cluster [lindex $best 1]
puts $summary [format "cluster_port %s path_um %.1f" $port_cluster [lindex $best 0]]

# the bit's flop: the unused spare flop nearest the register side's centre
set best ""
dict for {tie cells} $clusters {
    foreach inst [e1_free $clusters $tie SDFHx1] {
        set distance [e1_distance [d0_centre $inst] $centre]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $inst]
        }
    }
}
set flop [lindex $best 1]
puts $summary [format "flop %s distance_um %.1f" [$flop getName] [lindex $best 0]]

# The chain place: two neighbours of a clk chain on an ungated clk leaf,
# the pair nearest the flop. The flop takes the first one's clock and scan
# enable.
set chains [d0_chains]
set flop_point [d0_centre $flop]
set best ""
set index 0
foreach members $chains {
    for {set position 0} {$position < [llength $members] - 1} {incr position} {
        set before [lindex $members $position]
        set after [lindex $members [expr {$position + 1}]]
        set distance [expr {[e1_distance [d0_centre $before] $flop_point] + [e1_distance $flop_point [d0_centre $after]]}]
        if {$best ne "" && $distance >= [lindex $best 0]} {
            continue
        }
        if {![e1_ungated_clk [[$before findITerm CLK] getNet]]} {
            continue
        }
        set best [list $distance $index $before $after]
    }
    incr index
}
lassign $best distance chain before after
set clock_net [[$before findITerm CLK] getNet]
set enable_net [[$before findITerm SE] getNet]
set lengths [lmap members $chains {llength $members}]
puts $summary [format "chain %d length_before %d after %s before %s distance_um %.1f" $chain \
    [lindex $lengths $chain] [$before getName] [$after getName] $distance]
puts $summary "chain_lengths_before $lengths"
puts $summary "clock_leaf [$clock_net getName] sinks_before [llength [$clock_net getITerms]]"
puts $summary "scan_enable [$enable_net getName]"

# the spares, gate by gate
set used [dict create]
set functions [dict create]
foreach {name side master pins} $e1_gates {
    set tie [expr {$side eq "port" ? $port_cluster : $register_cluster}]
    set inst [lindex [e1_free $clusters $tie $master] 0]
    dict set clusters $tie [lsearch -all -inline -not -exact [dict get $clusters $tie] $inst]
    dict set used $name $inst
    dict set functions [$inst getName] $name
}
dict set functions [$flop getName] verdict_held

# Finding E0-3: a spare leaves dont_touch and its tie net before any of its
# pins is connected again.
foreach inst [concat [dict values $used] [list $flop]] {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
    }
}

# new nets, one for each gate's output and the flop's QN
set nets $cut
foreach {name side master pins} $e1_gates {
    set net [odb::dbNet_create $block ${e1_net_prefix}$name]
    dict set nets $name $net
    [[dict get $used $name] findITerm Y] connect $net
}
dict set nets held_n [odb::dbNet_create $block ${e1_net_prefix}held_n]
[$flop findITerm QN] connect [dict get $nets held_n]

# read_hold[6] takes the new read term in place of E0's D net
[[dict get $registers read] findITerm D] disconnect
[[dict get $registers read] findITerm D] connect [dict get $nets read_6_new]

foreach {name side master pins} $e1_gates {
    set inst [dict get $used $name]
    foreach {pin signal} $pins {
        if {![dict exists $nets $signal]} {
            error "e1: gate $name names an unknown signal $signal"
        }
        [$inst findITerm $pin] connect [dict get $nets $signal]
    }
}

# the flop: D from next, clock and scan enable of its chain neighbour, and
# into the chain between the two neighbours
[$flop findITerm D] connect [dict get $nets next]
[$flop findITerm CLK] connect $clock_net
[$flop findITerm SE] connect $enable_net
set shift_net [[$after findITerm SI] getNet]
[$after findITerm SI] disconnect
[$flop findITerm SI] connect $shift_net
[$after findITerm SI] connect [dict get $nets held_n]

# revision field bit 8: its AO22 input goes from the TIELO to the TIEHI
set low [$block findInst ${e0_revision_prefix}${e1_revision_bit}_low]
set high [$block findInst ${e0_revision_prefix}${e1_revision_bit}_high]
set field_net [$block findNet ${e0_revision_net_prefix}${e1_revision_bit}_tie]
if {$low eq "NULL" || $high eq "NULL" || $field_net eq "NULL" || [[$low findITerm L] getNet] ne $field_net} {
    error "e1: bit $e1_revision_bit of the revision field is not on its TIELO"
}
if {[[$high findITerm H] getNet] ne "NULL"} {
    error "e1: the TIEHI of bit $e1_revision_bit already drives a net"
}
[$low findITerm L] disconnect
[$high findITerm H] connect $field_net

global_connect

# no cell added, removed, moved or resized, fill included
set instances_after [e1_instances]
if {$instances_after ne $instances_before} {
    error "e1: the change added, removed, moved or resized a cell"
}
puts $summary "instances_unchanged [dict size $instances_after]"

# the readable spare table
set table [open $out/spares.txt w]
puts $table "# generated by eco/e1/connect.tcl: each spare taken into use, its master, its function and the nets of its pins"
foreach inst [concat [dict values $used] [list $flop]] {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        lappend pins "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "open" : [$net getName]}]"
    }
    puts $table [format "%-20s %-20s %-12s %s" [$inst getName] [[$inst getMaster] getName] \
        [dict get $functions [$inst getName]] [join $pins " "]]
}
puts $table [format "%-20s %-20s %-12s %s" [$high getName] [[$high getMaster] getName] revision_8 "H=[$field_net getName]"]
puts $table [format "%-20s %-20s %-12s %s" [$low getName] [[$low getMaster] getName] revision_8 "L=open"]
close $table

# changed nets lose their wires
set connections_after [e1_connections]
set changed {}
dict for {name pins} $connections_after {
    if {![dict exists $connections_before $name] || [dict get $connections_before $name] ne $pins} {
        lappend changed $name
    }
}
dict for {name pins} $connections_before {
    if {![dict exists $connections_after $name]} {
        error "e1: net $name was removed"
    }
}
foreach name $changed {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set list [open $out/changed_nets.txt w]
puts $list "# generated by eco/e1/connect.tcl: nets to route, every other net is held"
foreach name [lsort $changed] {
    puts $list $name
}
close $list
puts $summary "nets_to_route [llength $changed]"
puts $summary "spares_used [expr {[dict size $used] + 1}]"
close $summary

write_db $out/tilcara.odb
write_def $out/tilcara.def
