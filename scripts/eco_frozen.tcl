# SRAM places and power grid shapes of a revision against the base database.
# usage: BASE_ODB=... ODB=... openroad -exit -no_init scripts/eco_frozen.tcl
foreach variable {BASE_ODB ODB} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    puts "FAIL database: $variable is unset or missing"
    exit 1
  }
}

# Macro instances and the special wiring of every supply net, one line each.
proc frozen_lines {block} {
  set lines {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lassign [$inst getLocation] x y
      lappend lines "macro [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]"
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          set shape "via [$via getName]"
        } else {
          set shape "[[$box getTechLayer] getName]"
        }
        lappend lines "grid [$net getName] $shape [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  return [lsort $lines]
}

set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(BASE_ODB)
set base_lines [frozen_lines [[$base_db getChip] getBlock]]

set revision_db [odb::dbDatabase_create]
odb::read_db $revision_db $::env(ODB)
set revision_lines [frozen_lines [[$revision_db getChip] getBlock]]

# COMPARE
set macros [llength [lsearch -all $base_lines {macro *}]]
set shapes [llength [lsearch -all $base_lines {grid *}]]
if {$macros == 0 || $shapes == 0} {
  puts "FAIL base: $macros macros and $shapes grid shapes read"
  exit 1
}
set base_only {}
foreach line $base_lines {
  dict set base_only $line 1
}
set revision_only {}
foreach line $revision_lines {
  if {[dict exists $base_only $line]} {
    dict unset base_only $line
  } else {
    lappend revision_only $line
  }
}
set changes [expr {[dict size $base_only] + [llength $revision_only]}]
foreach line [lrange [dict keys $base_only] 0 9] {
  puts "base only: $line"
}
foreach line [lrange $revision_only 0 9] {
  puts "revision only: $line"
}
if {$changes > 0} {
  puts "FAIL frozen: $changes differences in $macros macros and $shapes grid shapes"
  exit 1
}
puts "PASS frozen: $macros macros and $shapes grid shapes as in the base"
