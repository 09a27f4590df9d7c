source flow/open.tcl
read_db $::env(PNR_DIR)/electrical.odb
set ::clock_tree_built 1
read_constraints
source $::env(RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)

# an M1 wire or patch of the router that crosses a narrow bar of a cell pin covers the cell's
# own V0 under the bar on every side, and the kit's deck then fails V0.M1.AUX.3, which wants an
# edge of each V0 flush with the M1 outline. The router sees neither V0 nor that rule.
proc crosses_bar {shapes bar} {
  lassign $bar bar_x0 bar_y0 bar_x1 bar_y1
  if {$bar_x1 - $bar_x0 >= $bar_y1 - $bar_y0} {
    set across {1 3}
    set along {0 2}
  } else {
    set across {0 2}
    set along {1 3}
  }
  set low [lindex $bar [lindex $across 0]]
  set high [lindex $bar [lindex $across 1]]
  set start [lindex $bar [lindex $along 0]]
  set end [lindex $bar [lindex $along 1]]
  set below {}
  set above {}
  foreach shape $shapes {
    set shape_low [lindex $shape [lindex $across 0]]
    set shape_high [lindex $shape [lindex $across 1]]
    set shape_start [lindex $shape [lindex $along 0]]
    set shape_end [lindex $shape [lindex $along 1]]
    if {$shape_end <= $start || $shape_start >= $end} {
      continue
    }
    if {$shape_low < $low && $shape_high >= $low} {
      lappend below [list $shape_start $shape_end]
    }
    if {$shape_high > $high && $shape_low <= $high} {
      lappend above [list $shape_start $shape_end]
    }
  }
  foreach lower $below {
    foreach upper $above {
      if {[lindex $lower 1] > [lindex $upper 0] && [lindex $upper 1] > [lindex $lower 0]} {
        return 1
      }
    }
  }
  return 0
}

# nets whose router shapes on M1 cross a pin bar of their own
proc nets_across_pins {block} {
  set shape [odb::dbShape]
  set walker [odb::dbWireShapeItr]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    set shapes {}
    $walker begin [$net getWire]
    while {[$walker next $shape]} {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M1"} {
        lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    if {![llength $shapes]} {
      continue
    }
    foreach iterm [$net getITerms] {
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        if {[$layer getName] ne "M1"} {
          continue
        }
        if {[crosses_bar $shapes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]} {
          set inst [$iterm getInst]
          puts "M1 across [$inst getName]/[[$iterm getMTerm] getName] ([[$inst getMaster] getName]), net [$net getName]"
          lappend nets $net
        }
      }
    }
  }
  return [lsort -unique $nets]
}

set block [ord::get_db_block]
set nets [nets_across_pins $block]
puts "nets with M1 across a pin bar: [llength $nets]"

# route those nets again above M1, where the router draws only the pin vias
if {[llength $nets]} {
  global_route -start_incremental
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(PNR_DIR)/repair_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -or_seed $::env(ROUTE_SEED)
} else {
  close [open $::env(PNR_DIR)/repair_drc.rpt w]
}
run_hook detailed_route_end
report_stage
save_stage repair

set report [open $::env(PNR_DIR)/repair_drc.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
if {$markers > 0} {
  error "the repair's routing left $markers markers in repair_drc.rpt"
}
set left [llength [nets_across_pins $block]]
if {$left > 0} {
  error "$left nets still have M1 across a pin bar"
}
