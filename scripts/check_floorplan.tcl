read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc overlaps {a b} {
  lassign $a alx aly aux auy
  lassign $b blx bly bux buy
  return [expr {$alx < $bux && $blx < $aux && $aly < $buy && $bly < $auy}]
}

# outline
set die [$block getDieArea]
set die_lx [um [$die xMin]]
set die_ly [um [$die yMin]]
set die_ux [um [$die xMax]]
set die_uy [um [$die yMax]]
set die_width [expr {$die_ux - $die_lx}]
set die_height [expr {$die_uy - $die_ly}]
set aspect [expr {$die_width / $die_height}]
puts [format "outline %.3f x %.3f um, aspect %.4f" $die_width $die_height $aspect]
if {abs($aspect / $::env(DIE_ASPECT) - 1) > 0.005} {
  fail [format "aspect %.4f, not %s" $aspect $::env(DIE_ASPECT)]
}
if {$::env(DIE_SIZE) ne ""} {
  lassign $::env(DIE_SIZE) frozen_width frozen_height
  if {abs($die_width - $frozen_width) > 0.001 || abs($die_height - $frozen_height) > 0.001} {
    fail "outline differs from the frozen $::env(DIE_SIZE)"
  }
}

set core_lx [expr {$die_lx + $::env(CORE_MARGIN)}]
set core_ly [expr {$die_ly + $::env(CORE_MARGIN)}]
set core_ux [expr {$die_ux - $::env(CORE_MARGIN)}]
set core_uy [expr {$die_uy - $::env(CORE_MARGIN)}]
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]

