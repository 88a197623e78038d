# Traces every scan chain from scan_in[i] to scan_out[i] through the scan data pins, and writes
# the chain lengths for the shift simulation.
# usage: ODB=... CHAINS=out.txt openroad -exit -no_init scripts/scan_chains.tcl
if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  puts "FAIL database: ODB is unset or missing"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]

# NEXT STAGE
# From a net, the chain goes on at the scan data pin or scan output port that it reaches,
# through the buffers of placement and the delay cells of hold repair.
proc next_stage {net} {
  set found {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "OUTPUT" && [string match {scan_out*} [$term getName]]} {
        lappend found [list port [$term getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^sg13g2_(buf|dlygate4sd[0-9])_} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set failed 0
set flops 0
set on_chain [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr flops
  }
}

set out [open $::env(CHAINS) w]
set chain 0
while {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set net [$port getNet]
  set length 0
  set first ""
  set last ""
  set end ""
  while {1} {
    set next [next_stage $net]
    if {[llength $next] != 1} {
      puts "FAIL chain $chain: [llength $next] successors after $length flops ($last)"
      incr failed
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {[dict exists $on_chain [$object getName]]} {
      puts "FAIL chain $chain: [$object getName] is already on chain [dict get $on_chain [$object getName]]"
      incr failed
      break
    }
    dict set on_chain [$object getName] $chain
    incr length
    if {$first eq ""} {
      set first [$object getName]
    }
    set last [$object getName]
    set net [[$object findITerm Q] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} {
    puts "FAIL chain $chain: ends at '$end'"
    incr failed
  }
  puts "chain $chain: $length flops, $first ... $last -> $end"
  puts $out "$chain $length"
  incr chain
}
close $out

set stitched [dict size $on_chain]
if {$stitched != $flops || $chain == 0} {
  puts "FAIL chains: $stitched of $flops scan flops on $chain chains"
  incr failed
} else {
  puts "PASS chains: all $flops scan flops on $chain chains"
}
exit [expr {$failed ? 1 : 0}]
