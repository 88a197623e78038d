# Routes the sizing-recovery trial (make sizing-trial-routed): the trial database of
# scripts/sizing_trial.tcl and scripts/sizing_revert.tcl holds the base's wires with smaller cells
# under them. Every signal net on a swapped cell loses its wires and is routed again, with the
# post-route stage's layers, and the fill is placed again. It changes no flow stage.
#
# Inputs: ODB (the trial database), SWAPS (its list, "instance old_master new_master"), OUT (the
# routed database, to be read by flow/finish.tcl as 7_postroute.odb).
source flow/setup.tcl
source eco/common.tcl
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc
source flow/rc.tcl
set block [ord::get_db_block]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

set source [open $::env(SWAPS)]
set lines [split [string trim [read $source]] \n]
close $source
if {![llength $lines] || [lindex $lines 0] eq ""} {
  error "sizing_route: no swap listed in $::env(SWAPS)"
}

# Guides from before the change, for a net that the detailed router rejects (DRT-0218), as in
# the ECO post-route round.
set guides [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
    dict set guides [$net getName] $net
  }
}
set guides [snapshot_guides $guides]

remove_fillers
global_route -start_incremental
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}
set nets [dict create]
foreach line $lines {
  lassign [split $line " "] name old new
  if {![dict exists $instances $name]} {
    error "sizing_route: no instance $name"
  }
  set inst [dict get $instances $name]
  if {[[$inst getMaster] getName] ne $new} {
    error "sizing_route: $name is [[$inst getMaster] getName], not $new"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "sizing_route: [llength $lines] cells swapped, [dict size $nets] nets routed again"
global_route -end_incremental
filler_placement $fill_cells
global_connect
for {set attempt 0} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -droute_end_iter 64 -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set names [lsort -unique [lmap {match name} [regexp -all -inline {Guide is not connected to design for net (\S+)} $log] {set name}]]
  if {$attempt >= 2 || ![llength $names]} {
    error $message
  }
  foreach name $names {
    if {![dict exists $guides $name] || [dict exists $nets $name]} {
      error "sizing_route: DRT-0218 names $name, which has no guides from before to take back"
    }
    puts "sizing_route: $name takes back its guides (DRT-0218)"
    create_guides [$block findNet $name] [dict get $guides $name]
  }
}
check_antennas
write_db $::env(OUT)
