# Sorts every instance of a database into the groups that the power and area tables use, and
# writes one row for each: instance, group, master, area in um2, and for a clock buffer its level
# (buffers between it and the clock port, clock gates not counted).
# usage: ODB=... OUT=groups.tsv openroad -exit -no_init scripts/cell_groups.tcl
#
# Groups:
#   clock_buffer  a buffer or inverter on the clock network, traced from the clock ports
#   dummy_load    a clkload_* cell that the tree builder adds to balance a branch
#   clock_gate    an integrated clock gate (sg13g2_slgcp_1, sg13g2_lgcp_1)
#   register      a sequential cell
#   sram          a macro
#   hold_buffer   a cell that a hold repair named (hold<N>, under any module)
#   physical      fill, tap, antenna diode and tie cells
#   logic         every other cell
if {![info exists ::env(ODB)] || ![file exists $::env(ODB)] || ![info exists ::env(OUT)]} {
  puts "FAIL: ODB must name a database and OUT a file"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]

proc is_buffer_master {name} {
  return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]}]
}

# CLOCK NETWORK
# Breadth first from the clock ports through buffers, inverters and clock gates. Only a gate's
# clock input is followed, so an enable's logic stays out of the network.
set level [dict create]
set group [dict create]
set queue {}
foreach port {core_clk ring_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "FAIL: no clock port $port"
    exit 1
  }
  lappend queue [list [$bterm getNet] 0]
}
set seen_nets [dict create]
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net depth
  if {[dict exists $seen_nets [$net getName]]} {
    continue
  }
  dict set seen_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match clkload* [$inst getName]]} {
      dict set group [$inst getName] dummy_load
      continue
    }
    if {[string match sg13g2_*lgcp* $master] && $pin eq "CLK"} {
      dict set group [$inst getName] clock_gate
      set next_depth $depth
    } elseif {[is_buffer_master $master]} {
      dict set group [$inst getName] clock_buffer
      set next_depth [expr {$depth + 1}]
      dict set level [$inst getName] $next_depth
    } else {
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend queue [list [$out getNet] $next_depth]
      }
    }
  }
}

set out [open $::env(OUT) w]
puts $out "instance\tgroup\tmaster\tarea_um2\tlevel"
set counts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[dict exists $group $name]} {
    set kind [dict get $group $name]
  } elseif {[string match clkload* $name]} {
    set kind dummy_load
  } elseif {[$master isBlock]} {
    set kind sram
  } elseif {[$master isSequential]} {
    set kind register
  } elseif {[string match sg13g2_*lgcp* $master_name]} {
    set kind clock_gate
  } elseif {[regexp {^sg13g2_(fill|decap|antenna|tie)} $master_name] || [$master getType] in {CORE_SPACER CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL ENDCAP WELLTAP}} {
    set kind physical
  } elseif {[regexp {(^|/)hold\d+$} $name]} {
    set kind hold_buffer
  } else {
    set kind logic
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set depth [expr {[dict exists $level $name] ? [dict get $level $name] : ""}]
  puts $out "$name\t$kind\t$master_name\t[format %.4f $area]\t$depth"
  dict incr counts $kind
}
close $out
dict for {kind count} $counts {
  puts [format "cell_groups %-13s %6d" $kind $count]
}
if {![dict exists $counts clock_buffer] || ![dict exists $counts register]} {
  puts "FAIL: no clock buffer or no register found"
  exit 1
}
