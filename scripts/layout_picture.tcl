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
# nets to show, such as the wires that a revision changed
if {[info exists ::env(PICTURE_NETS)] && $::env(PICTURE_NETS) ne ""} {
  foreach pattern $::env(PICTURE_NETS) {
    select -type Net -name $pattern -highlight 0
  }
}
set area {}
if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
  set area [list -area $::env(PICTURE_AREA)]
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$area {*}$hidden $::env(PICTURE_PNG)
