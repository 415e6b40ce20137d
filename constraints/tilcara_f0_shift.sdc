# Tilcara-QIV F0 and G0, scan shift mode (ps, fF)

set clk_period 10000
set reg_clk_period 10000

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]

# F0 bounds the clock edge on every tree pin at every corner. The tree was
# built to 60 ps, the same bar that sign-off sets on register clock pins.
set_max_transition -clock_path 60 [all_clocks]

# scan shift holds both scan controls high
set_case_analysis 1 [get_ports {scan_en test_mode}]

# In shift the synchronizers are bypassed, so a crossing is a plain path that
# must settle within the shift period.
set crossing_bound $clk_period

source [file join [file dirname [info script]] tilcara_common.sdc]
source [file join [file dirname [info script]] tilcara_ports.sdc]
