read_db $::env(ODB)
set abstract_lef $::env(LEF)
source flow/abstract.tcl
