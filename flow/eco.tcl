source flow/open.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)
run_hook route_start

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set start_time [clock seconds]
set record [open $::env(PNR_DIR)/eco_changes.txt w]

proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  set inst [$::block findInst [escaped $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  return $inst
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads {net} {
  set count [llength [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      incr count
    }
  }
  return $count
}

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $::block [regsub -all {[^A-Za-z0-9_]} "eco_[$inst getName]_[[$iterm getMTerm] getName]" _]]
    $iterm connect $net
  }
  return $net
}

proc sequential {master} {
  regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [$master getName]
}

# fillers out, and the frozen state kept for the comparison at the end
remove_fillers
set frozen_cells {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict set frozen_cells [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
}
set frozen_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set frozen_nets [$net getName] [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
}
puts "eco: [dict size $frozen_cells] cells and [dict size $frozen_nets] nets in the frozen database"

global_route -start_incremental

# patch: new cells, new registers and nets
set patch_file [open $::env(ECO_PATCH)]
set patch [split [read $patch_file] \n]
close $patch_file
set new_cells {}
set new_registers {}
set register_clocks {}
foreach line $patch {
  set kind [lindex $line 0]
  if {$kind eq "cell" || $kind eq "register"} {
    lassign $line kind name master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "no master $master_name for $name"
    }
    if {$kind eq "register"} {
      # scan twin as the swap after the floorplan makes it
      set base [lindex [split [lindex [split $name {$}] 0] .] end]
      regsub {\[\d+\]$} $base {} base
      if {[regexp {^DFFHQN(x\d+_ASAP7_75t_\w+)$} $master_name -> variant] && $base ni $::env(SYNC_REGISTERS)} {
        set master [$db findMaster SDFH$variant]
      }
      set name [escaped $name]
    }
    if {[$block findInst $name] ne "NULL"} {
      error "cell $name is in the frozen database already"
    }
    set inst [odb::dbInst_create $block $master $name]
    dict set new_cells $name $inst
    if {$kind eq "register"} {
      dict set new_registers $name $inst
      dict set register_clocks $name [lrange $line 3 end]
    }
  } elseif {$kind eq "net"} {
    set name [lindex $line 1]
    if {[$block findNet $name] ne "NULL"} {
      error "net $name is in the frozen database already"
    }
    odb::dbNet_create $block $name
  }
}

proc reference_net {reference} {
  lassign $reference kind name pin
  switch $kind {
    net {
      set net [$::block findNet $name]
    }
    port {
      set bterm [$::block findBTerm $name]
      if {$bterm eq "NULL"} {
        set bterm [$::block findBTerm [escaped $name]]
      }
      if {$bterm eq "NULL"} {
        error "no port $name"
      }
      set net [$bterm getNet]
    }
    pin {
      set inst [find_inst $name]
      if {$inst eq "NULL"} {
        error "no cell $name"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "no pin $pin on $name"
      }
      set net [net_of $iterm]
    }
    const {
      set master [$::db findMaster [expr {$name ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]]
      set tie [odb::dbInst_create $::block $master eco_tie_[dict size $::new_cells]]
      dict set ::new_cells [$tie getName] $tie
      set net [odb::dbNet_create $::block [$tie getName]_net]
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
    }
    default {
      error "unknown reference $reference"
    }
  }
  if {$net eq "NULL"} {
    error "no net for $reference"
  }
  return $net
}

# patch: connections; the old data nets of changed registers are kept for the sweep
set old_nets {}
set reconnected 0
foreach line $patch {
  set kind [lindex $line 0]
  if {$kind ni {drive connect reconnect}} {
    continue
  }
  lassign $line kind name pin
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    error "no cell $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $pin on $name"
  }
  if {$kind eq "drive"} {
    $iterm connect [$block findNet [lindex $line 3]]
    continue
  }
  set net [reference_net [lrange $line 3 end]]
  if {$kind eq "reconnect"} {
    set old [$iterm getNet]
    if {$old eq $net} {
      continue
    }
    if {$old ne "NULL"} {
      $iterm disconnect
      lappend old_nets $old
    }
    incr reconnected
  }
  $iterm connect $net
}
puts "eco: [dict size $new_cells] cells created, $reconnected register pins reconnected"

