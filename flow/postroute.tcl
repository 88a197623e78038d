source flow/setup.tcl

# ROUND
# The Makefile runs four rounds, each in a session of its own (POSTROUTE_ROUND): the second
# round repairs on the extracted parasitics of the nets that the first changed. Run in
# one session, the second round's global_route -end_incremental stopped with a segmentation
# fault.
set round 1
if {[info exists ::env(POSTROUTE_ROUND)]} {
  set round $::env(POSTROUTE_ROUND)
}
set input [expr {$round == 1 ? "7_route.odb" : "7_postroute.odb"}]
read_db $build_dir/$input
set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc
source flow/rc.tcl
# A new buffer here drives a net whose route is not yet known, so sg13g2_buf_1 is left out: in
# r17 and r18 such buffers drove up to 0.29 pF at 1.8 ns of slew once routed.
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}
set_dont_use $dont_use
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ROUTING LAYERS
# As in the global route stage, so the incremental routes see the same capacity.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

# EXTRACTED PARASITICS
# Only extracted parasitics are trusted here: the estimates read setup about 1 ns better than
# extraction on this layout. The extraction runs in a session of its own (flow/extract.tcl).
proc read_extraction {odb} {
  set prefix [file rootname $odb]
  set ::env(EXTRACT_ODB) $odb
  set ::env(EXTRACT_PREFIX) $prefix
  exec openroad -exit -no_init -threads [ord::thread_count] flow/extract.tcl >@ stdout 2>@ stderr
  read_spef -corner slow ${prefix}_slow.spef
  read_spef -corner fast ${prefix}_fast.spef
}

# MISSES
# Pins within 5% of their slew or capacitance limit are sized up as if they missed.
set electrical_margin 0.05
# Setup repair aims 0.15 ns above zero (see postroute_repairs).
set postroute_setup_margin 0.15
# Sign-off holds the registers' clock pins to 150 ps of slew at the typical corner. Only the
# slow and fast corners are loaded, and on the long clock nets here the slow corner reads 1.17
# times the typical slew, so 0.16 ns at slow leaves about 15 ps of margin.
set clock_slew_limit 0.16

