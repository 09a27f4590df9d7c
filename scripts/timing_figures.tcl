foreach name {FIGURES_LIBS FIGURES_ODB FIGURES_SPEF FIGURES_SDC FIGURES_CORNER FIGURES_DECISION FIGURES_TSV} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
foreach file [concat $::env(FIGURES_LIBS) $::env(FIGURES_ODB) $::env(FIGURES_SPEF) $::env(FIGURES_SDC)] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}
set path_count 100
if {[info exists ::env(FIGURES_PATHS)]} {
  set path_count $::env(FIGURES_PATHS)
}
set thread_count 4
if {[info exists ::env(FIGURES_THREADS)]} {
  set thread_count $::env(FIGURES_THREADS)
}

proc worst {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
  if {![llength $ends]} {
    error "no $side path"
  }
  return [lindex $ends 0]
}

proc describe {end} {
  format "%.1f ps from %s to %s" [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

proc report_insertion {kind pins} {
  if {![llength $pins]} {
    error "no $kind clock pins on clk"
  }
  foreach {side property} {early arrival_min_rise late arrival_max_rise} {
    set arrivals [lmap pin $pins {get_property $pin $property}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "insertion %s %s min %.1f mean %.1f max %.1f ps (%d pins)" $kind $side \
      [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
  }
}

proc launch_clock_pin {startpoint endpoint} {
  if {[$startpoint is_top_level_port]} {
    # an input port launches at the reference pin of its input delay, which only the report shows
    set scratch [file tempfile report_file .rpt]
    close $scratch
    report_checks -path_delay max -from $startpoint -to $endpoint -format full_clock_expanded > $report_file
    set report [open $report_file]
    set pins {}
    set previous ""
    while {[gets $report line] >= 0} {
      if {[string match "*input external delay" $line]} {
        set pins [get_pins -quiet $previous]
        break
      }
      regexp {[\^v] (\S+) \(} $line -> previous
    }
    close $report
    file delete $report_file
  } else {
    set pins [get_pins -of_objects [get_cells -of_objects $startpoint] -filter is_register_clock]
  }
  if {[llength $pins] != 1} {
    error "no launch clock pin for [get_full_name $startpoint]"
  }
  return $pins
}

# clk and pclk are asynchronous, so every search warns of their common period
suppress_message STA 1010
suppress_message STA 1212
set_thread_count $thread_count

foreach lib $::env(FIGURES_LIBS) {
  read_liberty $lib
}
read_db $::env(FIGURES_ODB)

# parasitics, with the divider that the file declares
set spef [open $::env(FIGURES_SPEF)]
set divider ""
for {set line_number 0} {$divider eq "" && $line_number < 100 && [gets $spef line] >= 0} {incr line_number} {
  regexp {^\*DIVIDER\s+(\S)} $line -> divider
}
close $spef
if {$divider eq ""} {
  error "no DIVIDER line in the header of $::env(FIGURES_SPEF)"
}
sta::set_path_divider $divider
if {![read_spef $::env(FIGURES_SPEF)]} {
  error "cannot read $::env(FIGURES_SPEF)"
}
sta::set_path_divider /

# the port budgets in the sdc refer to the built clock tree
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(FIGURES_SDC)
set_propagated_clock [all_clocks]
set_cmd_units -time ps
puts "corner $::env(FIGURES_CORNER)"

# clock insertion delay
set flop_pins {}
set macro_pins {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] is_memory]} {
    lappend macro_pins $pin
  } else {
    lappend flop_pins $pin
  }
}
report_insertion flops $flop_pins
report_insertion macros $macro_pins

# decision stage
set decision_pins [get_pins -quiet $::env(FIGURES_DECISION)/D]
if {![llength $decision_pins]} {
  error "no D pins match $::env(FIGURES_DECISION)"
}
puts "decision setup [describe [worst max -to $decision_pins]]"
puts "decision hold [describe [worst min -to $decision_pins]]"

# sram read
set macro_outputs [get_pins -of_objects [get_cells -filter is_memory *] -filter "direction == output"]
if {![llength $macro_outputs]} {
  error "no macro outputs"
}
puts "sram read setup [describe [worst max -from $macro_outputs]]"
puts "sram read hold [describe [worst min -from $macro_outputs]]"

# lookup in the read cycle: macro output, tag compare and bank select into the lanes' registers
if {[info exists ::env(FIGURES_LOOKUP)]} {
  set lookup_pins [get_pins -quiet $::env(FIGURES_LOOKUP)/D]
  if {![llength $lookup_pins]} {
    error "no D pins match $::env(FIGURES_LOOKUP)"
  }
  puts "sram lookup setup [describe [worst max -from $macro_outputs -to $lookup_pins]]"
}

# macro clock gates: the enable registers' inputs, and their outputs into the gates' enables
if {[info exists ::env(FIGURES_GATES)]} {
  set gate_register_pins [get_pins -quiet $::env(FIGURES_GATES)/D]
  set gate_enable_pins [get_pins -quiet $::env(FIGURES_GATE_ENABLES)]
  if {![llength $gate_register_pins] || ![llength $gate_enable_pins]} {
    error "no D pins match $::env(FIGURES_GATES), or no pins match $::env(FIGURES_GATE_ENABLES)"
  }
  puts "gate register setup [describe [worst max -to $gate_register_pins]]"
  puts "gate register hold [describe [worst min -to $gate_register_pins]]"
  puts "gate enable setup [describe [worst max -to $gate_enable_pins]]"
  puts "gate enable hold [describe [worst min -to $gate_enable_pins]]"
  report_insertion gates [get_pins -of_objects [get_cells -of_objects $gate_enable_pins] -filter is_clock]
}

# a metal revision's new paths: event taps into the new registers, the registers into the read data, the
# write strobe and the address select, and the counters' adder whose inputs the taps load
if {[info exists ::env(FIGURES_REVISION)]} {
  set pattern $::env(FIGURES_REVISION)
  set next_pins [get_pins -quiet -of_objects [get_nets -quiet ${pattern}_next] -filter "direction == input"]
  set read_nets [get_nets -quiet ${pattern}_read]
  set strobe_nets [get_nets -quiet $::env(FIGURES_REVISION_STROBE)]
  set select_nets [get_nets -quiet $::env(FIGURES_REVISION_SELECT)]
  set adder_pins [get_pins -quiet $::env(FIGURES_REVISION_ADDER)/D]
  if {![llength $next_pins] || ![llength $read_nets] || ![llength $strobe_nets] || ![llength $select_nets] || ![llength $adder_pins]} {
    error "a revision path group matches nothing"
  }
  foreach side {max min} name {setup hold} {
    puts "revision event $name [describe [worst $side -to $next_pins]]"
    puts "revision read $name [describe [worst $side -through $read_nets]]"
    puts "revision strobe $name [describe [worst $side -through $strobe_nets]]"
    puts "revision select $name [describe [worst $side -through $select_nets]]"
    puts "revision adder $name [describe [worst $side -to $adder_pins]]"
  }
}

# clk group
set worst_setup [worst max -path_group clk]
set worst_setup_slack [get_property $worst_setup slack]
puts "worst setup [describe $worst_setup]"
puts "worst hold [describe [worst min -path_group clk]]"

# clock spread of the worst setup paths
if {[llength [all_registers -fall_clock clk]]} {
  error "registers on the falling edge of clk"
}

# a later search frees these path ends, so their figures are copied out at once
set ends [find_timing_paths -path_delay max -path_group clk -group_path_count $path_count -endpoint_path_count 1]
if {![llength $ends]} {
  error "no setup path on clk"
}
set paths {}
foreach end $ends {
  set capture_path [$end target_clk_path]
  lappend paths [list [get_property $end endpoint] [get_property $end startpoint] [get_property $end slack] \
    [$capture_path pin] [sta::time_sta_ui [$capture_path arrival]]]
}

# an output port is captured at the reference pin of its output delay, and at its late arrival
set rows {}
foreach path $paths {
  lassign $path endpoint startpoint slack capture_pin capture
  set launch_pin [launch_clock_pin $startpoint $endpoint]
  set capture_property ""
  foreach property {arrival_min_rise arrival_max_rise} {
    if {abs([get_property $capture_pin $property] - $capture) < 0.01} {
      set capture_property $property
    }
  }
  if {$capture_property eq ""} {
    error "no clock arrival at [get_full_name $capture_pin] matches the path to [get_full_name $endpoint]"
  }
  lappend rows [list [get_full_name $endpoint] [get_full_name $startpoint] $slack \
    $launch_pin [get_property $launch_pin arrival_max_rise] $capture_pin $capture $capture_property]
}

# the same clock pins without derates
set scratch [file tempfile sdc_file .sdc]
close $scratch
write_sdc -no_timestamp $sdc_file
set sdc [open $sdc_file]
set derates [lsearch -all -inline [split [string map [list "\\\n" " "] [read $sdc]] \n] set_timing_derate*]
close $sdc
file delete $sdc_file
unset_timing_derate
set rows [lmap row $rows {
  lassign $row endpoint startpoint slack launch_pin launch capture_pin capture capture_property
  list {*}$row [get_property $launch_pin arrival_max_rise] [get_property $capture_pin $capture_property]
}]

# derates back as the sdc set them
foreach line $derates {
  eval $line
}
if {abs([get_property [worst max -path_group clk] slack] - $worst_setup_slack) > 0.01} {
  error "derates not restored"
}

# spread table
set table [open $::env(FIGURES_TSV) w]
puts $table [join {endpoint startpoint slack launch capture launch_plain capture_plain launch_pin capture_pin} \t]
set spreads {derated {} {without derates} {}}
foreach row $rows {
  lassign $row endpoint startpoint slack launch_pin launch capture_pin capture capture_property launch_plain capture_plain
  set arrivals [lmap value [list $slack $launch $capture $launch_plain $capture_plain] {format %.2f $value}]
  puts $table [join [list $endpoint $startpoint {*}$arrivals [get_full_name $launch_pin] [get_full_name $capture_pin]] \t]
  dict lappend spreads derated [expr {$launch - $capture}]
  dict lappend spreads {without derates} [expr {$launch_plain - $capture_plain}]
}
close $table
puts "spread paths [llength $rows]"
dict for {kind values} $spreads {
  puts [format "spread %s: mean %.1f max %.1f ps" $kind \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}
