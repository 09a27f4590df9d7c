source flow/open.tcl
read_db $::env(PNR_DIR)/route.odb
set ::clock_tree_built 1
read_constraints
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)
run_hook electrical_start

# the limits on the extracted wires, the scan enable timed as a signal (flow/limits.tcl); rounds of
# repair and routing until every pin is within them
source flow/limits.tcl
set held [time_scan_enable]
set block [ord::get_db_block]
set spef $::env(PNR_DIR)/electrical.spef

# cells by name with their master and place, and nets by name with their pins
proc cell_states {} {
  set states {}
  foreach inst [$::block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set pins [$net getName] \
      [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  }
  return $pins
}

set rounds $::env(ELECTRICAL_ROUNDS)
for {set round 1} {1} {incr round} {
  extract_wires $spef
  puts "electrical: round $round, on the extracted wires"
  report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $limit_scenes -digits 1
  set over [limit_violations $::env(PNR_DIR)/electrical_$round]
  if {$over == 0} {
    puts "electrical: every pin within its limits"
    break
  }
  if {$round > $rounds} {
    error "$over pins still over a limit after $rounds rounds of repair"
  }

  set cells_before [cell_states]
  set nets_before [net_pins]
  global_route -start_incremental
  repair_design -slew_margin $::env(ELECTRICAL_MARGIN) -cap_margin $::env(ELECTRICAL_MARGIN)

  # only the cells that the repair added or resized are legalized; the rest stay where they are
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] &&
        [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # the wires of nets whose pins changed, or whose cells were added, resized or moved, are routed again
  set touched {}
  set changed_cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state} {
      continue
    }
    incr changed_cells
    if {[dict exists $cells_before $name]} {
      puts "electrical: [$inst getName] [lindex [dict get $cells_before $name] 0] to [lindex $state 0]"
    } else {
      puts "electrical: [$inst getName] [lindex $state 0] added"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name pins} [net_pins] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      dict set touched $name [$block findNet $name]
    }
  }
  set destroyed 0
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "electrical: round $round changed $changed_cells cells and [dict size $touched] nets ($destroyed wires taken up)"
  global_route -end_incremental
  detailed_route -output_drc $::env(PNR_DIR)/electrical_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -or_seed $::env(ROUTE_SEED)
  run_hook detailed_route_end

  set report [open $::env(PNR_DIR)/electrical_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $report]]
  close $report
  if {$markers > 0} {
    save_stage electrical_failed
    error "the electrical repair's routing left $markers markers in electrical_drc.rpt"
  }
}
file delete $spef
report_nearest_limits

# the modes' own constraints again, for the timing report
hold_scan_enable $held
report_stage
save_stage electrical
