#!/usr/bin/env tclsh
# Chain lengths of the stitch, as plusargs of the scan shift testbench

set chains 16

if {[llength $argv] != 3} {
    puts stderr "usage: scan_chains.tcl STITCH_LOG NETLIST PLUSARG_FILE"
    exit 1
}
lassign $argv stitch_log netlist plusarg_file

# chain lengths
set lengths [dict create]
set file [open $stitch_log]
foreach line [split [read $file] \n] {
    if {![regexp {^scan_stitch: chain ([0-9]+) has ([0-9]+) flops$} $line -> chain length]} {
        continue
    }
    if {[dict exists $lengths $chain]} {
        puts stderr "scan_chains: chain $chain is reported twice in $stitch_log"
        exit 1
    }
    dict set lengths $chain $length
}
close $file

set total 0
for {set chain 0} {$chain < $chains} {incr chain} {
    if {![dict exists $lengths $chain]} {
        puts stderr "scan_chains: $stitch_log gives no length for chain $chain"
        exit 1
    }
    incr total [dict get $lengths $chain]
}
if {[dict size $lengths] != $chains} {
    puts stderr "scan_chains: $stitch_log reports [dict size $lengths] chains, not $chains"
    exit 1
}

# Every register of the netlist must be a scan flop, and the chains must
# hold all of them but the unused spares. A spare is told by its
# connections: every input on a tie cell's net and QN driving nothing.
set scan_flops 0
set other_registers [dict create]
set flops {}
set tie_nets [dict create]
set uses [dict create]
set file [open $netlist]
set statement ""
while {[gets $file line] >= 0} {
    append statement " " $line
    if {![string match "*;" [string trimright $line]]} {
        continue
    }
    set text $statement
    set statement ""
    if {![regexp {^\s*(\S+_ASAP7_75t_\S+)\s+(\S+)\s*\((.*)\)\s*;\s*$} $text -> cell name body]} {
        continue
    }
    set pins [dict create]
    foreach {match pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $body] {
        dict set pins $pin $net
        if {$net ne ""} {
            dict incr uses $net
        }
    }
    if {[regexp {^TIE(LO|HI)} $cell]} {
        foreach net [dict values $pins] {
            dict set tie_nets $net 1
        }
    }
    if {[regexp {^(DFF|SDF|DHL|DLL)} $cell]} {
        if {[string match SDFH* $cell]} {
            incr scan_flops
            lappend flops [list $name $pins]
        } else {
            dict incr other_registers $cell
        }
    }
}
close $file

set unused_spares 0
foreach flop $flops {
    lassign $flop name pins
    set spare 1
    foreach pin {CLK D SE SI} {
        if {![dict exists $pins $pin] || ![dict exists $tie_nets [dict get $pins $pin]]} {
            set spare 0
        }
    }
    if {[dict exists $pins QN] && [dict get $pins QN] ne "" && [dict get $uses [dict get $pins QN]] > 1} {
        set spare 0
    }
    incr unused_spares $spare
}
puts "scan_chains: unused spares left out: $unused_spares scan flops"
set scan_flops [expr {$scan_flops - $unused_spares}]

if {[dict size $other_registers] > 0} {
    puts stderr "scan_chains: registers outside the chains in $netlist: $other_registers"
    exit 1
}
if {$scan_flops != $total} {
    puts stderr "scan_chains: $netlist has $scan_flops scan flops, and the chains hold $total"
    exit 1
}

set file [open $plusarg_file w]
dict for {chain length} $lengths {
    puts $file "+chain_length_$chain=$length"
}
close $file
puts "scan_chains: $chains chains, $total scan flops"