# sweep of the old cones: cells left without loads go, back to registers, macros, ports,
# spare cells, ties, taps and the clock tree
proc removable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [sequential $master] || [$inst isDoNotTouch] || [string match spare_* [$inst getName]]
      || [regexp {^(TIE|TAPCELL|FILLER|DECAP)} [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

set removed_cells {}
set destroyed {}
set work $old_nets
while {[llength $work]} {
  set net [lindex $work end]
  set work [lrange $work 0 end-1]
  if {[dict exists $destroyed $net] || [loads $net] > 0} {
    continue
  }
  set source [driver $net]
  if {$source eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set inst [$source getInst]
  if {![removable $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && [$iterm isInputSignal]} {
      lappend work $input
    }
  }
  lappend removed_cells [$inst getName]
  odb::dbInst_destroy $inst
  if {[llength [$net getITerms]] == 0} {
    dict set destroyed $net 1
    odb::dbNet_destroy $net
  }
}
foreach name $removed_cells {
  puts $record "removed $name"
}
puts "eco: [llength $removed_cells] cells of the old cones removed"

# target places: each new cell at the mean of the pins it shares a net with, frozen cells fixed
proc pin_places {inst} {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst} {
        lappend places $neighbour
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $places
}

proc spread {cells rounds} {
  set die [$::block getDieArea]
  set middle [list [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]]
  dict for {name inst} $cells {
    if {![dict exists $::targets $name]} {
      dict set ::targets $name $middle
    }
  }
  for {set round 0} {$round < $rounds} {incr round} {
    dict for {name inst} $cells {
      set sx 0
      set sy 0
      set count 0
      foreach place [pin_places $inst] {
        if {[llength $place] == 2} {
          lassign $place x y
        } elseif {[dict exists $::targets [$place getName]]} {
          lassign [dict get $::targets [$place getName]] x y
        } else {
          lassign [center $place] x y
        }
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        incr count
      }
      if {$count} {
        dict set ::targets $name [list [expr {$sx / $count}] [expr {$sy / $count}]]
      }
    }
  }
}

set targets {}
spread $new_cells 30

# spare cells beside the PASID macros stand in for new cells of their master near them
set spare_reach [expr {round($::env(ECO_SPARE_DISTANCE) * $dbu)}]
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_lane\d+_\d+$} [$inst getName]]} {
    dict lappend spares [[$inst getMaster] getName] $inst
  }
}
set used_spares {}
foreach {name inst} $new_cells {
  set master_name [[$inst getMaster] getName]
  if {[dict exists $new_registers $name] || ![dict exists $spares $master_name]} {
    continue
  }
  lassign [dict get $targets $name] tx ty
  set best ""
  set best_distance $spare_reach
  foreach spare [dict get $spares $master_name] {
    lassign [center $spare] sx sy
    set distance [expr {abs($sx - $tx) + abs($sy - $ty)}]
    if {$distance <= $best_distance} {
      set best $spare
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    continue
  }
  dict set spares $master_name [lsearch -all -inline -not -exact [dict get $spares $master_name] $best]
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    set tie [$iterm getNet]
    if {$tie ne "NULL" && [$tie getSigType] eq "SIGNAL"} {
      set held [$tie isDoNotTouch]
      $tie setDoNotTouch 0
      $iterm disconnect
      $tie setDoNotTouch $held
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      [$best findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  dict unset new_cells $name
  dict unset targets $name
  lappend used_spares [$best getName]
  puts $record "spare [$best getName] $master_name for $name"
}
puts "eco: [llength $used_spares] spare cells used"
spread $new_cells 30

# a buffered signal is taken from the copy whose driver is nearest; repairs left inverter pairs
# in some trees, so copies of either polarity are followed and the true ones kept
proc buffer_tree {root through} {
  set nets [list $root]
  set inverted [dict create $root 0]
  set index 0
  while {$index < [llength $nets]} {
    set net [lindex $nets $index]
    incr index
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[dict exists $::new_cells [$inst getName]] || ![regexp "$through|^INV" $master]} {
        continue
      }
      foreach out [$inst getITerms] {
        set next [$out getNet]
        if {[$out isOutputSignal] && $next ne "NULL" && ![dict exists $inverted $next]} {
          dict set inverted $next [expr {[dict get $inverted $net] ^ [string match INV* $master]}]
          lappend nets $next
        }
      }
    }
  }
  return [lmap net $nets {expr {[dict get $inverted $net] ? [continue] : $net}}]
}

proc nearest_net {nets place {sink_pin ""}} {
  lassign $place tx ty
  set best ""
  set best_distance ""
  foreach net $nets {
    if {$sink_pin ne ""} {
      set sinks [lmap iterm [$net getITerms] {
        expr {[[$iterm getMTerm] getName] eq $sink_pin && ![dict exists $::new_cells [[$iterm getInst] getName]] ? 1 : [continue]}
      }]
      if {![llength $sinks]} {
        continue
      }
    }
    set source [driver $net]
    if {$source ne "NULL"} {
      lassign [center [$source getInst]] x y
    } else {
      set box [[lindex [$net getBTerms] 0] getBBox]
      set x [$box xMin]
      set y [$box yMin]
    }
    set distance [expr {abs($x - $tx) + abs($y - $ty)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

set retapped 0
dict for {name inst} $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    set tree [buffer_tree $net {^BUF}]
    if {[llength $tree] < 2} {
      continue
    }
    set nearest [nearest_net $tree [dict get $targets $name]]
    if {$nearest ne $net} {
      $iterm disconnect
      $iterm connect $nearest
      incr retapped
    }
  }
}
puts "eco: $retapped new input pins moved to a nearer copy of their buffered signal"

# new flip-flops: scan enable, nearest leaf of their clock tree, and the nearest chain of that clock
proc clock_flops {root} {
  set flops {}
  foreach net [buffer_tree $root {^(BUF|ICG)}] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[$inst getMaster] getName]]
          && ![dict exists $::new_cells [$inst getName]]} {
        lappend flops $inst
      }
    }
  }
  return $flops
}

