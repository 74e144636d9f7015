# Extracted parasitics and timing of a routed database, for the ECO round
#
# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own and leaves only SPEF files. The kit's rules
# are used with its via resistances; the slow corner takes 12% more
# capacitance and the fast one 12% less.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EXTRACT_INPUT) $::env(EXTRACT_INPUT_SDC)
set ::clock_tree_built 1
read_sdc $::env(NARDOO_SDC)
set_propagated_clock [all_clocks]

set tech [ord::get_db_tech]
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set stem $::env(OBJECTS_DIR)/$::env(EXTRACT_TAG)
write_spef $stem.spef

# Corner copies with the capacitance unit scaled
foreach {corner scale} {slow 1.12 fast 0.88} {
  set in [open $stem.spef r]
  set out [open ${stem}_$corner.spef w]
  set scaled 0
  while { [gets $in line] >= 0 } {
    if { !$scaled && [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit] } {
      set line "*C_UNIT [expr { $value * $scale }] $unit"
      set scaled 1
    }
    puts $out $line
  }
  close $in
  close $out
  if { !$scaled } { utl::error FLW 1041 "No *C_UNIT line in $stem.spef" }
  read_spef -corner $corner ${stem}_$corner.spef
}

# Timing at both corners
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -format slack_only
  report_checks -path_delay min -scenes $corner -format slack_only
}
report_tns -digits 3
report_checks -path_delay max -group_path_count 10 -format end -scenes slow
report_checks -path_delay min -group_path_count 10 -format end -scenes slow
report_checks -path_delay min -group_path_count 10 -format end -scenes fast
