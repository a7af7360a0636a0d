# ============================================================================
# report_libraries.tcl    RVT cells for timing reports and views
# ============================================================================

# Release 1.3 moves cells to RVT, so reports and views read the RVT cells
# beside the two flavors that the layout stages use. Sourced after
# setup.tcl; the layout stages themselves keep to LVT and SLVT.
foreach file [lsearch -all -inline $liberty_files *_LVT_*] {
    lappend liberty_files [string map {_LVT_ _RVT_} $file]
}
set fast_liberty_files [lmap file $liberty_files {string map {_SS_ _FF_} $file}]