proc slow_clock_nets {} {
  global clock_slew_limit
  set nets {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] > $clock_slew_limit} {
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {[lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  return $nets
}

# With a margin, a pin also counts when its slack is less than that share of its limit.
# Sign-off's extraction read 302.2 fF on a pin that the flow's read at 300 (r16).
proc electrical_violators {{margin 0.0}} {
  global build_dir
  set checks $build_dir/reports/postroute_checks.txt
  if {$margin > 0} {
    report_check_types -scenes slow -max_slew -max_capacitance -max_fanout -max_count 5000 -digits 4 > $checks
  } else {
    report_check_types -scenes slow -max_slew -max_capacitance -max_fanout -violators > $checks
  }
  set pins [dict create slew {} capacitance {} fanout {}]
  set source [open $checks]
  foreach line [split [read $source] \n] {
    regexp {^max (slew|capacitance|fanout)} $line -> check
    if {[string match *VIOLATED* $line]} {
      dict lappend pins $check [lindex $line 0]
    } elseif {[string match *MET* $line] && [llength $line] >= 4
              && [lindex $line 3] < $margin * [lindex $line 1]} {
      dict lappend pins $check [lindex $line 0]
    }
  }
  close $source
  return $pins
}

proc report_misses {title} {
  global build_dir
  set report $build_dir/reports/postroute_timing.txt
  set counts [dict create]
  dict for {check pins} [electrical_violators] {
    dict set counts $check [llength $pins]
  }
  set clock_nets [llength [slow_clock_nets]]

  set out [open $report a]
  puts $out $title
  foreach {label scene min_max} {setup slow max hold fast min hold slow min} {
    set endpoints [find_timing_paths -path_delay $min_max -scenes $scene -group_path_count 10000 \
      -endpoint_path_count 1 -slack_max -1e-6]
    puts $out [format "  %-5s %-4s  WNS %7.3f ns  TNS %8.3f ns  %4d endpoints" $label $scene \
      [sta::worst_slack -scene $scene -$min_max] [sta::total_negative_slack -scene $scene -$min_max] \
      [llength $endpoints]]
  }
  set setup_miss [expr {[sta::worst_slack -max] < 0}]
  set hold_miss [expr {[sta::worst_slack -min] < 0}]

  # shift mode
  # The reset port's max-delay paths change in shift, where the synchronizers are bypassed.
  read_sdc flow/sdc/shift.sdc
  set shift_slack [sta::worst_slack -scene slow -max]
  read_sdc flow/sdc/func.sdc
  puts $out [format "  shift slow  WNS %7.3f ns" $shift_slack]
  puts $out [format "  pins over at slow: slew %d, capacitance %d, fanout %d (antenna diodes count)" \
    {*}[dict values $counts]]
  puts $out "  clock nets with a register pin over $::clock_slew_limit ns at slow: $clock_nets"
  close $out

  set shift_miss [expr {$shift_slack < 0}]
  return [expr {$setup_miss + $hold_miss + $shift_miss + [dict get $counts slew] + [dict get $counts capacitance]
    + $clock_nets}]
}

# CHANGES
# Snapshots of every cell's master and place and of every signal net's pins, to find what the
# repairs changed.
proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

proc signal_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

# CLOCK NET SPLIT
# A clock net over the limit whose driver is a tree buffer below sg13g2_buf_16 is left to
# size_up_clock_drivers. Where the driver is already an sg13g2_buf_16 (in r22 these were upper
# nets of the tree whose sinks lay several hundred um away), a larger driver cannot help: the
# slow sinks get a buffer of their own at their centre, which leaves one load at the end of the
# long wire.
set clock_driver_sizes [dict create sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc split_clock_nets {} {
  global clock_slew_limit clock_driver_sizes
  set count 0
  foreach net [slow_clock_nets] {
    set driver [net_driver $net]
    if {$driver ne "" && [dict exists $clock_driver_sizes [[$driver getMaster] getName]]} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {[get_property $pin slew_max] > $clock_slew_limit} {
          lappend loads $pin
        }
      }
    }
    # A new buffer takes 8 sinks at most, the fanout limit.
    set micron [[ord::get_db_tech] getDbUnitsPerMicron]
    set keyed {}
    foreach pin $loads {
      set box [[sta::sta_to_db_pin $pin] getBBox]
      lappend keyed [list [expr {[$box xMin] + [$box yMin]}] $pin [$box xMin] [$box yMin]]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set groups [expr {([llength $keyed] + 7) / 8}]
    set size [expr {([llength $keyed] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $keyed]} {incr first $size} {
      set group [lrange $keyed $first [expr {$first + $size - 1}]]
      set pins {}
      set x 0
      set y 0
      foreach entry $group {
        lappend pins [lindex $entry 1]
        set x [expr {$x + [lindex $entry 2]}]
        set y [expr {$y + [lindex $entry 3]}]
      }
      set x [expr {double($x) / [llength $pins] / $micron}]
      set y [expr {double($y) / [llength $pins] / $micron}]
      insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -location [list $x $y] \
        -buffer_name ${::postroute_prefix}_clock_buffer_$count -net_name ${::postroute_prefix}_clock_net_$count
      puts "[$net getName]: [llength $pins] sinks to ${::postroute_prefix}_clock_buffer_$count at $x $y"
      incr count
    }
  }
}

# The next size for a clock driver below sg13g2_buf_16 whose net is over the limit. It runs
# after the first electrical repair: sized at the start of a later round, the resizer stopped
# with EST-0104 (run r23).
proc size_up_clock_drivers {} {
  global clock_driver_sizes
  foreach net [slow_clock_nets] {
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set master [[$driver getMaster] getName]
    if {[dict exists $clock_driver_sizes $master]} {
      replace_cell [get_cells [$driver getName]] [dict get $clock_driver_sizes $master]
      puts "[$net getName]: driver [$driver getName] sized up to [dict get $clock_driver_sizes $master]"
    }
  }
}

# GATED GROUPS
# The registers behind each clock gate are held within 0.2 ns of core_clk's mean at slow on the
# extraction. An earlier group gets sg13g2_buf_4 in front of its gate, one at a time, while it
# stays more than 0.1 ns early, at most eight. In run r23 the 133 registers behind
# u_placer/u_align_gate came 0.57 ns early once routed, two of them port registers: the gate hangs
# on a leaf of the SRAMs' tree, which lost its loads when the SRAM clock pins moved up after the
# tree stage's balance.
proc gate_of_pin {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  while 1 {
    set driver [net_driver [$iterm getNet]]
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      return $driver
    }
    if {![string match sg13g2_buf_* $master]} {
      return ""
    }
    set iterm [$driver findITerm A]
  }
}

proc group_means {} {
  set times [dict create]
  set all {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    set time [expr {[dict get $corners slow] * 1e9}]
    lappend all $time
    set gate [gate_of_pin $pin]
    if {$gate ne ""} {
      dict lappend times [$gate getName] $time
    }
  }
  set means [dict create]
  dict for {gate values} $times {
    dict set means $gate [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return [list [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] $means]
}

proc balance_gated_groups {} {
  set block [ord::get_db_block]
  lassign [group_means] mean means
  set added 0
  dict for {gate group_mean} $means {
    if {$mean - $group_mean <= 0.2} {
      continue
    }
    set inst [$block findInst $gate]
    set box [$inst getBBox]
    set micron [[ord::get_db_tech] getDbUnitsPerMicron]
    set location [list [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}]]
    set offset [expr {$mean - $group_mean}]
    for {set step 0} {$step < 8 && $offset > 0.1} {incr step} {
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $gate/CLK] -location $location \
        -buffer_name ${::postroute_prefix}_gate_delay_$added -net_name ${::postroute_prefix}_gate_delay_net_$added
      incr added
      set offset [expr {$mean - [dict get [lindex [group_means] 1] $gate]}]
    }
    puts [format "%s: registers %.3f ns early at slow, %d buffers in front, now %.3f ns" $gate \
      [expr {$mean - $group_mean}] $step $offset]
  }
  puts "gated groups: $added buffers in front of clock gates"
}

# SRAM ANTENNA CELLS
# The repairs can part an SRAM input from the diode that the global route stage placed beside
# it, and r12 already had 16 SRAM inputs without one. Each SRAM input whose net has no diode
# gets one again. Gates that an SRAM drives are left as they are, since a diode there adds
# load to an SRAM output, which Liberty limits to 64 fF.
proc sram_diodes {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set protected 0
      foreach other [$net getITerms] {
        set cell [[[$other getInst] getMaster] getName]
        if {$cell eq "sg13g2_antennanp" || ([$other isOutputSignal] && [string match sg13g2_tie* $cell])} {
          set protected 1
        }
      }
      if {!$protected} {
        set box [$iterm getBBox]
        set diode [odb::dbInst_create $block $master ${::postroute_prefix}_sram_diode_$count]
        [$diode findITerm A] connect $net
        $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $diode setPlacementStatus PLACED
        incr count
      }
    }
  }
  puts "placed $count antenna cells at the SRAM inputs"
}

