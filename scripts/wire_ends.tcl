if {[info exists ::env(WIRE_DB)] && $::env(WIRE_DB) ne ""} {
  read_db $::env(WIRE_DB)
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_def $::env(WIRE_DEF)
}
set start_time [clock milliseconds]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit [expr {[info exists ::env(WIRE_LIMIT)] ? $::env(WIRE_LIMIT) : 50}]

# shapes are looked up in squares of 1 um
set grid $dbu

set decoder [odb::dbWireDecoder]
set opcodes {}
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
  dict set opcodes [set ::odb::dbWireDecoder_$name] $name
}

proc um {value} {
  format %.3f [expr {$value / double($::dbu)}]
}

proc place {orient x0 y0 x y} {
  switch $orient {
    R0 {list [expr {$x0 + $x}] [expr {$y0 + $y}]}
    R90 {list [expr {$x0 - $y}] [expr {$y0 + $x}]}
    R180 {list [expr {$x0 - $x}] [expr {$y0 - $y}]}
    R270 {list [expr {$x0 + $y}] [expr {$y0 - $x}]}
    MY {list [expr {$x0 - $x}] [expr {$y0 + $y}]}
    MYR90 {list [expr {$x0 - $y}] [expr {$y0 - $x}]}
    MX {list [expr {$x0 + $x}] [expr {$y0 - $y}]}
    MXR90 {list [expr {$x0 + $y}] [expr {$y0 + $x}]}
    default {error "orientation $orient"}
  }
}

# via landings per routing layer, relative to the via origin
set landings {}
proc via_landings {via} {
  if {![dict exists $::landings $via]} {
    set boxes {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        continue
      }
      set name [$layer getName]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[dict exists $boxes $name]} {
        lassign [dict get $boxes $name] xl yl xh yh
        set rect [list [expr {min($xl, [$box xMin])}] [expr {min($yl, [$box yMin])}] \
          [expr {max($xh, [$box xMax])}] [expr {max($yh, [$box yMax])}]]
      }
      dict set boxes $name $rect
    }
    if {[dict size $boxes] != 2} {
      error "via [$via getName] lands on [dict size $boxes] routing layers"
    }
    dict set ::landings $via $boxes
  }
  return [dict get $::landings $via]
}

# the decoder's rect reader takes reference arguments that Tcl cannot pass, so patch offsets
# are read from the wire's own data, where opcode 14 marks a rect and four operands (11) follow
proc wire_rects {wire} {
  set rects {}
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    if {([$wire getOpcode $i] & 31) != 14} {
      continue
    }
    set rect {}
    for {set k 0} {$k < 4} {incr k} {
      if {$k > 0 && ([$wire getOpcode [expr {$i + $k}]] & 31) != 11} {
        error "rect at $i without its four offsets"
      }
      lappend rect [$wire getData [expr {$i + $k}]]
    }
    lappend rects $rect
    incr i 3
  }
  return $rects
}

proc layer_width {layer rule} {
  if {$rule ne "NULL"} {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL"} {
      return [$layer_rule getWidth]
    }
  }
  return [$layer getWidth]
}

# shapes: layer, box, group; probes: layer, box, shape it belongs to, kind, point
proc add_shape {layer xl yl xh yh group} {
  lappend ::shapes [list $layer $xl $yl $xh $yh $group]
  return [expr {[llength $::shapes] - 1}]
}

proc add_probe {layer xl yl xh yh own kind x y} {
  lappend ::probes [list $layer $xl $yl $xh $yh $own $kind $x $y]
}

proc add_segment {layer width x1 y1 e1 x2 y2 e2} {
  set half [expr {$width / 2}]
  set name [$layer getName]
  set group [incr ::groups]
  if {$x1 == $x2 && $y1 == $y2} {
    set e [expr {max($e1, $e2)}]
    add_shape $name [expr {$x1 - $e}] [expr {$y1 - $e}] [expr {$x1 + $e}] [expr {$y1 + $e}] $group
    return
  }
  if {$y1 == $y2} {
    if {$x1 > $x2} {
      lassign [list $x2 $e2 $x1 $e1] x1 e1 x2 e2
    }
    set own [add_shape $name [expr {$x1 - $e1}] [expr {$y1 - $half}] [expr {$x2 + $e2}] [expr {$y1 + $half}] $group]
    add_probe $name [expr {$x1 - $e1}] [expr {$y1 - $half}] $x1 [expr {$y1 + $half}] $own end $x1 $y1
    add_probe $name $x2 [expr {$y1 - $half}] [expr {$x2 + $e2}] [expr {$y1 + $half}] $own end $x2 $y1
  } elseif {$x1 == $x2} {
    if {$y1 > $y2} {
      lassign [list $y2 $e2 $y1 $e1] y1 e1 y2 e2
    }
    set own [add_shape $name [expr {$x1 - $half}] [expr {$y1 - $e1}] [expr {$x1 + $half}] [expr {$y2 + $e2}] $group]
    add_probe $name [expr {$x1 - $half}] [expr {$y1 - $e1}] [expr {$x1 + $half}] $y1 $own end $x1 $y1
    add_probe $name [expr {$x1 - $half}] $y2 [expr {$x1 + $half}] [expr {$y2 + $e2}] $own end $x1 $y2
  } else {
    error "diagonal segment on $name from $x1 $y1 to $x2 $y2"
  }
}

