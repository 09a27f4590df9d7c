set_thread_count $::env(PNR_THREADS)
foreach lib [lsort -unique [concat $::env(SLOW_LIBS) $::env(FAST_LIBS)]] {
  read_liberty $lib
}

proc run_hook {name} {
  if {[info exists ::env(PNR_HOOKS)] && [file exists $::env(PNR_HOOKS)/$name.tcl]} {
    uplevel #0 [list source $::env(PNR_HOOKS)/$name.tcl]
  }
}

# both modes at both corners, so that repairs also keep shift hold
proc read_constraints {} {
  read_sdc -mode func $::env(PNR_SDC)
  read_sdc -mode shift $::env(PNR_SHIFT_SDC)
  define_scene func_slow -mode func -liberty $::env(SLOW_LIBS)
  define_scene func_fast -mode func -liberty $::env(FAST_LIBS)
  define_scene shift_slow -mode shift -liberty $::env(SLOW_LIBS)
  define_scene shift_fast -mode shift -liberty $::env(FAST_LIBS)
  if {[info exists ::clock_tree_built]} {
    foreach mode {shift func} {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  }
  set_mode func

  # decision registers keep room for one more block term, so their setup is repaired against
  # the specification's uncertainty plus that margin
  set decision_clocks [get_pins -hierarchical $::env(DECISION_REGISTERS)/CLK]
  set_clock_uncertainty -setup $::env(DECISION_UNCERTAINTY) $decision_clocks
  run_hook constraints
}

proc save_stage {name} {
  write_db $::env(PNR_DIR)/$name.odb
  write_def $::env(PNR_DIR)/$name.def
}

proc save_picture {name} {
  exec env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$::env(PNR_DIR)/$name.def \
    PICTURE_PNG=$::env(PNR_DIR)/$name.png PICTURE_RESOLUTION=$::env(PICTURE_RESOLUTION) \
    openroad -no_splash -no_init -exit scripts/layout_picture.tcl > $::env(PNR_DIR)/${name}_picture.log 2>@1
}

proc report_stage {} {
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    puts "scene $scene"
    report_checks -path_delay min_max -scenes $scene -format slack_only -digits 1
  }
  report_checks -path_delay max -scenes func_slow -format full_clock_expanded -fields {fanout capacitance} -digits 1
  report_tns -digits 1
  report_design_area
}
