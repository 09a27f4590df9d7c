read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(CUT_DEF)
set block [ord::get_db_block]

# the new nets of the change, by name, that are routed and reach three or more cell pins
set candidates {}
foreach net [$block getNets] {
  if {[string match "$::env(CUT_PREFIX)*" [$net getName]] && [$net getWire] ne "NULL" && [llength [$net getITerms]] >= 3} {
    lappend candidates [list [$net getName] $net]
  }
}
set candidates [lmap pair [lsort -index 0 $candidates] {lindex $pair 1}]
if {[llength $candidates] < 2} {
  error "fewer than two routed nets named $::env(CUT_PREFIX)* with three or more cell pins"
}

# one load pin leaves its net, its wire stays
set net [lindex $candidates 0]
set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
if {![llength $loads]} {
  error "[$net getName] has no load pin"
}
set iterm [lindex $loads 0]
set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
$iterm disconnect
puts "$pin taken off [$net getName], its wire kept"

# a 2 um stub on M2 from the first via landing there, on the next net that has one
set m2 [[[ord::get_db] getTech] findLayer M2]
set point ""
foreach net [lrange $candidates 1 end] {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set point ""
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op == $::odb::dbWireDecoder_POINT} {
      set point [$decoder getPoint]
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA && [[$decoder getTechVia] getTopLayer] eq $m2} {
      break
    }
  }
  if {$op != $::odb::dbWireDecoder_END_DECODE} {
    break
  }
  set point ""
}
if {$point eq ""} {
  error "no other routed net named $::env(CUT_PREFIX)* has a via up to M2"
}
lassign $point x y
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath $m2 ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 2 * [$block getDbUnitsPerMicron]}] $y
$encoder end
puts "stub on [$net getName] from $x $y, 2 um east on M2"

write_def $::env(CUT_COPY)