# ELECTRICAL MISSES ON EXTRACTED NETS
# repair_design judges a net by its own estimate of the wire, which on these nets reads well
# below the extracted load, and then leaves the net as it is. The driver of each net still
# over its slew or capacitance limit is therefore sized up one step in its family, which
# doubles its capacitance limit. An SRAM output, or a cell with no larger size, gets a
# sg13g2_buf_4 beside it to drive the net.
proc size_up_drivers {{margin 0.0}} {
  global dont_use
  set block [ord::get_db_block]
  set db [ord::get_db]
  set instances [dict create]
  foreach inst [$block getInsts] {
    dict set instances [string map {\\ {}} [$inst getName]] $inst
  }
  set drivers [dict create]
  dict for {check pins} [electrical_violators $margin] {
    if {$check eq "fanout"} {
      continue
    }
    foreach pin $pins {
      if {![dict exists $instances [file dirname $pin]]} {
        continue
      }
      set inst [dict get $instances [file dirname $pin]]
      set net [[$inst findITerm [file tail $pin]] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set drivers [[$iterm getInst] getName] $iterm
        }
      }
    }
  }

  set resized 0
  set buffered 0
  dict for {name iterm} $drivers {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set larger ""
    if {![[$inst getMaster] isBlock] && [regexp {^(.*_)(\d+)$} $master -> family size]} {
      foreach step {2 4 8 16} {
        set candidate $family[expr {$size * $step}]
        if {[$db findMaster $candidate] ne "NULL" && $candidate ni $dont_use} {
          set larger $candidate
          break
        }
      }
    }
    if {$larger ne ""} {
      replace_cell [get_cells $name] $larger
      incr resized
    } else {
      set loads {}
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend loads [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
        }
      }
      set box [$iterm getBBox]
      set micron [[ord::get_db_tech] getDbUnitsPerMicron]
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -buffer_name ${::postroute_prefix}_drive_buffer_$buffered \
        -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
      incr buffered
    }
  }
  puts "sized up $resized drivers and buffered $buffered nets over their slew or capacitance limit"
}

