# ============================================================================
# setup.tcl    Layout settings shared by the engineering changes
# ============================================================================

source [file join [file dirname [info script]] .. flow setup.tcl]

# A routed database given by its path, such as the start of a change, with
# the propagated clocks of the routed tree
proc open_clocked_database {path} {
    read_corner_libraries
    read_db $path
    set ::clock_tree_built 1
    read_sdc $::sdc_file
    set_propagated_clock [all_clocks]
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    set_repair_cells
}
