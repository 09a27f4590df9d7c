set_thread_count $::env(PNR_THREADS)
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(REVISION_CHECK_DEF)

# the router's own rule check over the area that the revision touches, from the plan's box in microns
set box {}
set plan [open $::env(REVISION_PLAN)]
while {[gets $plan line] >= 0} {
  if {[lindex $line 0] eq "check_box"} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [lmap value [lrange $line 1 4] {expr {round($value * $dbu)}}]
  }
}
close $plan
if {[llength $box] != 4} {
  error "no check_box line in $::env(REVISION_PLAN)"
}
drt::check_drc -output_file $::env(REVISION_CHECK_REPORT) -box $box
