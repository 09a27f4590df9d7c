foreach name {PEAK_LIBS PEAK_ODB PEAK_SPEF PEAK_SDC PEAK_VCD PEAK_SCOPE PEAK_LIMITS PEAK_TSV PEAK_INSTANCES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
foreach file [concat $::env(PEAK_LIBS) $::env(PEAK_ODB) $::env(PEAK_SPEF) $::env(PEAK_SDC) $::env(PEAK_VCD) $::env(PEAK_LIMITS)] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}
# a share of the macros clocked in every cycle, or "window" for the macros' power as simulated
set clocked_share 0.5
if {[info exists ::env(PEAK_CLOCKED_SHARE)]} {
  set clocked_share $::env(PEAK_CLOCKED_SHARE)
}
if {$clocked_share ne "window" && ![string is double -strict $clocked_share]} {
  error "PEAK_CLOCKED_SHARE is $clocked_share, neither a share nor window"
}

# specification figures per macro cell
set limits [open $::env(PEAK_LIMITS)]
set section ""
set figures [dict create]
while {[gets $limits line] >= 0} {
  if {[regexp {^\s*\[+([^\]]+)\]+\s*$} $line -> section]} {
    continue
  }
  if {$section eq "power" && [regexp {^\s*macro_mw\.(\w+)\s*=\s*([0-9.eE+-]+)\s*$} $line -> cell milliwatts]} {
    dict set figures $cell $milliwatts
  }
}
close $limits
if {![dict size $figures]} {
  error "no macro_mw in the \[power\] section of $::env(PEAK_LIMITS)"
}

foreach lib $::env(PEAK_LIBS) {
  read_liberty $lib
}
read_db $::env(PEAK_ODB)

# the parasitics name their nets with their own divider
set divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(PEAK_SPEF)] 1]
if {$divider eq ""} {
  error "no *DIVIDER in $::env(PEAK_SPEF)"
}
sta::set_path_divider $divider
read_spef $::env(PEAK_SPEF)
sta::set_path_divider /
read_sdc $::env(PEAK_SDC)
set_cmd_units -time ns -power mW

# window activity; the clocks go after the groups are found, so that clock pins keep the
# simulated toggles (the analyzer gives a clock pin its clock's rate while the clock exists)
read_vcd -scope $::env(PEAK_SCOPE) $::env(PEAK_VCD)
set period_ns [get_property [get_clocks clk] period]
set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}
set macros {}
set groups [dict create]
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  if {[dict exists $figures $cell]} {
    lappend macros $inst
    continue
  }
  set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
  set library_cell [get_lib_cells -quiet -of_objects $inst]
  if {$library_cell in {"" NULL}} {
    if {[llength $outputs]} {
      error "[get_full_name $inst] of $cell has outputs but no Liberty"
    }
    continue
  }
  if {[get_property $library_cell is_memory]} {
    error "macro [get_full_name $inst] of $cell has no specification figure"
  }
  if {![llength $outputs]} {
    continue
  }
  set group clock
  foreach pin $outputs {
    if {[get_property $pin clocks] eq ""} {
      set group [expr {[dict exists $registers [get_full_name $inst]] ? "sequential" : "combinational"}]
      break
    }
  }
  dict lappend groups $group $inst
}
if {![llength $macros]} {
  error "no macro of [dict keys $figures] in the design"
}
delete_clock [all_clocks]

# every signal pin must take its activity from the window
set pins 0
set missing {}
foreach inst [concat {*}[dict values $groups] $macros] {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    if {[lindex [get_property $pin activity] 2] ni {vcd constant}} {
      lappend missing "[get_full_name $pin] [get_property $pin activity]"
    }
  }
}
puts [format "window activity: %d of %d pins from the window" [expr {$pins - [llength $missing]}] $pins]
if {[llength $missing]} {
  puts "not from the window: [lrange $missing 0 9]"
  error "[llength $missing] pins have no activity from the window"
}

# standard cells in the window
set power [dict create]
set cell_watts [dict create]
foreach group {clock sequential combinational} {
  set sum 0.0
  foreach inst [dict get $groups $group] {
    set watts [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
    dict set cell_watts [string map {\\ {}} [get_full_name $inst]] $watts
    set sum [expr {$sum + $watts}]
  }
  dict set power $group [expr {$sum * 1e3}]
}
set window_macro_mw 0.0
foreach inst $macros {
  set window_macro_mw [expr {$window_macro_mw + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3] * 1e3}]
}
set cells_mw [expr {[dict get $power clock] + [dict get $power sequential] + [dict get $power combinational]}]

