set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R]
set clock_net [$block findNet [lindex $::env(SCAN_CLOCKS) 0]]

# the band between the macro rows
set band_low [expr {[$die yMin] + round($::env(CORE_MARGIN) * $dbu)}]
set band_high [expr {[$die yMax] - round($::env(CORE_MARGIN) * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] > $die_middle} {
    set band_high [expr {min($band_high, [$box yMin] - $halo)}]
  } else {
    set band_low [expr {max($band_low, [$box yMax] + $halo)}]
  }
}
set band_left [expr {[$die xMin] + round($::env(CORE_MARGIN) * $dbu)}]
set band_right [expr {[$die xMax] - round($::env(CORE_MARGIN) * $dbu)}]

# group places: a regular grid over the band, then the quarters of the edit network
set places {}
set columns $::env(SPARE_GRID_COLUMNS)
set rows $::env(SPARE_GRID_ROWS)
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$band_left + ($band_right - $band_left) * (2 * $column + 1) / (2 * $columns)}]
    set y [expr {$band_low + ($band_high - $band_low) * (2 * $row + 1) / (2 * $rows)}]
    lappend places [list grid$row$column $x $y]
  }
}

set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[string match $::env(SPARE_EDIT_CELLS) [$inst getName]] && [$inst isPlaced]} {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
}
if {[llength $xs] == 0} {
  error "no placed cell matches $::env(SPARE_EDIT_CELLS)"
}
set edit_lx [tcl::mathfunc::min {*}$xs]
set edit_ux [tcl::mathfunc::max {*}$xs]
set edit_ly [tcl::mathfunc::min {*}$ys]
set edit_uy [tcl::mathfunc::max {*}$ys]
foreach {quarter fx fy} {0 1 1 1 3 1 2 1 3 3 3 3} {
  set x [expr {$edit_lx + ($edit_ux - $edit_lx) * $fx / 4}]
  set y [expr {$edit_ly + ($edit_uy - $edit_ly) * $fy / 4}]
  lappend places [list edit$quarter $x $y]
}

# each group: gates for a control term, two scan flip-flops for a register stage or a counter bit.
# the gates are held from repair, the flip-flops join the clock tree with their inputs tied low
set gates 0
set flops 0
foreach place $places {
  lassign $place group x y
  set tie [odb::dbInst_create $block $tie_master "spare_${group}_tie"]
  set tie_net [odb::dbNet_create $block "spare_${group}_low"]
  [$tie findITerm L] connect $tie_net
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set held [list $tie]

  set index 0
  foreach entry $::env(SPARE_GROUP) {
    lassign [split $entry :] master_name count
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "no cell $master_name"
    }
    for {set k 0} {$k < $count} {incr k} {
      set spare [odb::dbInst_create $block $master "spare_${group}_$index"]
      foreach iterm [$spare getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect $tie_net
        }
      }
      $spare setLocation $x $y
      $spare setPlacementStatus PLACED
      if {[$master findMTerm CLK] ne "NULL"} {
        incr flops
      } else {
        lappend held $spare
        incr gates
      }
      incr index
    }
  }
  foreach spare $held {
    set_dont_touch [get_cells [$spare getName]]
  }
  set_dont_touch [get_nets "spare_${group}_low"]
}
global_connect
puts "spare groups: [llength $places], $gates gates and $flops flip-flops"