set scan_enable [$block findNet $::env(SCAN_ENABLE)]
set enable_tree [buffer_tree $scan_enable {^BUF}]
set enable_loads {}
set leaf_loads {}
set domains {}
foreach clock $::env(SCAN_CLOCKS) {
  dict set domains $clock [clock_flops [[$block findBTerm $clock] getNet]]
}
dict for {name inst} $new_registers {
  set place [dict get $targets $name]
  set root [reference_net [dict get $register_clocks $name]]
  # clock leaves and scan enable leaves take at most two new loads each, so that none breaks its
  # slew limit; left to the nearest leaf, 19 new flip-flops went on one clock leaf and 22 on one
  # scan enable leaf
  set open_leaves [lmap net [buffer_tree $root {^BUF}] {
    expr {[dict exists $leaf_loads $net] && [dict get $leaf_loads $net] >= 2 ? [continue] : $net}
  }]
  set leaf [nearest_net $open_leaves $place CLK]
  if {$leaf eq ""} {
    error "no leaf of clock net [$root getName] for $name"
  }
  [$inst findITerm CLK] connect $leaf
  dict incr leaf_loads $leaf
  if {[$inst findITerm SE] eq "NULL"} {
    puts $record "register $name clock [$leaf getName] no scan"
    continue
  }
  set open_leaves [lmap net $enable_tree {
    expr {[dict exists $enable_loads $net] && [dict get $enable_loads $net] >= 2 ? [continue] : $net}
  }]
  set enable [nearest_net $open_leaves $place SE]
  if {$enable eq ""} {
    error "no scan enable net for $name"
  }
  [$inst findITerm SE] connect $enable
  dict incr enable_loads $enable

  set domain ""
  dict for {clock flops} $domains {
    if {[lsearch -exact [buffer_tree [[$block findBTerm $clock] getNet] {^(BUF|ICG)}] $leaf] >= 0} {
      set domain $clock
    }
  }
  if {$domain eq ""} {
    error "$name hangs on [$leaf getName], which no scan clock reaches"
  }
  lassign $place tx ty
  set next ""
  foreach flop [dict get $domains $domain] {
    lassign [center $flop] x y
    set distance [expr {abs($x - $tx) + abs($y - $ty)}]
    if {$next eq "" || $distance < $next_distance} {
      set next $flop
      set next_distance $distance
    }
  }

  # the new flip-flop goes in ahead of its nearest neighbour on the chain; its QN adds an
  # inversion to the rest of the chain, which the shift check traces from the netlist
  set next_in [$next findITerm SI]
  set previous [$next_in getNet]
  if {$previous eq "NULL"} {
    error "[$next getName] has no scan input"
  }
  $next_in disconnect
  [$inst findITerm SI] connect $previous
  $next_in connect [net_of [$inst findITerm QN]]
  puts $record "register $name clock [$leaf getName] chain $domain before [$next getName]"
}

