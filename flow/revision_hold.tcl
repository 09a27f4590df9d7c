set_thread_count $::env(PNR_THREADS)
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(FAST_LIBS) {
  read_liberty $lib
}
read_def $::env(REVISION_EDITED_DEF)

# shift mode at the fast corner, with wires estimated from the placement, before any wire is drawn
read_sdc $::env(PNR_SHIFT_SDC)
set_propagated_clock [all_clocks]
source $::env(RC_TCL)
estimate_parasitics -placement

# every scan input on a spliced path: the used spare flip-flops' and the chain flip-flops' after them
set spliced {}
foreach pin [get_pins -hierarchical */SI] {
  set net [get_nets -of_objects $pin]
  if {[string match spare_* [get_full_name [get_cells -of_objects $pin]]] && ![string match spare_*_low [get_full_name $net]]} {
    lappend spliced $pin
  } elseif {[string match $::env(REVISION_NET_PATTERN) [get_full_name $net]]} {
    lappend spliced $pin
  }
}
if {![llength $spliced]} {
  error "no spliced scan input"
}
set worst 1e9
foreach pin $spliced {
  set path [lindex [find_timing_paths -path_delay min -to $pin] 0]
  if {$path eq ""} {
    error "no timed path to [get_full_name $pin]"
  }
  set slack [get_property $path slack]
  set worst [expr {min($worst, $slack)}]
  puts [format "shift hold at the fast corner: %-60s %7.1f ps, from %s" [get_full_name $pin] $slack \
    [get_full_name [get_property $path startpoint]]]
}
puts [format "worst shift hold at the spliced scan inputs: %.1f ps over %d inputs" $worst [llength $spliced]]
if {$worst < 0} {
  puts "shift hold: FAIL"
} else {
  puts "shift hold: pass"
}
