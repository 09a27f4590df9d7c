set_thread_count $::env(PNR_THREADS)
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(REVISION_START_DEF)
set block [ord::get_db_block]

# connections of the plan
set changed {}
set branches [dict create]
set new_pins [dict create]
set plan [open $::env(REVISION_PLAN)]
while {[gets $plan line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} {
    continue
  }
  set words [split $line]
  switch [lindex $words 0] {
    new_net {
      odb::dbNet_create $block [lindex $words 1]
    }
    connect {
      lassign $words -> inst_name pin net_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "no instance $inst_name"
      }
      set iterm [$inst findITerm $pin]
      set net [$block findNet $net_name]
      if {$iterm eq "NULL" || $net eq "NULL"} {
        error "no pin $inst_name/$pin or no net $net_name"
      }
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
      dict lappend new_pins $net_name $iterm
    }
    changed_net {
      lappend changed [lindex $words 1]
    }
    branch_net {
      dict set branches [lindex $words 1] [lrange $words 2 3]
    }
    check_box {
    }
    default {
      error "unknown plan line: $line"
    }
  }
}
close $plan
puts "plan applied: [llength $changed] nets routed anew, [dict size $branches] kept with a branch"
if {![info exists ::env(REVISION_ROUTED_DEF)]} {
  write_def $::env(REVISION_EDITED_DEF)
  exit
}

# every other wire is held: its shapes become special wiring, which the router neither moves nor rips up
proc hold_wires {net {special 1}} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  set count 0
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr count
    }
  }
  odb::dbWire_destroy $wire
  if {$special} {
    $net setSpecial
  }
  return $count
}

set held_nets 0
set held_shapes 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {$name in $changed} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    continue
  }
  if {[dict exists $branches $name]} {
    continue
  }
  set shapes [hold_wires $net]
  if {$shapes} {
    incr held_nets
    incr held_shapes $shapes
  }
}

# a kept net holds its wires as its own special wiring and keeps only its anchor and its new pins, so that
# the router draws a branch from the anchor beside the held wires; the branch joins the net's wires when the
# revision's DEF is spliced
dict for {name anchor} $branches {
  set net [$block findNet $name]
  lassign $anchor inst_name pin
  set anchor_iterm [[$block findInst $inst_name] findITerm $pin]
  if {[$anchor_iterm getNet] ne $net} {
    error "anchor $inst_name/$pin is not on $name"
  }
  if {![dict exists $new_pins $name]} {
    error "$name has no new pin"
  }
  set keep [concat [list $anchor_iterm] [dict get $new_pins $name]]
  foreach iterm [$net getITerms] {
    if {$iterm ni $keep} {
      $iterm disconnect
    }
  }
  incr held_shapes [hold_wires $net 0]
  incr held_nets
}
puts "held: $held_nets nets, $held_shapes shapes"

# blockages where a pass before left a marker of the router's rule check on a new wire: the router does not
# hold every end-of-line and corner rule against held special wiring, and its check of the spliced DEF does
if {[info exists ::env(REVISION_BLOCKAGES)] && [file exists $::env(REVISION_BLOCKAGES)]} {
  set dbu [$block getDbUnitsPerMicron]
  set file [open $::env(REVISION_BLOCKAGES)]
  set count 0
  while {[gets $file line] >= 0} {
    lassign $line layer_name x1 y1 x2 y2
    set layer [[ord::get_db_tech] findLayer $layer_name]
    odb::dbObstruction_create $block $layer [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    incr count
  }
  close $file
  puts "blockages: $count"
}

# the changed and new nets on M2 to M5 only
set_routing_layers -signal $::env(REVISION_BOTTOM_LAYER)-$::env(REVISION_TOP_LAYER)
global_route -verbose
detailed_route -bottom_routing_layer $::env(REVISION_BOTTOM_LAYER) -top_routing_layer $::env(REVISION_TOP_LAYER) \
  -output_drc $::env(REVISION_DRC_REPORT) -verbose 1
write_def $::env(REVISION_ROUTED_DEF)