# new cells go to free sites near their targets; every frozen cell is locked meanwhile
proc place_new_cells {} {
  set rows [$::block getRows]
  dict for {name inst} $::new_cells {
    if {[$inst getPlacementStatus] ne "NONE" && [$inst getPlacementStatus] ne "UNPLACED"} {
      continue
    }
    lassign [dict get $::targets $name] x y
    set best ""
    foreach row $rows {
      set box [$row getBBox]
      set distance [expr {abs([$box yMin] - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $row
        set best_distance $distance
      }
    }
    set box [$best getBBox]
    set site [[$best getSite] getWidth]
    set x [expr {max([$box xMin], min([$box xMax] - [[$inst getMaster] getWidth], $x - [[$inst getMaster] getWidth] / 2))}]
    set x [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}]
    $inst setOrient [$best getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus PLACED
  }
}

proc frozen_changes {} {
  set changes {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::frozen_cells $name]} {
      continue
    }
    lassign [$inst getLocation] x y
    set now [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
    if {$now ne [dict get $::frozen_cells $name]} {
      lappend changes [list $inst $now]
    }
  }
  return $changes
}

proc report_frozen_changes {step} {
  puts "eco: [llength [frozen_changes]] frozen cells changed after $step"
}

# frozen cells stay locked while new cells are placed and repaired
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

place_new_cells
detailed_placement
report_frozen_changes placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "eco: timing after the patch"
report_stage

# repairs may change only new cells and add buffers; the frozen cells are held meanwhile
global_route -start_incremental
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $frozen_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
repair_design
report_frozen_changes repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_cell_moves
report_frozen_changes "setup repair"
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -skip_cell_moves
report_frozen_changes "hold repair"
foreach inst $held {
  $inst setDoNotTouch 0
}

# cells added by the repairs take the ECO's prefix, so that its cells read as one set
set kept {}
dict for {name inst} $new_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    dict set kept $name $inst
  }
}
puts "eco: [expr {[dict size $new_cells] - [dict size $kept]}] new cells taken out by the repairs"
set new_cells $kept
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $frozen_cells $name] && ![dict exists $new_cells $name]} {
    $inst rename eco_$name
    dict set new_cells eco_$name $inst
    dict set targets eco_$name [center $inst]
  }
}
place_new_cells
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# wires of nets whose pins changed or moved are routed again
set moved {}
foreach change [frozen_changes] {
  lassign $change inst now
  lappend moved $inst
  puts $record "changed [$inst getName] from [dict get $frozen_cells [$inst getName]] to $now"
}
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  if {![dict exists $frozen_nets $name] || [dict get $frozen_nets $name] ne $pins} {
    dict set touched $name $net
  }
}
foreach inst [concat $moved [dict values $new_cells]] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
# the incremental sessions already took the wires off most changed nets, so this counts what is left
set new_nets 0
set bare_nets 0
set destroyed_wires 0
set net_record [open $::env(PNR_DIR)/eco_nets.txt w]
dict for {name net} $touched {
  if {![dict exists $frozen_nets $name]} {
    incr new_nets
    set kind new
  } else {
    set kind changed
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed_wires
    puts $net_record "$kind $name destroyed"
  } else {
    incr bare_nets
    puts $net_record "$kind $name bare"
  }
}
close $net_record
global_route -end_incremental
estimate_parasitics -global_routing
puts "eco: timing after the repairs"
report_stage

set added [llength [lmap name [dict keys $new_cells] {expr {[dict exists $frozen_cells $name] ? [continue] : $name}}]]
foreach name [lsort [dict keys $new_cells]] {
  puts $record "added $name [[[dict get $new_cells $name] getMaster] getName]"
}
puts "eco: $added cells added, [llength $removed_cells] removed, [llength $moved] frozen cells changed,\
  [llength $used_spares] spares used, [dict size $new_registers] new registers,\
  [dict size $touched] nets touched ($new_nets new,\
  [expr {[dict size $touched] - $new_nets}] frozen nets with changed pins or cells)"
puts "eco: before routing, $destroyed_wires touched nets still had wires, destroyed here,\
  and $bare_nets had none, being new or stripped by the incremental sessions"

detailed_route -output_drc $::env(PNR_DIR)/eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -or_seed $::env(ROUTE_SEED)
run_hook detailed_route_end
puts "eco: timing after routing"
report_stage
puts "eco: decision registers"
report_checks -path_delay max -scenes func_slow -to [get_pins -hierarchical $::env(DECISION_REGISTERS)/D] \
  -format end -group_path_count 5 -digits 1
close $record
save_stage eco_route

set report [open $::env(PNR_DIR)/eco_drc.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
if {$markers > 0} {
  error "the ECO's routing left $markers markers in eco_drc.rpt"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
save_stage final
write_verilog $::env(PNR_DIR)/final.v

# the limits on the routed wires as extracted, the scan enable timed as a signal, as the flow's
# electrical stage judges them (flow/limits.tcl); the ECO changes no frozen cell to meet them, so a
# pin over a limit stops it
source flow/limits.tcl
time_scan_enable
extract_wires $::env(PNR_DIR)/limits.spef
set over [limit_violations $::env(PNR_DIR)/limits]
file delete $::env(PNR_DIR)/limits.spef
report_nearest_limits
if {$over > 0} {
  error "$over pins over a limit on the ECO's routed wires"
}
puts "eco: done in [expr {[clock seconds] - $start_time}] s"
