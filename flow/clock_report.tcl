# CLOCK ARRIVALS
# Latency of every register clock pin at each corner, as the port budgets measure it, with the
# SRAM clock pins set against the registers' mean.
proc report_clock_arrivals {file_name} {
  set out [open $file_name w]
  set sram_pins [get_pins -quiet -hierarchical {*/A_CLK */B_CLK}]
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  puts $out [format "%-9s %-5s %7s %9s %9s %9s %9s" clock corner sinks min_ns mean_ns max_ns spread_ns]
  set means [dict create]
  foreach clock [lsort [dict keys $all]] {
    set times [dict create]
    dict for {pin corners} [dict get $all $clock] {
      dict for {corner time} $corners {
        dict lappend times $corner $time
      }
    }
    dict for {corner values} $times {
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      dict set means $clock $corner $mean
      puts $out [format "%-9s %-5s %7d %9.3f %9.3f %9.3f %9.3f" $clock $corner [llength $values] \
        [expr {$low * 1e9}] [expr {$mean * 1e9}] [expr {$high * 1e9}] [expr {($high - $low) * 1e9}]]
    }
  }

  puts $out ""
  puts $out [format "%-42s %-5s %10s %12s" "SRAM clock pin" corner latency_ns to_mean_ns]
  foreach pin $sram_pins {
    set vertex [lindex [$pin vertices] 0]
    dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
      dict for {corner time} $corners {
        set offset [expr {$time - [dict get $means $clock $corner]}]
        puts $out [format "%-42s %-5s %10.3f %12.3f" [get_full_name $pin] $corner [expr {$time * 1e9}] [expr {$offset * 1e9}]]
      }
    }
  }

  # Registers next to the ports, found through at most six gates, against the mean of their clock.
  set port_registers [dict create]
  foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getName] in {core_clk ring_clk core_rst_n ring_rst_n scan_en test_mode} || [$term getNet] eq "NULL"} {
      continue
    }
    set nets [list [$term getNet]]
    set output [expr {[$term getIoType] eq "OUTPUT"}]
    for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {$output != [$iterm isOutputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          if {[$inst isBlock]} {
            continue
          }
          if {[[$inst getMaster] isSequential]} {
            dict set port_registers [$inst getName] 1
            continue
          }
          foreach other [$inst getITerms] {
            if {$output ? [$other isInputSignal] : [$other isOutputSignal]} {
              if {[$other getNet] ne "NULL"} {
                lappend next [$other getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
  }
  set worst [dict create]
  dict for {clock pins} $all {
    dict for {pin corners} $pins {
      set instance [file dirname [get_full_name $pin]]
      if {![dict exists $port_registers $instance]} {
        continue
      }
      dict for {corner time} $corners {
        set offset [expr {abs($time - [dict get $means $clock $corner]) * 1e9}]
        if {![dict exists $worst $clock $corner] || $offset > [lindex [dict get $worst $clock $corner] 0]} {
          dict set worst $clock $corner [list $offset $instance]
        }
      }
    }
  }
  puts $out ""
  puts $out [format "%-9s %-5s %14s  %s" clock corner off_mean_ns "port register furthest from the mean"]
  dict for {clock corners} $worst {
    dict for {corner entry} $corners {
      puts $out [format "%-9s %-5s %14.3f  %s" $clock $corner {*}$entry]
    }
  }
  close $out
}