proc add_via {via x y} {
  set group [incr ::groups]
  dict for {name box} [via_landings $via] {
    lassign $box xl yl xh yh
    set own [add_shape $name [expr {$x + $xl}] [expr {$y + $yl}] [expr {$x + $xh}] [expr {$y + $yh}] $group]
    add_probe $name [expr {$x + $xl}] [expr {$y + $yl}] [expr {$x + $xh}] [expr {$y + $yh}] $own via $x $y
  }
}

proc read_wire {net} {
  set wire [$net getWire]
  set rule [$net getNonDefaultRule]
  set decoder $::decoder
  $decoder begin $wire
  set rects ""
  set rect_count 0
  set point ""
  set layer NULL
  while {1} {
    set op [dict get $::opcodes [$decoder next]]
    switch $op {
      PATH {
        set layer [$decoder getLayer]
        set width [layer_width $layer $rule]
        set point ""
      }
      POINT - POINT_EXT {
        if {$op eq "POINT"} {
          lassign [$decoder getPoint] x y
          set ext [expr {$width / 2}]
        } else {
          lassign [$decoder getPoint_ext] x y ext
        }
        if {$point ne ""} {
          add_segment $layer $width {*}$point $x $y $ext
        }
        set point [list $x $y $ext]
      }
      VIA - TECH_VIA {
        if {$point eq ""} {
          error "via without a point"
        }
        lassign $point x y
        add_via [expr {$op eq "VIA" ? [$decoder getVia] : [$decoder getTechVia]}] $x $y
        set layer [$decoder getLayer]
        set width [layer_width $layer $rule]
        set point [list $x $y [expr {$width / 2}]]
      }
      RECT {
        if {$rects eq ""} {
          set rects [wire_rects $wire]
        }
        if {$point eq "" || $rect_count >= [llength $rects]} {
          error "rect without a point or without data"
        }
        lassign $point x y
        lassign [lindex $rects $rect_count] xl yl xh yh
        incr rect_count
        set name [$layer getName]
        set own [add_shape $name [expr {$x + $xl}] [expr {$y + $yl}] [expr {$x + $xh}] [expr {$y + $yh}] [incr ::groups]]
        add_probe $name [expr {$x + $xl}] [expr {$y + $yl}] [expr {$x + $xh}] [expr {$y + $yh}] $own patch \
          [expr {$x + ($xl + $xh) / 2}] [expr {$y + ($yl + $yh) / 2}]
      }
      ITERM - BTERM - RULE {
      }
      END_DECODE {
        break
      }
      default {
        error "wire holds a $op, which this check does not read"
      }
    }
  }
  if {$rects ne "" && $rect_count != [llength $rects]} {
    error "decoder gave $rect_count rects, the wire data [llength $rects]"
  }
}

# pin shapes of the net's instance and block terminals, one group per terminal
set master_pins {}
proc add_pins {net} {
  set pins 0
  foreach iterm [$net getITerms] {
    incr pins
    set group [incr ::groups]
    set mterm [$iterm getMTerm]
    if {![dict exists $::master_pins $mterm]} {
      set boxes {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
            lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
      dict set ::master_pins $mterm $boxes
    }
    set transform [[$iterm getInst] getTransform]
    set orient [$transform getOrient]
    lassign [$transform getOffset] x0 y0
    foreach box [dict get $::master_pins $mterm] {
      lassign $box name xl yl xh yh
      lassign [place $orient $x0 $y0 $xl $yl] ax ay
      lassign [place $orient $x0 $y0 $xh $yh] bx by
      add_shape $name [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}] $group
    }
  }
  foreach bterm [$net getBTerms] {
    incr pins
    set group [incr ::groups]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
          add_shape [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group
        }
      }
    }
  }
  return $pins
}

# boxes that only share an edge count as touching
proc touch {a b} {
  lassign $a al axl ayl axh ayh
  lassign $b bl bxl byl bxh byh
  expr {$al eq $bl && $axl <= $bxh && $bxl <= $axh && $ayl <= $byh && $byl <= $ayh}
}

