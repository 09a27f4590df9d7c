set_thread_count $::env(PNR_THREADS)
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(REVISION_FINAL_DEF)
write_db $::env(REVISION_FINAL_ODB)
write_verilog $::env(REVISION_FINAL_NETLIST)