# REPAIRS
# A net that setup repair buffers can be left with a global route that misses a pin, and
# repair_design then stops on it (RSZ-0074, run r27). Such a net is kept as it is and the repair
# runs again.
proc guarded_repair_design {} {
  for {set attempt 0} {$attempt < 8} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {repair_design -slew_margin 10 -cap_margin 10} result]
    set messages [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {![regexp {Failed to build tree from global routes for pin '[^']+' and net '([^']+)'} "$messages $result" -> name]} {
      error $result
    }
    puts "repair_design: the global route of $name misses a pin (RSZ-0074), so the net is kept as it is"
    set_dont_touch [get_nets $name]
  }
  error "repair_design: RSZ-0074 on more than eight nets"
}

# Rounds 1 and 2 split slow clock nets, then repair electrical misses, setup and hold.
proc postroute_repairs {number} {
  # clock nets
  balance_gated_groups
  split_clock_nets

  # slew, capacitance and timing
  # The margins leave room for the new nets, which are timed on estimates until they are
  # routed. Setup repair can load nets past their limits again, so the electrical repair runs
  # once more ahead of hold. Scan enable is freed as in the tree stage. Setup repair neither
  # swaps pins nor removes buffers: on r13's routed database one of those moves left a net
  # whose global route no longer reached its pin, and the incremental router stopped (GRT-0703).
  # The setup margin of 0.15 ns covers the gap between a changed net's global route and its
  # extraction: on r20's failing path the global routes read 0.74 to 1.09 of the extracted loads.
  # OpenROAD counts the antenna diodes of the route stages as loads and sign-off does not, so
  # the fanout limit is raised for these repairs. Nets over 8 real loads were split before
  # routing.
  set_max_fanout 16 [current_design]
  repair_design -slew_margin 10 -cap_margin 10
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
  set sizing {}
  if {$number > 1} {
    set sizing {-skip_buffering -skip_gate_cloning}
  }
  repair_timing -setup -setup_margin $::postroute_setup_margin -repair_tns 100 -max_passes 500 -skip_pin_swap -skip_buffer_removal {*}$sizing
  set_max_fanout 16 [current_design]
  guarded_repair_design
  size_up_drivers $::electrical_margin
  size_up_clock_drivers
  repair_timing -hold -hold_margin 0.02 -max_buffer_percent 2
  read_sdc flow/sdc/func.sdc
  sram_diodes
}

