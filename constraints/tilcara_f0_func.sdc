# Tilcara-QIV F0 and G0, functional mode (ps, fF)

# F0 and G0 run at 1 GHz. A layout step may set clk_period first.
if {![info exists clk_period]} {
    set clk_period 1000
}
set reg_clk_period 10000

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]

# F0 bounds the clock edge on every tree pin at every corner. The tree was
# built to 60 ps, the same bar that sign-off sets on register clock pins.
set_max_transition -clock_path 60 [all_clocks]

# functional operation holds both scan controls low
set_case_analysis 0 [get_ports {scan_en test_mode}]

# A crossing or an asynchronous input gets one core period, which is shorter
# than the two synchronizer stages that qualify every held word.
set crossing_bound $clk_period

source [file join [file dirname [info script]] tilcara_common.sdc]
source [file join [file dirname [info script]] tilcara_ports.sdc]