# utilization: synthesized cells and macros over the core
set macros {}
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set synthesized_area 0.0
set netlist [open $::env(PNR_NETLIST)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*([A-Za-z0-9_]+)\s+\S+\s*\($} $line -> cell]} {
    set master [[ord::get_db] findMaster $cell]
    if {$master ne "NULL" && ![$master isBlock]} {
      set synthesized_area [expr {$synthesized_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
}
close $netlist
set start [expr {100.0 * ($synthesized_area + $macro_area) / $core_area}]
set placed [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization: %.1f%% at the start (%.0f um2 synthesized, %.0f um2 macros), %.1f%% placed" \
  $start $synthesized_area $macro_area $placed]
if {$::env(DIE_SIZE) eq "" && abs($start - $::env(CORE_UTILIZATION)) > 1.0} {
  fail [format "starting utilization %.1f%%, not %s%%" $start $::env(CORE_UTILIZATION)]
}

# macros: rows, lanes, orientation and facing pins
set middle_x [expr {($die_lx + $die_ux) / 2}]
set middle_y [expr {($die_ly + $die_uy) / 2}]
set lane_place {0 {north west} 1 {north east} 2 {south west} 3 {south east}}
set macro_info {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set lx [um [$box xMin]]
  set ly [um [$box yMin]]
  set ux [um [$box xMax]]
  set uy [um [$box yMax]]
  set row [expr {$ly > $middle_y ? "north" : "south"}]
  set half [expr {($lx + $ux) / 2 < $middle_x ? "west" : "east"}]
  set orient [$inst getOrient]
  if {![regexp {g_lane\\?\[(\d+)\\?\]} $name -> lane]} {
    fail "macro $name belongs to no lane"
    continue
  }
  if {[dict get $lane_place $lane] ne [list $row $half]} {
    fail "macro $name of lane $lane lies in the $row $half"
  }
  if {$row eq "north" && ($orient ni {R0 MY} || $core_uy - $uy > 0.05)} {
    fail "north macro $name is $orient, [format %.3f [expr {$core_uy - $uy}]] um below the core edge"
  }
  if {$row eq "south" && ($orient ni {MX R180} || $ly - $core_ly > 0.05)} {
    fail "south macro $name is $orient, [format %.3f [expr {$ly - $core_ly}]] um above the core edge"
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    dict set pins [$mterm getName] [list [um $x] [um $y]]
  }
  lassign [dict get $pins clk] clock_x clock_y
  lassign [dict get $pins {rd_out[0]}] read_x read_y
  set pin_side [expr {$clock_x < ($lx + $ux) / 2 ? "west" : "east"}]
  if {($row eq "north" && $read_y > $clock_y) || ($row eq "south" && $read_y < $clock_y)} {
    fail "macro $name has its read data away from the core"
  }
  set table [expr {[string match -nocase "*$::env(PASID_MACRO_MATCH)*" $name] ? "pasid" : [[$inst getMaster] getName]}]
  dict set macro_info $name [list $row $lane $table $pin_side $lx $ly $ux $uy]
  foreach layer [lsort -unique [lmap obstruction [[$inst getMaster] getObstructions] {[$obstruction getTechLayer] getName}]] {
    if {$layer ni {M1 M2 M3 M4}} {
      fail "macro $name blocks $layer"
    }
  }
}

# each pin edge faces a partner of the same table across a channel
set channels {}
dict for {name info} $macro_info {
  lassign $info row lane table pin_side lx ly ux uy
  set partner ""
  set distance 1e9
  dict for {other other_info} $macro_info {
    lassign $other_info other_row other_lane other_table other_side olx oly oux ouy
    if {$other eq $name || $other_row ne $row} {
      continue
    }
    if {$pin_side eq "east" && $olx >= $ux && $olx - $ux < $distance} {
      set partner $other
      set distance [expr {$olx - $ux}]
    }
    if {$pin_side eq "west" && $oux <= $lx && $lx - $oux < $distance} {
      set partner $other
      set distance [expr {$lx - $oux}]
    }
  }
  if {$partner eq ""} {
    fail "macro $name has no partner across its pin channel"
    continue
  }
  lassign [dict get $macro_info $partner] other_row other_lane other_table other_side olx oly oux ouy
  if {$other_side eq $pin_side || $other_lane != $lane || $other_table ne $table} {
    fail "macro $name faces $partner, which is not its mirrored partner"
  }
  if {$distance < 2 * $::env(MACRO_HALO)} {
    fail [format "channel beside %s is %.2f um" $name $distance]
  }
  if {$pin_side eq "east"} {
    lappend channels [list $ux $ly $olx $uy]
  }
}
puts "macros: [llength $macros] in two rows, [llength $channels] pin channels"

# keep-outs: halos and channels hold no cells
set keepouts $channels
foreach inst $macros {
  set box [$inst getBBox]
  set halo [expr {$::env(MACRO_HALO) - 0.01}]
  lappend keepouts [list [expr {[um [$box xMin]] - $halo}] [expr {[um [$box yMin]] - $halo}] \
    [expr {[um [$box xMax]] + $halo}] [expr {[um [$box yMax]] + $halo}]]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$inst getBBox]
  set cell [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  if {[lindex $cell 3] < $core_ly + 44.5 || [lindex $cell 1] > $core_uy - 44.5} {
    foreach keepout $keepouts {
      if {[overlaps $cell $keepout]} {
        if {[incr intruders] <= 5} {
          fail "cell [$inst getName] lies in a macro keep-out"
        }
        break
      }
    }
  }
}
if {$intruders > 5} {
  fail "$intruders cells lie in macro keep-outs"
}

# pins: sides, layers, bit order, centre band and south gap
set band_low $die_ly
set band_high $die_uy
set gap_low $die_lx
set gap_high $die_ux
dict for {name info} $macro_info {
  lassign $info row lane table pin_side lx ly ux uy
  if {$row eq "north"} {
    set band_high [expr {min($band_high, $ly)}]
  } else {
    set band_low [expr {max($band_low, $uy)}]
    if {$ux <= $middle_x} {
      set gap_low [expr {max($gap_low, $ux)}]
    } else {
      set gap_high [expr {min($gap_high, $lx)}]
    }
  }
}
set edges {west {} east {} south {}}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    fail "port $name has [llength $bpins] pins"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[string match $::env(WEST_PORTS) $name]} {
    set edge west
    set ok [expr {[um [$box xMin]] == $die_lx && $layer in $::env(SIDE_PIN_LAYERS) && $y > $band_low && $y < $band_high}]
    set position $y
  } elseif {[string match $::env(EAST_PORTS) $name]} {
    set edge east
    set ok [expr {[um [$box xMax]] == $die_ux && $layer in $::env(SIDE_PIN_LAYERS) && $y > $band_low && $y < $band_high}]
    set position $y
  } else {
    set edge south
    set ok [expr {[um [$box yMin]] == $die_ly && $layer in $::env(SOUTH_PIN_LAYERS) && $x >= $gap_low && $x <= $gap_high}]
    set position $x
  }
  if {!$ok} {
    fail [format "port %s on %s at (%.3f %.3f) is off its %s place" $name $layer $x $y $edge]
  }
  dict lappend edges $edge [list $name $position $layer]
}
dict for {edge pins} $edges {
  set previous ""
  set buses {}
  foreach pin [lsort -real -index 1 $pins] {
    lassign $pin name position layer
    if {$layer eq $previous} {
      fail "$edge pins do not alternate layers at $name"
    }
    set previous $layer
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      dict lappend buses $base $bit
    }
  }
  dict for {base bits} $buses {
    if {$bits ne [lsort -integer $bits]} {
      fail "$edge pins of $base are not in bit order"
    }
  }
  puts "pins: [llength $pins] on the $edge edge"
}

# scan chains
proc driver_of {net} {
  if {[dict exists $::drivers $net]} {
    return [dict get $::drivers $net]
  }
  set driver ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      break
    }
  }
  dict set ::drivers $net $driver
  return $driver
}
set drivers {}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc clock_of {inst} {
  if {[dict exists $::clocks $inst]} {
    return [dict get $::clocks $inst]
  }
  set clock [trace_clock $inst]
  dict set ::clocks $inst $clock
  return $clock
}
set clocks {}

