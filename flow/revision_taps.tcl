set_thread_count $::env(PNR_THREADS)
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_def $::env(REVISION_START_DEF)

# the released wires at the slow corner
set ::clock_tree_built 1
read_sdc $::env(REVISION_SDC)
set_propagated_clock [all_clocks]
source $::env(RC_TCL)

# the cuts' resistance of the platform's wire model, which the extraction takes from the technology
set rc [open $::env(RC_TCL)]
foreach {line layer kohm} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $rc]] {
  [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohm * 1000}]
}
close $rc
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(REVISION_TAP_SLACK).spef
read_spef $::env(REVISION_TAP_SLACK).spef

# setup slack of every path from each register that the revision may tap
set out [open $::env(REVISION_TAP_SLACK) w]
puts $out "register\tslack_ps"
set count 0
foreach pattern $::env(REVISION_TAP_REGISTERS) {
  foreach cell [get_cells $pattern] {
    set path [lindex [find_timing_paths -path_delay max -from [get_pins -of_objects $cell -filter "direction == output"]] 0]
    if {$path eq ""} {
      error "no timed path from [get_full_name $cell]"
    }
    puts $out [format "%s\t%.1f" [get_full_name $cell] [get_property $path slack]]
    incr count
  }
}

# and of every path into each register whose data the revision joins
foreach pattern $::env(REVISION_READ_REGISTERS) {
  foreach cell [get_cells $pattern] {
    set data [lsearch -all -inline -exact [lmap pin [get_pins -of_objects $cell] { get_property $pin lib_pin_name }] D]
    if {[llength $data] != 1} {
      error "[get_full_name $cell] has no data pin D"
    }
    set path [lindex [find_timing_paths -path_delay max -to [get_pins -of_objects $cell -filter "lib_pin_name == D"]] 0]
    if {$path eq ""} {
      error "no timed path to [get_full_name $cell]"
    }
    puts $out [format "%s\t%.1f" [get_full_name $cell] [get_property $path slack]]
    incr count
  }
}
close $out
if {!$count} {
  error "no register matches $::env(REVISION_TAP_REGISTERS) $::env(REVISION_READ_REGISTERS)"
}
puts "tap slack: $count registers"
