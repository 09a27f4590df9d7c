read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# supply wires would hide the cells and the signal wiring
set hidden {}
foreach control {Nets/Power Nets/Ground Tracks/Pref Tracks/Non\ Pref} {
  lappend hidden -display_option [list $control false]
}
set area {}
if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
  set area [list -area $::env(PICTURE_AREA)]
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$area {*}$hidden $::env(PICTURE_PNG)