proc trace_clock {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match *dbBTerm* $driver]} {
      return [$driver getName]
    }
    set cell [$driver getInst]
    set iterm [$cell findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$cell findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# scan inputs and the next chain element behind a net, through repeaters
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found $inst
    } elseif {[is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [concat $found [scan_loads [$output getNet]]]
        }
      }
    }
  }
  return $found
}

proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $port]} {
          return 1
        }
      }
    }
  }
  return 0
}

proc register_name {inst} {
  set name [lindex [split [$inst getName] {$}] 0]
  set name [lindex [split $name .] end]
  regsub {\\?\[\d+\\?\]$} $name {} name
  return $name
}

# a synchronizer's first stage takes its data straight from a register of another clock
proc first_stage {inst clock} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "" || [string match *dbBTerm* $driver]} {
      return 0
    }
    set source [$driver getInst]
    if {[$source findITerm CLK] ne "NULL"} {
      return [expr {[clock_of $source] ne $clock}]
    }
    if {![is_repeater $source]} {
      return 0
    }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

# used spares, from the list that a metal-only revision writes
set used_spares {}
set spare_list ""
if {[info exists ::env(SPARES_USED)]} {
  set spare_list $::env(SPARES_USED)
}
if {$spare_list ne ""} {
  if {[catch {open $spare_list} channel]} {
    fail "spare list $spare_list cannot be read"
    set lines {}
  } else {
    set lines [split [string map {\r {}} [read $channel]] \n]
    close $channel
    if {[lindex $lines 0] ne "group\tinstance\tcell\tfunction"} {
      fail "spare list $spare_list does not begin with the header line group instance cell function"
      set lines {}
    }
  }
  set listed {}
  set used_cells 0
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    if {[string trim $line] eq ""} {
      continue
    }
    set fields [lmap field [split $line \t] {string trim $field}]
    lassign $fields group name cell function
    if {[llength $fields] != 4 || "" in $fields} {
      fail "spare list $spare_list line $number does not hold four tab-separated fields"
      continue
    }
    set inst [$block findInst $name]
    if {$name in $listed} {
      fail "spare list $spare_list line $number names $name again"
    } elseif {$inst eq "NULL"} {
      fail "spare list $spare_list line $number names $name, which is not in the design"
    } elseif {![regexp {^spare_(.+)_(\d+)$} $name -> spare_group]} {
      fail "spare list $spare_list line $number names $name, which is not a spare cell"
    } elseif {$spare_group ne $group} {
      fail "spare list $spare_list line $number names $name, which is not in group $group"
    } elseif {[[$inst getMaster] getName] ne $cell} {
      fail "spare list $spare_list line $number names $name as $cell, but it is [[$inst getMaster] getName]"
    } else {
      incr used_cells
      if {[string match SDFH* $cell]} {
        dict set used_spares $inst 0
      }
    }
    lappend listed $name
  }
  puts "spare list: $used_cells cells, [dict size $used_spares] of them flip-flops"
}

