set block [ord::get_db_block]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driven_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc sinks_below {net} {
  set flops {}
  set cells {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} {
      continue
    }
    if {[string match SDFH* $master]} {
      lappend flops $inst
    } elseif {[regexp {^(BUF|INV|CKINV|ICG)} $master] && [driven_net $inst] ne "NULL"} {
      lappend cells $inst
    }
  }
  return [list $flops $cells]
}

# centre of the scan flip-flops under a clock cell, and their count
proc subtree_centre {inst} {
  if {[dict exists $::centres $inst]} {
    return [dict get $::centres $inst]
  }
  lassign [sinks_below [driven_net $inst]] flops cells
  set x 0.0
  set y 0.0
  set count 0
  foreach flop $flops {
    lassign [center $flop] fx fy
    set x [expr {$x + $fx}]
    set y [expr {$y + $fy}]
    incr count
  }
  foreach cell $cells {
    lassign [subtree_centre $cell] cx cy n
    set x [expr {$x + $cx * $n}]
    set y [expr {$y + $cy * $n}]
    incr count $n
  }
  if {$count} {
    set centre [list [expr {$x / $count}] [expr {$y / $count}] $count]
  } else {
    set centre [concat [center $inst] 0]
  }
  dict set ::centres $inst $centre
  return $centre
}
set centres {}

# depth first down the clock tree, so that neighbours on a chain share their clock buffers;
# each branch is entered nearest to where the chain stands, judged by the centre of its flip-flops
proc tree_order {net} {
  lassign [sinks_below $net] flops cells
  set points {}
  foreach flop $flops {
    lappend points [concat [list $flop] [center $flop]]
  }
  foreach cell $cells {
    lappend points [concat [list $cell] [lrange [subtree_centre $cell] 0 1]]
  }
  set order {}
  while {[llength $points]} {
    set best 0
    set distance 1e18
    set index 0
    foreach point $points {
      lassign $point inst x y
      set d [expr {abs($x - $::chain_x) + abs($y - $::chain_y)}]
      if {$d < $distance} {
        set best $index
        set distance $d
      }
      incr index
    }
    set inst [lindex $points $best 0]
    set points [lreplace $points $best $best]
    if {$inst in $flops} {
      lassign [center $inst] ::chain_x ::chain_y
      lappend order $inst
    } else {
      set order [concat $order [tree_order [driven_net $inst]]]
    }
  }
  return $order
}

# the net behind a scan input port and its input buffers
proc head_net {port} {
  set net [[$::block findBTerm $port] getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    if {[llength $loads] != 1 || ![regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      return $net
    }
    set net [driven_net [[lindex $loads 0] getInst]]
  }
}

# the pin that takes the chain end: the scan output port, or the first of the buffers that serve it alone
proc tail_pin {port} {
  set bterm [$::block findBTerm $port]
  set pin $bterm
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    set loads [expr {$loads + [llength [$net getBTerms]]}]
    if {$driver eq "" || $loads != 1 || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      return $pin
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set pin $iterm
        set net [$iterm getNet]
      }
    }
  }
  return $pin
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    dict set scan_flops $inst 1
  }
}

set heads {}
set tails {}
set chains [expr [join $::env(SCAN_CHAINS) +]]
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend heads [head_net "$::env(SCAN_IN)\[$chain\]"]
  lappend tails [tail_pin "$::env(SCAN_OUT)\[$chain\]"]
}
foreach inst [dict keys $scan_flops] {
  [$inst findITerm SI] disconnect
}
foreach tail $tails {
  $tail disconnect
}

set tail_master [[ord::get_db] findMaster $::env(SCAN_TAIL_BUFFER)]
set chain 0
set record [open $::env(PNR_DIR)/scan_chains.txt w]
foreach clock $::env(SCAN_CLOCKS) count $::env(SCAN_CHAINS) {
  set ::chain_x [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
  set ::chain_y [[$block getDieArea] yMin]
  set flops {}
  foreach inst [tree_order [[$block findBTerm $clock] getNet]] {
    if {[dict exists $scan_flops $inst] && [dict get $scan_flops $inst]} {
      lappend flops $inst
      dict set scan_flops $inst 0
    }
  }
  set total [llength $flops]
  for {set k 0} {$k < $count} {incr k} {
    set order [lrange $flops [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
    set previous [lindex $heads $chain]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    # the chain end may lie far from its port: a buffer beside it keeps that wire off the functional net
    set buffer [odb::dbInst_create $block $tail_master scan_tail_buffer_$chain]
    set tail_net [odb::dbNet_create $block scan_tail_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $tail_net
    [lindex $tails $chain] connect $tail_net
    $buffer setLocation {*}[[lindex $order end] getLocation]
    $buffer setPlacementStatus PLACED
    puts $record "chain $chain clock $clock length [llength $order]"
    foreach inst $order {
      puts $record "  [$inst getName]"
    }
    incr chain
  }
}
close $record

set unchained [llength [lmap inst [dict keys $scan_flops] {expr {[dict get $scan_flops $inst] ? $inst : [continue]}}]]
if {$unchained} {
  error "$unchained scan flip-flops lie on no clock tree of $::env(SCAN_CLOCKS)"
}

# buffers that served only the old chain order now drive nothing
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set net [driven_net $inst]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set again 1
    }
  }
}
puts "scan: $chain chains stitched again in the order of the clock trees, $removed buffers removed"
