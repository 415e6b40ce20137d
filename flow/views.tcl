# Hand-off views of one revision's routed block (FLOW_BUILD, with its
# functional period FLOW_PERIOD in ps). FLOW_VIEW names a corner (slow,
# typical or fast), whose Liberty model is written, with the abstract LEF at
# the slow corner, or a mode (func or shift), whose SDC is written.
# FLOW_SDC_FUNC and FLOW_SDC_SHIFT name the constraints of the revision's
# sign-off, A0's by default.
source [file join [file dirname [info script]] settings.tcl]

set view $::env(FLOW_VIEW)
set clk_period $::env(FLOW_PERIOD)
set views $build/views
file mkdir $views
set constraints [dict create func constraints/tilcara_func.sdc shift constraints/tilcara_shift.sdc]
foreach mode {func shift} {
    if {[info exists ::env(FLOW_SDC_[string toupper $mode])]} {
        dict set constraints $mode $::env(FLOW_SDC_[string toupper $mode])
    }
}

read_db $build/final.odb
set clock_tree_built 1

# LVT and SLVT at a corner, since B0's swapped cells are SLVT
proc view_libraries {corner} {
    set files [set ::${corner}_libraries]
    set tag [dict get $::b0_corner_tags $corner]
    foreach library $::b0_vt_libraries {
        lappend files $::platform/lib/NLDM/asap7sc7p5t_[string map [list @ $tag] $library]
    }
    return $files
}

# SDC of a mode, as the block was signed off, at the slow corner
if {$view in {func shift}} {
    define_corners slow
    foreach library [view_libraries slow] {
        read_liberty -corner slow $library
    }
    read_spef $build/final/tilcara.spef
    read_sdc [dict get $constraints $view]
    write_sdc $views/tilcara_$view.sdc

    # The handed-off SDC must stand alone, with no file of ours or of the
    # machine's behind it.
    set file [open $views/tilcara_$view.sdc]
    set text [read $file]
    close $file
    if {[regexp -line {^\s*source\s.*|.*(/opt/|constraints/).*} $text line]} {
        error "tilcara_$view.sdc reaches outside the hand-off: $line"
    }
    return
}

# One corner a session: with several loaded, a fast model took the slow
# corner's clock-to-output.
set corner $view
define_corners $corner
foreach library [view_libraries $corner] {
    read_liberty -corner $corner $library
}

read_spef $build/final/tilcara.spef

if {$corner eq "slow"} {
    write_abstract_lef $views/tilcara.lef
}

# A driving cell on the clock port would be counted into every arc of the
# model, and the top times its own drivers, so the model is written without
# the SDC's set_driving_cell.
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {}
read_sdc [dict get $constraints func]
rename set_driving_cell {}
rename flow_set_driving_cell set_driving_cell

write_timing_model -corner $corner -library_name tilcara_$corner -cell_name tilcara $views/tilcara_$corner.lib