# macro terms: clock pins of a share of the macros toggled every cycle, the leakage of all of them
set clock_mw 0.0
set window_clock_mw 0.0
set leakage_mw 0.0
set specification_mw 0.0
set enabled 0.0
set clocked 0.0
set table [open $::env(PEAK_TSV) w]
puts $table "instance\tcell\twindow_mw\tclock_edges_per_cycle\tce_in_duty\tclock_every_cycle_mw\tleakage_mw"
set window [dict create]
foreach inst $macros {
  set name [get_full_name $inst]
  set edges [expr {[lindex [get_property [get_pins $name/clk] activity] 0] * $period_ns * 1e-9}]
  set enable_duty [lindex [get_property [get_pins $name/ce_in] activity] 1]
  dict set window $name [list [sta::instance_power $inst [sta::cmd_scene]] $edges $enable_duty]
}
foreach inst $macros {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    sta::set_power_pin_activity $pin 0 0
  }
  sta::set_power_pin_activity [get_pins [get_full_name $inst]/clk] [expr {2.0 / ($period_ns * 1e-9)}] 0.5
}
foreach inst $macros {
  set cell [get_property $inst ref_name]
  set figure [sta::instance_power $inst [sta::cmd_scene]]
  set every_cycle [expr {[lindex $figure 0] * 1e3}]
  set leakage [expr {[lindex $figure 2] * 1e3}]
  set clock_mw [expr {$clock_mw + $every_cycle}]
  set leakage_mw [expr {$leakage_mw + $leakage}]
  set specification_mw [expr {$specification_mw + [dict get $figures $cell]}]
  lassign [dict get $window [get_full_name $inst]] simulated edges enable_duty
  set watts [lindex $simulated 3]
  set window_clock_mw [expr {$window_clock_mw + ([lindex $simulated 0] + [lindex $simulated 1]) * 1e3}]
  set enabled [expr {$enabled + $enable_duty}]
  set clocked [expr {$clocked + $edges / 2.0}]
  puts $table [join [list [get_full_name $inst] $cell [format %.4f [expr {$watts * 1e3}]] [format %.3f $edges] \
    [format %.4f $enable_duty] [format %.4f $every_cycle] [format %.4f $leakage]] \t]
}
close $table

if {$clocked_share eq "window"} {
  set peak_clock_mw $window_clock_mw
} else {
  set peak_clock_mw [expr {$clocked_share * $clock_mw}]
}
set peak_mw [expr {$cells_mw + $peak_clock_mw + $leakage_mw + $specification_mw}]

# instance powers at the peak, for the grid analysis: each macro takes its share of the clock, or
# its own power in the window
set instances [open $::env(PEAK_INSTANCES) w]
puts $instances "instance\tpower_w"
dict for {name watts} $cell_watts {
  puts $instances "$name\t$watts"
}
foreach inst $macros {
  if {$clocked_share eq "window"} {
    set figure [lindex [dict get $window [get_full_name $inst]] 0]
    set clock_w [expr {[lindex $figure 0] + [lindex $figure 1]}]
  } else {
    set figure [sta::instance_power $inst [sta::cmd_scene]]
    set clock_w [expr {$clocked_share * [lindex $figure 0]}]
  }
  set watts [expr {$clock_w + [lindex $figure 2] + [dict get $figures [get_property $inst ref_name]] * 1e-3}]
  puts $instances "[string map {\\ {}} [get_full_name $inst]]\t$watts"
}
close $instances

puts [format "window: macros' Liberty power as simulated %.3f mW, beside the standard cells" $window_macro_mw]
puts [format "window: chip enables high in %.2f macros a cycle, clocks in %.2f, of %d" $enabled $clocked [llength $macros]]
puts [format "estimate standard cells, clock tree and gates  %9.3f mW" [dict get $power clock]]
puts [format "estimate standard cells, sequential            %9.3f mW" [dict get $power sequential]]
puts [format "estimate standard cells, combinational         %9.3f mW" [dict get $power combinational]]
puts [format "estimate standard cells                        %9.3f mW" $cells_mw]
if {$clocked_share eq "window"} {
  puts [format "estimate macro clock and other pins, simulated   %9.3f mW" $peak_clock_mw]
} else {
  puts [format "estimate macro clock pins, %2d of %2d clocked      %9.3f mW" \
    [expr {round($clocked_share * [llength $macros])}] [llength $macros] $peak_clock_mw]
}
puts [format "estimate macro leakage, %2d macros                %9.3f mW" [llength $macros] $leakage_mw]
puts [format "estimate specification macro figures            %9.3f mW" $specification_mw]
puts [format "estimate peak total                             %9.3f mW" $peak_mw]
puts "peak power: DONE"