# SETUP SIZING
# The last round sizes up cells on the worst paths with the extraction in place. replace_cell
# keeps each net's extracted parasitics, whereas the resizer estimates every net that it
# touches from placement: on trial p12's worst path one sg13g2_or2_1 to or2_2 swap read
# -0.192 to -0.020 ns this way. Each step keeps the swap that gains most on the worst path, and
# only if it loses no total negative slack and makes no new hold miss.
proc size_up_paths {margin} {
  global dont_use
  set db [ord::get_db]
  set swaps 0
  set settled {}
  for {set step 0} {$step < 80} {incr step} {
    set path ""
    foreach candidate [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
      if {[get_full_name [get_property $candidate endpoint]] ni $settled} {
        set path $candidate
        break
      }
    }
    if {$path eq ""} {
      break
    }
    # A path object is stale after any timing update, so it is read out first.
    set endpoint [get_property $path endpoint]
    set slack [get_property $path slack]
    set stages {}
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "output"} {
        set cells [get_cells -quiet -of_objects $pin]
        if {[llength $cells] == 1} {
          lappend stages [list [expr {$arrival - $previous}] $cells]
        }
      }
      set previous $arrival
    }
    set tns [sta::total_negative_slack_cmd max]
    set hold_floor [expr {min([sta::worst_slack_cmd min], 5e-12)}]

    # stages with the longest delays first
    set best ""
    set best_slack [expr {$slack + 0.001}]
    foreach stage [lrange [lsort -real -decreasing -index 0 $stages] 0 5] {
      set cell [lindex $stage 1]
      set master [get_property $cell ref_name]
      set larger ""
      if {[regexp {^(.*_)(\d+)$} $master -> family size]} {
        foreach factor {2 4 8} {
          set name $family[expr {$size * $factor}]
          if {[$db findMaster $name] ne "NULL" && $name ni $dont_use} {
            set larger $name
            break
          }
        }
      }
      if {$larger eq ""} {
        continue
      }
      replace_cell $cell $larger
      set new_slack [get_property [lindex [find_timing_paths -path_delay max -to $endpoint] 0] slack]
      if {$new_slack > $best_slack && [sta::total_negative_slack_cmd max] >= $tns - 1e-13
          && [sta::worst_slack_cmd min] >= $hold_floor} {
        set best [list $cell $larger]
        set best_slack $new_slack
      }
      replace_cell $cell $master
    }
    if {$best eq ""} {
      lappend settled [get_full_name $endpoint]
      continue
    }
    replace_cell {*}$best
    incr swaps
  }
  puts [format "setup sizing: %d cells sized up, worst slack %.3f ns, %d endpoints left as they were" \
    $swaps [expr {[sta::worst_slack_cmd max] * 1e9}] [llength $settled]]
}

# CONGESTED GUIDES
# repair_antennas routes the nets of its diodes globally without -allow_congestion and marks
# their guides congested where the restored routes of the block overflow, and the detailed
# router then refuses every guide (DRT-0352 in trials p5 and p7, whose rounds had routed
# without a violation). The marks are taken off, as -allow_congestion does for the round's own
# routes, and the router's violations and sign-off's DRC judge the result.
proc unmark_congested_guides {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
      if {[$guide isCongested]} {
        set copy [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0]
        $copy setIsConnectedToTerm [$guide isConnectedToTerm]
        $copy setIsJumper [$guide isJumper]
        odb::dbGuide_destroy $guide
        incr count
      }
    }
  }
  puts "antenna repair: $count congested guides unmarked"
}

