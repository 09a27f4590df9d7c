read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(CUT_DEF)
set block [ord::get_db_block]

proc routed_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL" || [llength [$net getITerms]] < 3} {
    error "$name is not a routed net with three or more cell pins"
  }
  return $net
}

# one load pin leaves its net, its wire stays
set net [routed_net $::env(CUT_NET)]
set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
if {![llength $loads]} {
  error "[$net getName] has no load pin"
}
set iterm [lindex $loads 0]
set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
$iterm disconnect
puts "$pin taken off [$net getName], its wire kept"

# a 2 um stub on M2 from the first via landing there
set net [routed_net $::env(STUB_NET)]
set m2 [[[ord::get_db] getTech] findLayer M2]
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
if {$op == $::odb::dbWireDecoder_END_DECODE} {
  error "[$net getName] has no via up to M2"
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
