# C0 timing ECO, round 1, on A0's final database: path-based swaps of LVT
# stages to SLVT on every path that misses setup at SS, then hold repair at
# SS, TT and FF in both modes. A swap keeps the cell's footprint and pin
# shapes, so only cells that hold repair adds or moves are routed again.
source [file join [file dirname [info script]] .. .. flow settings.tcl]
source [file join [file dirname [info script]] .. eco.tcl]
source [file join [file dirname [info script]] c0.tcl]

set round round1
set out $c0_build/$round
file mkdir $out

read_db $build/final.odb
eco_read_vt_lef
c0_timing $build/final/tilcara.spef

set summary [open $out/summary.txt w]
puts $summary "round $round"
puts $summary "from $build/final.odb"
puts $summary "period_ps $clk_period"
lassign [b0_figures $summary before] setup_failing hold_failing
set a0 [b0_cells]
puts $summary "placed_cells [dict size $a0]"

# setup: SLVT on the failing paths' largest LVT stages
set swapped [c0_swap_failing_paths slow $c0_setup_margin $c0_swap_passes $summary]
set file [open $out/swaps.txt w]
puts $file "# cells swapped to SLVT: instance pass unit"
dict for {instance entry} $swapped {
    puts $file "$instance $entry"
}
close $file

# hold, after setup, at the flow's margin
c0_hold_and_route $round $out $summary $a0 $a0
close $summary
