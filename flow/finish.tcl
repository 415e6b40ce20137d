# Fill, final checks, and the final DEF, netlist and parasitics
source [file join [file dirname [info script]] settings.tcl]

read_db $build/route_hold.odb
set clock_tree_built 1
flow_corners

set reports $build/reports
set final $build/final
file mkdir $reports $final

# Every row is filled, as the kit's layout check wants, with filler cells
# alone: decap cells added after routing can break spacing to the wires.
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

# the router's check on the filled design, and antennas
drt::check_drc -output_file $reports/final_drc.rpt
set markers [count_violations $reports/final_drc.rpt]
set antennas [check_antennas -report_file $reports/final_antennas.rpt]
puts "finish: $markers router markers, $antennas antenna violations"
if {$markers > 0 || $antennas > 0} {
    error "finish: the routed design is not clean"
}

# The DEF for sign-off is written before extraction, which drops the
# router's patches from the database.
write_db $build/final.odb
write_def $final/tilcara.def
write_verilog -remove_cells [concat $filler_cells TAPCELL_ASAP7_75t_L] $final/tilcara.v

extract_parasitics -for_timing -ext_model_file $rc_rules
write_spef $final/tilcara.spef
