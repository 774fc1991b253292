# Run a layout script of release 1.1 on a release 1.2 layout

# Read the RVT views just ahead of the layout, and use the shift-mode constraints of release 1.2. The release's
# scripts read their kit and constraints from the settings, which stay those of releases 1.0 and 1.1.
set recovery_dir [file dirname [file normalize [info script]]]
set release_script [file normalize $::env(RELEASE_SCRIPT)]
source [file join $recovery_dir ../flow/settings.tcl]
source [file join $recovery_dir kit.tcl]

proc before_layout {args} {
    global recovery_dir
    if {[info exists ::rvt_views_read]} return
    set ::rvt_views_read 1
    set ::shift_sdc [file normalize [file join $recovery_dir ../constraints/gannet_cfr_shift_1_2.sdc]]
    read_rvt_views
}
trace add execution read_db leave before_layout
trace add execution read_def enter before_layout

source $release_script
