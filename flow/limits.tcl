# Slew, capacitance and fanout limits on routed wires as extracted, with the scan enable timed as a
# signal. Both modes hold the scan enable by case analysis, low in func and high in shift, so the
# timer gives its tree no transition and no repair sees its slews; it does switch, at each end of a
# shift, and its limits hold like any net's.

set limit_scenes {func_slow func_fast shift_slow shift_fast}

# the scan enable as a signal in both modes; returns the value that each mode held it at
proc time_scan_enable {} {
  set port [get_ports $::env(SCAN_ENABLE)]
  set held {}
  foreach mode {func shift} {
    set_mode $mode
    dict set held $mode [sta::pin_case_logic_value [sta::get_port_pin $port]]
    unset_case_analysis $port
  }
  set_mode func
  puts "limits: scan enable timed as a signal, held in the modes at $held"
  return $held
}

proc hold_scan_enable {held} {
  dict for {mode value} $held {
    set_mode $mode
    set_case_analysis $value [get_ports $::env(SCAN_ENABLE)]
  }
  set_mode func
}

proc extract_wires {spef} {
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
  write_spef $spef
  read_spef $spef
}

# pins over a limit in any scene, from the timer's list of them, each scene's list in a report
# named by the stem; an empty list where the timer counts violations stops the stage
proc limit_violations {stem} {
  set count 0
  foreach scene $::limit_scenes {
    set file ${stem}_$scene.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $scene -digits 1 > $file
    set report [open $file]
    set pins [regexp -all -line {\(VIOLATED\)$} [read $report]]
    close $report
    puts "limits: $scene, $pins pins over a limit"
    incr count $pins
  }
  set counted [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
  if {$counted > 0 && $count == 0} {
    error "the timer counts $counted pins over a limit, and its reports list none"
  }
  return $count
}

proc report_nearest_limits {} {
  puts "limits: the pins nearest their limits"
  report_check_types -max_slew -max_capacitance -scenes {func_slow shift_slow} -max_count 5 -digits 1
}
