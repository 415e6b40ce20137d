# G0's layout settings, over those of flow/settings.tcl

# G0's global routes end 712 gcell edges over the derated capacity,
# within the 330 to 1,400 that A0's trials of the context row's place gave,
# and the detailed router routes them clean.
set route_overflow_limit 800
