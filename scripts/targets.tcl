set_thread_count $::env(TARGETS_THREADS)
foreach lib [lsort -unique [concat $::env(SLOW_LIBS) $::env(FAST_LIBS)]] {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(TARGETS_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc judge {passed message} {
  if {$passed} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

proc master_area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

proc is_logic {master} {
  return [expr {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}}]
}

# the core of the floorplan, since the rows under the macros are cut away
set die [$block getDieArea]
set core_width [expr {[$die dx] / double($dbu) - 2 * $::env(CORE_MARGIN)}]
set core_height [expr {[$die dy] / double($dbu) - 2 * $::env(CORE_MARGIN)}]
set core_area [expr {$core_width * $core_height}]
puts [format "core %.3f x %.3f um, %.1f um2" $core_width $core_height $core_area]

# starting utilization: synthesized cells and macros over the core
set synthesized_area 0.0
set synthesized_macro_area 0.0
set netlist [open $::env(TARGETS_NETLIST)]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> cell]} {
    continue
  }
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    continue
  }
  if {[$master isBlock]} {
    set synthesized_macro_area [expr {$synthesized_macro_area + [master_area $master]}]
  } elseif {[is_logic $master]} {
    set synthesized_area [expr {$synthesized_area + [master_area $master]}]
  }
}
close $netlist
set start [expr {100.0 * ($synthesized_area + $synthesized_macro_area) / $core_area}]
set start_low [expr {$::env(TARGET_START_UTILIZATION) - $::env(START_UTILIZATION_TOLERANCE)}]
set start_high [expr {$::env(TARGET_START_UTILIZATION) + $::env(START_UTILIZATION_TOLERANCE)}]
judge [expr {$start >= $start_low && $start <= $start_high}] \
  [format "starting utilization %.2f%% (%.0f um2 synthesized cells, %.0f um2 macros), target %s%% within %s" \
    $start $synthesized_area $synthesized_macro_area $::env(TARGET_START_UTILIZATION) $::env(START_UTILIZATION_TOLERANCE)]

# utilization and threshold mix of the layout, without fill, decap and tap cells
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt_cells 0
set slvt_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  if {![is_logic $master]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
    set slvt_area [expr {$slvt_area + [master_area $master]}]
  }
}
puts [format "utilization %.2f%% in %s (%d cells, %.0f um2, and %.0f um2 macros)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] [file tail $::env(TARGETS_DEF)] $cells $cell_area $macro_area]
set slvt_share [expr {$cells ? 100.0 * $slvt_cells / $cells : 100.0}]
judge [expr {$cells > 0 && $slvt_share <= $::env(TARGET_SLVT_PERCENT)}] \
  [format "SLVT %.2f%% of cells (%d of %d; %.1f%% of their area), at most %s%%" \
    $slvt_share $slvt_cells $cells [expr {$cell_area > 0 ? 100.0 * $slvt_area / $cell_area : 0}] $::env(TARGET_SLVT_PERCENT)]

if {!$::env(TARGETS_CLOCKS)} {
  puts [expr {$failures ? "targets FAIL: $failures" : "targets PASS"}]
  exit [expr {$failures ? 1 : 0}]
}

# parasitics of the routed layout, one set for both corners, with the platform's via resistances,
# which the technology LEF leaves near zero
source $::env(RC_TCL)
define_process_corner -ext_model_index 0 extracted
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(TARGETS_SPEF)
read_spef -name routed $::env(TARGETS_SPEF)

read_sdc -mode func $::env(PNR_SDC)
define_scene slow -mode func -liberty $::env(SLOW_LIBS) -spef routed
define_scene fast -mode func -liberty $::env(FAST_LIBS) -spef routed
set_propagated_clock [all_clocks]
set ::clock_tree_built 1

# registers that capture from the ports or launch to them
set clock $::env(PORT_CLOCK)
set period [get_property [get_clocks $clock] period]
set clock_pins {}
foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
  dict set clock_pins [get_full_name [$pin instance]] $pin
}
set ports [get_ports $::env(PORT_PATTERNS)]
set port_inputs [get_ports -filter "direction == input" $::env(PORT_PATTERNS)]
set port_outputs [get_ports -filter "direction == output" $::env(PORT_PATTERNS)]
set port_registers {}
foreach inst [concat [get_fanout -from $port_inputs -flat -endpoints_only -only_cells] \
                     [get_fanin -to $port_outputs -flat -startpoints_only -only_cells]] {
  set name [get_full_name $inst]
  if {[dict exists $clock_pins $name] && ![get_property $inst is_macro]} {
    dict set port_registers $name [dict get $clock_pins $name]
  }
}
judge [expr {[dict size $port_registers] > 0}] \
  "[dict size $port_registers] port registers on $clock behind [llength $ports] ports"

# arrival at each port register, midway between early and late, against the mean of all registers
set allowed [expr {max($::env(PORT_SKEW_PERCENT) / 100.0 * $period, $::env(PORT_SKEW_PS))}]
foreach scene {slow fast} {
  set mean [mean_clock_arrival $clock $scene]
  set arrivals {}
  set worst_offset -1
  set worst_register ""
  dict for {name pin} $port_registers {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      judge 0 "$scene: no rising arrival of $clock at $name"
      continue
    }
    set arrival [expr {($early + $late) / 2.0}]
    lappend arrivals $arrival
    set offset [expr {abs($arrival - $mean)}]
    if {$offset > $worst_offset} {
      set worst_offset $offset
      set worst_register $name
    }
  }
  if {![llength $arrivals]} {
    continue
  }
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  puts [format "%s: insertion delay %.1f ps (mean of all registers), port registers %.1f to %.1f ps, skew %.1f ps" \
    $scene $mean $earliest $latest [expr {$latest - $earliest}]]
  judge [expr {$worst_offset <= $allowed}] \
    [format "%s: port registers within %.1f ps of the mean, allowed %.1f ps (worst %s)" \
      $scene $worst_offset $allowed $worst_register]
}

# decision registers keep room for one more block term
set decision_pins [get_pins -hierarchical $::env(DECISION_REGISTERS)/D]
judge [expr {[llength $decision_pins] > 0}] "[llength $decision_pins] decision register inputs"
if {[llength $decision_pins]} {
  set path [lindex [find_timing_paths -to $decision_pins -path_delay max -scenes slow] 0]
  set slack [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  judge [expr {$slack >= $::env(DECISION_MARGIN_PS)}] \
    [format "slow: decision registers keep %.1f ps of setup slack, at least %s (worst %s)" \
      $slack $::env(DECISION_MARGIN_PS) $endpoint]
}

puts [expr {$failures ? "targets FAIL: $failures" : "targets PASS"}]
exit [expr {$failures ? 1 : 0}]