proc cells {layer xl yl xh yh} {
  set keys {}
  for {set gx [expr {$xl / $::grid}]} {$gx <= $xh / $::grid} {incr gx} {
    for {set gy [expr {$yl / $::grid}]} {$gy <= $yh / $::grid} {incr gy} {
      lappend keys "$layer $gx $gy"
    }
  }
  return $keys
}

proc root {group} {
  while {[dict get $::parent $group] != $group} {
    set group [dict get $::parent $group]
  }
  return $group
}

# open ends, loose patches and pieces of one net
proc check_net {net} {
  set ::shapes {}
  set ::probes {}
  set ::groups 0
  set wired [expr {[$net getWire] ne "NULL"}]
  if {$wired} {
    read_wire $net
  }
  set wire_groups $::groups
  set pins [add_pins $net]

  set index {}
  set id 0
  foreach shape $::shapes {
    foreach key [cells {*}[lrange $shape 0 4]] {
      dict lappend index $key $id
    }
    incr id
  }

  set open {}
  foreach probe $::probes {
    lassign $probe layer xl yl xh yh own kind x y
    set reached 0
    foreach key [cells $layer $xl $yl $xh $yh] {
      if {![dict exists $index $key]} {
        continue
      }
      foreach id [dict get $index $key] {
        if {$id != $own && [touch $probe [lindex $::shapes $id]]} {
          set reached 1
          break
        }
      }
      if {$reached} {
        break
      }
    }
    if {!$reached} {
      lappend open [list $layer $kind $x $y]
    }
  }

  set ::parent {}
  for {set group 1} {$group <= $::groups} {incr group} {
    dict set ::parent $group $group
  }
  dict for {key ids} $index {
    set count [llength $ids]
    for {set i 0} {$i < $count} {incr i} {
      set a [lindex $::shapes [lindex $ids $i]]
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        set b [lindex $::shapes [lindex $ids $j]]
        if {[lindex $a 5] != [lindex $b 5] && [touch $a $b]} {
          set ra [root [lindex $a 5]]
          set rb [root [lindex $b 5]]
          if {$ra != $rb} {
            dict set ::parent $ra $rb
          }
        }
      }
    }
  }
  set pieces {}
  for {set group 1} {$group <= $::groups} {incr group} {
    dict set pieces [root $group] 1
  }
  return [list $wired $pins [llength $::probes] $open [dict size $pieces]]
}

# nets to check
set nets {}
set unread 0
if {[info exists ::env(WIRE_NETS)] && $::env(WIRE_NETS) ne ""} {
  set list_file [open $::env(WIRE_NETS)]
  foreach name [split [read $list_file] \n] {
    set name [string trim $name]
    if {$name eq ""} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      puts "unread $name: no such net"
      incr unread
    } else {
      lappend nets $net
    }
  }
  close $list_file
} else {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
}

set checked 0
set ends 0
set open_ends 0
set open_nets 0
set loose_patches 0
set split_nets 0
set pinless 0
set unwired 0
set printed 0
foreach net $nets {
  set name [$net getName]
  if {[catch {check_net $net} result]} {
    puts "unread $name: $result"
    incr unread
    continue
  }
  incr checked
  lassign $result wired pins probes open pieces
  incr ends $probes
  if {$wired && $pins == 0} {
    incr pinless
    puts "pinless $name"
  }
  if {!$wired && $pins >= 2} {
    incr unwired
    puts "unwired $name: $pins pins"
  }
  if {$wired && $pins > 0 && $pieces > 1} {
    incr split_nets
    puts "split $name: $pieces pieces"
  }
  if {[llength $open]} {
    incr open_nets
  }
  foreach end $open {
    lassign $end layer kind x y
    if {$kind eq "patch"} {
      incr loose_patches
    } else {
      incr open_ends
    }
    if {$printed < $limit} {
      puts "open $name $layer [um $x] [um $y] $kind"
      incr printed
    }
  }
}

set seconds [expr {([clock milliseconds] - $start_time) / 1000.0}]
puts "wire ends: $checked nets checked, $ends ends, $open_ends open ends and $loose_patches loose patches in $open_nets nets,\
  $split_nets nets in pieces, $pinless nets with wires and no pins, $unwired nets with two or more pins and no wire,\
  $unread nets not read, [format %.0f $seconds] s"
if {$checked > 0 && $open_ends + $loose_patches + $split_nets + $pinless + $unwired + $unread == 0} {
  puts "wire ends: PASS"
} else {
  puts "wire ends: FAIL"
  exit 1
}
