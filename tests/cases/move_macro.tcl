read_db $::env(ODB)

# MACRO OFF THE PLAN
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {(^|[./])u_hdr([./]|$)} [$inst getName]]} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$box xMin] + [ord::microns_to_dbu 50]}] [$box yMin]
  }
}
write_db $::env(BAD_ODB)
