read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

proc pin_list {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}

proc write_names {path names} {
  set out [open $path w]
  foreach name [lsort $names] {
    puts $out $name
  }
  close $out
}

# frozen pin lists and cells
read_def $::env(TOUCHED_FROZEN_DEF)
set frozen_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set frozen_nets [$net getName] [pin_list $net]
  }
}
set frozen_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set frozen_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
odb::dbChip_destroy [[ord::get_db] getChip]

# nets whose pins changed or that are new, and every net on a new or changed cell
read_def $::env(TOUCHED_ECO_DEF)
set block [ord::get_db_block]
set touched {}
set changed_pins 0
set new_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $frozen_nets $name]} {
    dict set touched $name 1
    incr new_nets
  } elseif {[dict get $frozen_nets $name] ne [pin_list $net]} {
    dict set touched $name 1
    incr changed_pins
  }
}
set new_cells 0
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $frozen_cells $name]} {
    incr new_cells
  } elseif {[dict get $frozen_cells $name] ne $now} {
    incr changed_cells
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
set removed [lmap name [dict keys $frozen_nets] {expr {[$block findNet $name] eq "NULL" ? $name : [continue]}}]
set in_frozen [lmap name [dict keys $touched] {expr {[dict exists $frozen_nets $name] ? $name : [continue]}}]

write_names $::env(TOUCHED_DIR)/touched.txt [dict keys $touched]
write_names $::env(TOUCHED_DIR)/touched_frozen.txt $in_frozen
write_names $::env(TOUCHED_DIR)/removed.txt $removed
puts "touched: [dict size $touched] nets ($changed_pins with changed pins, $new_nets new,\
  the rest on $new_cells new and $changed_cells changed cells), [llength $in_frozen] of them in the frozen database,\
  [llength $removed] frozen nets removed"
