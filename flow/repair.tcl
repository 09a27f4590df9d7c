source flow/open.tcl
read_db $::env(PNR_DIR)/route.odb
set ::clock_tree_built 1
read_constraints
source $::env(RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)

# cells whose routed pin access breaks a rule that only the kit's deck knows move two sites
# east, and their nets are routed again
set block [ord::get_db_block]
set step [expr {2 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
set nets {}
foreach name $::env(REPAIR_CELLS) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name to move"
  }
  lassign [$inst getOrigin] x y
  $inst setLocation [expr {$x + $step}] $y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend nets $net
    }
  }
}

global_route -start_incremental
detailed_placement
foreach net [lsort -unique $nets] {
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
detailed_route -output_drc $::env(PNR_DIR)/repair_drc.rpt \
  -bottom_routing_layer M1 -top_routing_layer $::env(MAX_ROUTING_LAYER) -or_seed $::env(ROUTE_SEED)
run_hook detailed_route_end
report_stage
save_stage repair

set report [open $::env(PNR_DIR)/repair_drc.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
if {$markers > 0} {
  error "the repair's routing left $markers markers in repair_drc.rpt"
}