# the net behind a scan enable pin through repeaters, and whether they invert it
proc enable_source {inst} {
  set net [[$inst findITerm SE] getNet]
  set inversions 0
  for {set depth 0} {$depth < 100 && $net ne "NULL" && $net ne $::enable} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "" || [string match *dbBTerm* $driver] || ![is_repeater [$driver getInst]]} {
      break
    }
    if {[regexp {^(INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      incr inversions
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list $net [expr {$inversions % 2}]]
}

proc tied_low {inst} {
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [driver_of $net]
  return [expr {$driver ne "" && ![string match *dbBTerm* $driver] && [string match TIELO* [[[$driver getInst] getMaster] getName]]}]
}

# unused spare flip-flops have their scan inputs tied low and belong to no chain, used ones join the chains
set scan_flops {}
set plain_flops 0
set spare_flops 0
set unused_spares {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && [string match spare_* [$inst getName]] && ![dict exists $used_spares $inst]} {
    incr spare_flops
    dict set unused_spares $inst 0
  } elseif {[string match SDFH* $master]} {
    dict set scan_flops $inst 0
  } elseif {[regexp {^DFFH} $master] && [register_name $inst] ni $::env(SYNC_REGISTERS)} {
    incr plain_flops
    if {$plain_flops <= 5} {
      fail "flip-flop [$inst getName] has no scan twin"
    }
  }
}
set chain 0
foreach clock $::env(SCAN_CLOCKS) count $::env(SCAN_CHAINS) {
  set lengths {}
  for {set k 0} {$k < $count} {incr k} {
    set port [$block findBTerm "$::env(SCAN_IN)\[$chain\]"]
    set out "$::env(SCAN_OUT)\[$chain\]"
    set net [$port getNet]
    set length 0
    set last ""
    while {$net ne "NULL" && ![reaches_port $net $out]} {
      set next [scan_loads $net]
      if {[llength $next] != 1} {
        fail "chain $chain splits or stops after $length flip-flops"
        break
      }
      set inst [lindex $next 0]
      if {[dict exists $unused_spares $inst] && ![dict get $unused_spares $inst]} {
        fail "chain $chain passes the unused spare [$inst getName]"
        dict set unused_spares $inst 1
        set net [[$inst findITerm QN] getNet]
        continue
      }
      if {![dict exists $scan_flops $inst] || [dict get $scan_flops $inst]} {
        fail "chain $chain passes [$inst getName] twice or through a plain cell"
        break
      }
      dict set scan_flops $inst 1
      if {[clock_of $inst] ne $clock} {
        fail "chain $chain on $clock holds [$inst getName] on [clock_of $inst]"
      }
      if {[register_name $inst] in $::env(SYNC_REGISTERS)} {
        fail "chain $chain holds the synchronizer flip-flop [$inst getName]"
      }
      set last $inst
      incr length
      set net [[$inst findITerm QN] getNet]
    }
    if {$last ne "" && [first_stage $last $clock]} {
      fail "chain $chain ends on [$last getName], the first stage of a synchronizer"
    }
    lappend lengths $length
    incr chain
  }
  set lengths [lsort -integer $lengths]
  puts "chains on $clock: [llength $lengths], $lengths"
  if {[lindex $lengths end] - [lindex $lengths 0] > $::env(CHAIN_SPREAD)} {
    fail "chains on $clock differ in length by more than $::env(CHAIN_SPREAD)"
  }
}
set unchained 0
dict for {inst used} $scan_flops {
  if {[dict exists $used_spares $inst]} {
    if {!$used} {
      fail "used spare [$inst getName] is in no chain"
    }
  } elseif {!$used} {
    incr unchained
  }
}
if {$unchained} {
  fail "$unchained scan flip-flops are in no chain"
}
if {$spare_flops} {
  puts "spare scan flip-flops outside the chains: $spare_flops"
}
set enable [$block findNet $::env(SCAN_ENABLE)]
foreach inst [dict keys $scan_flops] {
  if {[dict exists $used_spares $inst]} {
    continue
  }
  lassign [enable_source $inst] net inverted
  if {$net ne $enable || $inverted} {
    fail "scan enable of [$inst getName] does not come from $::env(SCAN_ENABLE) in its own polarity"
    break
  }
}
foreach inst [dict keys $used_spares] {
  lassign [enable_source $inst] net inverted
  if {[tied_low $inst]} {
    fail "scan enable of the used spare [$inst getName] is tied low"
  } elseif {$net ne $enable || $inverted} {
    fail "scan enable of the used spare [$inst getName] does not come from $::env(SCAN_ENABLE) in its own polarity"
  }
}
foreach inst [dict keys $unused_spares] {
  if {![tied_low $inst]} {
    fail "scan enable of the unused spare [$inst getName] is not tied low"
  }
}

# routing layers: signals up to the top signal layer, supplies on rails and top straps
set layers [[ord::get_db_tech] getLayers]
set names [lmap layer $layers {$layer getName}]
if {[lsearch $names $::env(MAX_ROUTING_LAYER)] > [lsearch $names M7] || $::env(TOP_POWER_LAYER) ne "M9"} {
  fail "routing settings reach $::env(MAX_ROUTING_LAYER) for signals and $::env(TOP_POWER_LAYER) for supplies"
}
set supply_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getWireShapeType] ne "DRCFILL"} {
        dict incr supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
foreach layer [dict keys $supply_layers] {
  if {$layer ni {M1 M2 M8 M9}} {
    fail "supply straps on $layer"
  }
}
set def [open $::env(CHECK_DEF)]
set in_nets 0
set signal_layers {}
while {[gets $def line] >= 0} {
  if {[regexp {^NETS\s} $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets} {
    foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW)\s+(M\d)} $line] {
      dict incr signal_layers $layer
    }
  }
}
close $def
foreach layer [dict keys $signal_layers] {
  if {[lsearch $names $layer] > [lsearch $names $::env(MAX_ROUTING_LAYER)]} {
    fail "signal wires on $layer"
  }
}
puts "signal wiring on {[lsort [dict keys $signal_layers]]}, supply straps on {[lsort [dict keys $supply_layers]]}"

if {$failures} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: pass"
exit 0