# REPAIR AND ROUTE
# A round repairs on the extracted parasitics of the database given, places only the new and
# resized cells, and routes again what changed. It returns 0 without a change when nothing
# misses. New cells and nets take the round's number in their names (postroute1_, postroute2_).
proc postroute_round {number odb title} {
  global build_dir fill_cells
  set block [ord::get_db_block]
  set ::postroute_prefix postroute$number

  # parasitics
  # The fill goes first, since removing cells afterwards leaves the estimator in a state that
  # stops the resizer (EST-0104).
  remove_fillers
  estimate_parasitics -placement
  read_extraction $odb
  set misses [report_misses $title]
  set close 0
  if {$number >= 3} {
    dict for {check pins} [electrical_violators $::electrical_margin] {
      if {$check ne "fanout"} {
        incr close [llength $pins]
      }
    }
  }
  if {!$misses && !$close} {
    filler_placement $fill_cells
    global_connect
    return 0
  }
  set cells [cell_state]
  set nets [dict create]
  foreach net [signal_nets] {
    dict set nets [$net getName] [net_pins $net]
  }
  global_route -start_incremental

  # Nets that the first round's repairs change are estimated from their global routes, and those
  # of later rounds from placement. After a round the global routes of some nets that it changed
  # no longer reach every pin, even when every net is routed globally again, and the resizer
  # stopped on such nets (RSZ-0074 in trials p8 to p11). Later rounds therefore size cells for
  # setup and do not buffer, since a buffered net read a third of its extracted load from
  # placement in r20, whose second round made setup worse.
  if {$number == 1} {
    # The placement estimate read the load of dl_data[93] and its two buffers in r20 at 0.09,
    # 0.10 and 0.16 pF against 0.26, 0.22 and 0.23 extracted, the global routes at 0.19, 0.19
    # and 0.25, so setup repair left its paths 0.5 ns short. The extraction is read again over
    # the estimate.
    # While it estimates from global routes, the resizer legalizes each buffer that it inserts,
    # which needs the detailed placer's grid (trial p4 stopped with SIGFPE in pointOffMacro
    # without it). A pass with every cell locked builds the grid and moves nothing.
    set placed {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend placed $inst
      }
    }
    detailed_placement
    foreach inst $placed {
      $inst setPlacementStatus PLACED
    }
    # The global routes miss a pin of a few nets (EST-0026), and the resizer stops when it
    # buffers such a net from its route (RSZ-0074, seen in trial p8's second round). Those nets
    # are kept out of the repairs.
    utl::teeStringBegin
    estimate_parasitics -global_routing
    set messages [utl::teeStringEnd]
    set ::unrouted_nets {}
    foreach {match name} [regexp -all -inline {Missing route to pin \S+ in net (\S+)\.} $messages] {
      if {[lsearch -exact $::unrouted_nets $name] < 0} {
        lappend ::unrouted_nets $name
      }
    }
    set kept 0
    foreach name $::unrouted_nets {
      foreach net [get_nets -quiet $name] {
        set_dont_touch $net
        incr kept
      }
    }
    puts "$title: [llength $::unrouted_nets] nets with a pin that their global route misses, $kept of them found and left as they are"
    set prefix [file rootname $odb]
    read_spef -corner slow ${prefix}_slow.spef
    read_spef -corner fast ${prefix}_fast.spef
  } else {
    set ::unrouted_nets {}
  }

  # FINAL ROUND
  # The third round only sizes up cells on the worst setup paths and the drivers of pins over
  # or near their limits, and buffers only a driver with no larger size, so that it cannot
  # start another round of misses. A third round of full repairs made
  # setup worse in r18 and stopped with RSZ-0074 in trial p2.
  # Later rounds mend only what the third leaves: paths that miss setup in either mode, pins
  # over their limits, slow clock pins and hold misses. In run r30 the third round left one
  # hold miss of 1 ps on a scan path and an SRAM output 10 fF over its limit. The fifth round
  # repairs hold on the extraction of the fourth's clock changes, since the fourth repairs it
  # on stale parasitics of the split clock nets and left 12 misses of up to 0.107 ns at fast
  # in r30.
  if {$number >= 3} {
    size_up_paths [expr {$number == 3 ? $::postroute_setup_margin : 0.0}]
    # The swaps leave nets for the estimator to update, and a buffer that size_up_drivers then
    # inserts stopped the round (EST-0104, run r30). The estimate is made again and the round's
    # extraction read over it, as at the start of the round.
    estimate_parasitics -placement
    read_spef -corner slow [file rootname $odb]_slow.spef
    read_spef -corner fast [file rootname $odb]_fast.spef
    size_up_drivers $::electrical_margin
    if {$number > 3} {
      # Clock pins over the limit, and the max-delay paths from the reset port in shift mode,
      # which no earlier round judges: in r30 two register clock pins read 153.6 ps at typical
      # against sign-off's 150, and 24 reset pins missed their 8.51 ns from core_rst_n in shift
      # by up to 0.179 ns.
      estimate_parasitics -placement
      read_spef -corner slow [file rootname $odb]_slow.spef
      read_spef -corner fast [file rootname $odb]_fast.spef
      split_clock_nets
      size_up_clock_drivers
      read_sdc flow/sdc/shift.sdc
      size_up_paths 0.0
      read_sdc flow/sdc/func.sdc
      estimate_parasitics -placement
      read_spef -corner slow [file rootname $odb]_slow.spef
      read_spef -corner fast [file rootname $odb]_fast.spef
      unset_case_analysis [get_ports scan_en]
      set_false_path -from [get_ports scan_en]
      repair_timing -hold -hold_margin 0.02 -max_buffer_percent 2
      read_sdc flow/sdc/func.sdc
    }
  } else {
    postroute_repairs $number
  }
  foreach name $::unrouted_nets {
    foreach net [get_nets -quiet $name] {
      unset_dont_touch $net
    }
  }

  # placement
  # Cells that kept their master are locked, so legalizing moves only new and resized cells.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name]
        && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # changed nets
  # Every net with a pin on a new, resized or moved cell, or with other pins than before, loses
  # its wires, so the router builds it again rather than mending a route to pins that moved.
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [dict get $cells $name] eq
        [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] $net
      }
    }
  }
  foreach net [signal_nets] {
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} {
      dict set changed $name $net
    }
  }
  set wires 0
  dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr wires
    }
  }
  puts "$title: [dict size $changed] nets changed, $wires of them routed before"
  # The restored routes of the block overflow once the repairs have been routed one by one
  # (GRT-0116 in trial p4, and with the reserves halved in trial p7). The overflow is left to
  # the detailed router, which routed the changes of p5 and p7 without a violation, and the
  # router's violations and sign-off's DRC judge the result.
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $build_dir/reports/postroute${number}_congestion.rpt

  # detailed route
  filler_placement $fill_cells
  global_connect
  detailed_route -droute_end_iter 64 -output_drc $build_dir/reports/postroute_drc.rpt -verbose 1

  # antenna repair
  # As in the route stage: the rerouted nets can break the antenna rule again.
  for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
    remove_fillers
    repair_antennas sg13g2_antennanp
    unmark_congested_guides
    filler_placement $fill_cells
    global_connect
    detailed_route -droute_end_iter 64 -output_drc $build_dir/reports/postroute_drc.rpt -verbose 1
  }
  check_antennas -report_file $build_dir/reports/postroute_antenna.txt
  return 1
}

# RUN
set start [clock seconds]
if {$round == 1} {
  file delete $build_dir/reports/postroute_timing.txt
}
set changed [postroute_round $round $build_dir/$input "before round $round ($input)"]
if {$changed || $round == 1} {
  write_db $build_dir/7_postroute.odb
}
if {$changed && $round > 1} {
  read_extraction $build_dir/7_postroute.odb
  report_misses "after round $round"
}
set out [open $build_dir/reports/postroute_timing.txt a]
puts $out "round $round: [expr {([clock seconds] - $start) / 60}] min"
close $out
