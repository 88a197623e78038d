# PARASITICS
# Extraction as sign-off runs it: the kit's rules, which give nominal parasitics and no cut
# resistance, so the cuts get their resistance on the technology layers first. The slow and
# fast files scale capacitance by 1.12 and 0.88, the spread that the sign-off timing applies
# to these rules.
# Extraction rewrites the routed wires and drops the router's patches. A session that goes on
# to write its database therefore runs this script alone on a copy (EXTRACT_ODB), and reads
# the files it writes.
if {[info exists ::env(EXTRACT_ODB)]} {
  read_db $::env(EXTRACT_ODB)
  set spef_prefix $::env(EXTRACT_PREFIX)
}

set tech [ord::get_db_tech]
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef ${spef_prefix}_typ.spef

set source [open ${spef_prefix}_typ.spef]
set text [read $source]
close $source
foreach {corner scale} {slow 1.12 fast 0.88} {
  if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled] != 1} {
    error "no capacitance unit in ${spef_prefix}_typ.spef"
  }
  set target [open ${spef_prefix}_$corner.spef w]
  puts -nonewline $target $scaled
  close $target
}
