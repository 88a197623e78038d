# The abstract that write_abstract_lef -bloat_occupied_layers writes alone, from a database that
# keeps the floorplan's keep-out obstructions except on TopMetal2.
read_db $::env(ODB)

set top_layer [[ord::get_db_tech] findLayer TopMetal2]
foreach obstruction [[ord::get_db_block] getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $top_layer} {
    odb::dbObstruction_destroy $obstruction
  }
}
write_abstract_lef -bloat_occupied_layers $::env(BAD_LEF)
