# Post-route round of an ECO (ECO_NAME a or b) on its routed database, 7_route.odb in FLOW_BUILD,
# against the base's final database in ECO_BASE.
#
# ECO_POSTROUTE_ROUND=2 (3 and 4) runs the round again on its own result, 7_postroute.odb, on a
# fresh extraction of the routed result. The first round repairs with new and resized cells' nets
# estimated from placement, and the router then builds them: in run c12, ECO a's round closed at
# +0.142 ns on that reading, and the extraction of its routed result read -0.405 ns at slow, on
# a path of ECO a's through u_placer/ev_placed. A later round whose extraction meets setup and
# hold at both corners, with no slew or capacitance miss, changes nothing. On run r32's base the
# second round closed ECO a at +0.120 ns on that reading, and the extraction of its result read
# -0.021 ns at slow on the same endpoint, so a third round follows, and a fourth judges the
# routed result of any flop that the third moves for its clock pin (CLOCK-PIN SLEW).
source flow/setup.tcl
source eco/common.tcl

# BASE STATE
# The base is read into a database of its own for its cells, so that new cells are told apart
# and no base cell moves.
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(ECO_BASE)
set base_block [[$base_db getChip] getBlock]
set base_cells [dict create]
foreach inst [$base_block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
set base_nets [dict create]
foreach net [$base_block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    dict set base_nets [$net getName] [net_pins $net]
  }
}
odb::dbDatabase_destroy $base_db

set round 1
if {[info exists ::env(ECO_POSTROUTE_ROUND)]} {
  set round $::env(ECO_POSTROUTE_ROUND)
}
set input [dict get {1 7_route 2 7_postroute 3 7_postroute 4 7_postroute} $round]
read_db $build_dir/$input.odb
# The ECO's own route stage writes guides of its own for the nets that it only grows (base guides
# and a branch to each new load). They are kept here, so that a net whose new global route the
# detailed router rejects can take them back (ROUTING below).
set routed_guides [dict create]
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
    dict set routed_guides [$net getName] $net
  }
}
set routed_guides [snapshot_guides $routed_guides]
set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc
source flow/rc.tcl
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_dont_use $dont_use
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set block [ord::get_db_block]

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

# EXTRACTION
# The fill goes first, since removing cells after the estimate stops the resizer (EST-0104).
# The extraction runs in a session of its own on the routed database, as in the post-route
# stage, since it drops the router's patches.
remove_fillers
estimate_parasitics -placement
set ::env(EXTRACT_ODB) $build_dir/$input.odb
set ::env(EXTRACT_PREFIX) $build_dir/$input
exec openroad -exit -no_init -threads [ord::thread_count] flow/extract.tcl >@ stdout 2>@ stderr
read_spef -corner slow $build_dir/${input}_slow.spef
read_spef -corner fast $build_dir/${input}_fast.spef
set before_setup [sta::worst_slack -scene slow -max]
set before_hold [sta::worst_slack -scene fast -min]
set before_hold_slow [sta::worst_slack -scene slow -min]
report_check_types -scenes slow -max_slew -max_capacitance -violators > $build_dir/reports/eco_electrical_round$round.txt
set source [open $build_dir/reports/eco_electrical_round$round.txt]
set electrical_misses [regexp -all {VIOLATED} [read $source]]
close $source

# CLOCK-PIN SLEW
# Sign-off holds every register clock pin to 150 ps of slew at the typical corner. This session
# loads the slow and fast corners only, so eco/clock_slews.tcl reads the extraction's typical file
# in a session of its own and lists each register clock pin over 0.145 ns at typ, 3% under the
# bar, since sign-off's extraction reads up to 1% above this one. read_clock_slews
# (eco/common.tcl) stops the round on a report that it cannot read in full.
set clock_slew_limit 0.145
set ::env(CLOCK_SLEW_ODB) $build_dir/$input.odb
set ::env(CLOCK_SLEW_SPEF) $build_dir/${input}_typ.spef
set ::env(CLOCK_SLEW_LIMIT) $clock_slew_limit
set ::env(CLOCK_SLEW_REPORT) $build_dir/reports/eco_clock_slews_round$round.txt
file delete -force $::env(CLOCK_SLEW_REPORT)
exec openroad -exit -no_init -threads [ord::thread_count] eco/clock_slews.tcl >@ stdout 2>@ stderr
set clock_report [read_clock_slews $::env(CLOCK_SLEW_REPORT)]
set clock_over [dict get $clock_report over]
set clock_misses [dict get $clock_report misses]
set clock_worst [dict get $clock_report worst]
set clock_worst_pin [dict get $clock_report worst_pin]
# Only a leaf that carries a new flop can be mended here (below).
set clock_mendable 0
dict for {name pins} $clock_over {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "clock slews: no net $name"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![dict exists $base_cells [[$iterm getInst] getName]]} {
      incr clock_mendable
      break
    }
  }
}

puts [format "round %d: on the extraction of %s, setup %.3f ns at slow, hold %.3f ns at fast and %.3f ns at slow,\
  %d slew or capacitance misses, %d register clock pins over %.3f ns at typ (worst %.4f ns at %s)" $round $input \
  $before_setup $before_hold $before_hold_slow $electrical_misses $clock_misses $clock_slew_limit $clock_worst $clock_worst_pin]
if {$round > 1 && $before_setup >= 0 && $before_hold >= 0 && $before_hold_slow >= 0 && $electrical_misses == 0
    && $clock_mendable == 0} {
  puts "round $round: nothing to repair, $input.odb stays as it is"
  exit
}

set routed_cells [snapshot_cells]
set routed_nets [snapshot_nets]
global_route -start_incremental

# The clock tree is frozen: its cells keep their masters and places, and each new flop hangs on
# an existing leaf. On a leaf with a pin over the limit, the new flop farthest from the leaf's
# driver moves 20 um towards it at a time, and the leaf is read again on the placement estimate
# at slow, until the pin's extracted slew, scaled by the estimate's ratio to its reading before
# the moves, comes to 0.140 ns or less, or the flop stands within 20 um of the driver. Base
# cells never move here. A leaf with no new flop is reported and left for sign-off, and so is a
# leaf whose moves end above the target. The flops' nets are routed again below, and the next
# round judges the routed result.
set clock_slew_target 0.140
set clock_moved [dict create]
set clock_left {}
if {[dict size $clock_over]} {
  set units [$block getDbUnitsPerMicron]
  estimate_parasitics -placement
  dict for {name pins} $clock_over {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "clock slews: no net $name"
    }
    set worst 0.0
    foreach pin $pins {
      set worst [expr {max($worst, [lindex $pin 2])}]
    }
    set driver [driver_of $net]
    set flops {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![dict exists $base_cells [[$iterm getInst] getName]]} {
        lappend flops [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![llength $flops]} {
      puts [format "clock-pin slew: %s reads %.4f ns at typ and carries no new flop, left as it is" $name $worst]
      lappend clock_left $name
      continue
    }
    set origin [inst_center [$driver getInst]]
    set estimate [leaf_worst_slew $net]
    set predicted $worst
    for {set step 0} {$step < 40 && $predicted > $clock_slew_target} {incr step} {
      set far ""
      set far_distance 0
      foreach inst $flops {
        set d [distance [inst_center $inst] $origin]
        if {$d > $far_distance} {
          set far $inst
          set far_distance $d
        }
      }
      if {$far_distance <= 20 * $units} {
        break
      }
      lassign [inst_center $far] cx cy
      lassign [$far getLocation] lx ly
      set keep [expr {1.0 - 20.0 * $units / $far_distance}]
      set nx [expr {round([lindex $origin 0] + ($cx - [lindex $origin 0]) * $keep)}]
      set ny [expr {round([lindex $origin 1] + ($cy - [lindex $origin 1]) * $keep)}]
      $far setLocation [expr {$lx + $nx - $cx}] [expr {$ly + $ny - $cy}]
      dict set clock_moved [$far getName] $name
      estimate_parasitics -placement
      set predicted [expr {$worst * [leaf_worst_slew $net] / $estimate}]
    }
    set moved_here {}
    foreach inst $flops {
      if {[dict exists $clock_moved [$inst getName]]} {
        lappend moved_here [format "%s %.1f um from the driver" [$inst getName] \
          [expr {double([distance [inst_center $inst] $origin]) / $units}]]
      }
    }
    puts [format "clock-pin slew: %s read %.4f ns at typ, %.4f ns at slow on the estimate before the moves and %.4f after, %.4f ns at typ foreseen; moved: %s" \
      $name $worst $estimate [leaf_worst_slew $net] $predicted [join $moved_here {; }]]
    if {$predicted > $clock_slew_target} {
      lappend clock_left $name
    }
  }
  legalize_new $base_cells
  dict for {name leaf} $clock_moved {
    set inst [$block findInst $name]
    puts [format "clock-pin slew: %s legalized %.1f um from the driver of %s" $name \
      [expr {double([distance [inst_center $inst] [inst_center [[driver_of [$block findNet $leaf]] getInst]]]) / $units}] $leaf]
  }
  estimate_parasitics -placement
  read_spef -corner slow $build_dir/${input}_slow.spef
  read_spef -corner fast $build_dir/${input}_fast.spef
  puts [format "clock-pin slew: %d leaves over %.3f ns at typ, %d new flops moved, %d leaves left over the target" \
    [dict size $clock_over] $clock_slew_limit [dict size $clock_moved] [llength $clock_left]]
}

# Without ECO_POSTROUTE_BUFFERING, every cell on a path inside
# the sizing margin may be sized, base cells too. Only the drivers of changed nets were sized
# before, and on run r24's base ECO b's worst path, from the base register dl_count[4] through
# three sg13g2_buf_1 of the base into new cells that have no larger size, stayed at -0.188 ns
# at slow with nothing sized (trial of ECO b on r24's final database). The base's own paths
# lie outside the margin, so the paths sized here are the ECO's. With it (both ECOs, which
# buffer their changed nets here), only new cells and the base drivers of changed nets are
# sized, as before: in run c12, with every cell a candidate, ECO a's round stopped in detailed routing
# with DRT-0218 (guide not connected) on a base tie net, twice.
set drivers [dict create]
dict for {name net} [changed_nets $base_cells $base_nets] {
  set driver [driver_of $net]
  if {$driver ne "NULL" && [dict exists $base_cells [[$driver getInst] getName]]} {
    dict set drivers [[$driver getInst] getName] 1
  }
}
set size_base [expr {!([info exists ::env(ECO_POSTROUTE_BUFFERING)] && $::env(ECO_POSTROUTE_BUFFERING))}]

proc larger_master {inst} {
  global dont_use
  if {![regexp {^(.*_)(\d+)$} [[$inst getMaster] getName] -> family size]} {
    return ""
  }
  foreach factor {2 4 8} {
    set name $family[expr {$size * $factor}]
    if {[[ord::get_db] findMaster $name] ne "NULL" && $name ni $dont_use} {
      return $name
    }
  }
  return ""
}

# ELECTRICAL MISSES
# The new wires add coupling to the base nets beside them. On t13 a base net at 283 fF of the
# 300 fF that its sg13g2_buf_1 may drive read 303 fF next to the new wires. A driver over its
# slew or capacitance limit at slow, or within 3% of it, is sized up, since sign-off's
# extraction read up to 1% above this one (r16). Without a larger size the driver is left for
# sign-off to report, since a buffer would count against the cell limit.
report_check_types -scenes slow -max_slew -max_capacitance -max_count 5000 -digits 4 > $build_dir/reports/eco_electrical.txt
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}
set source [open $build_dir/reports/eco_electrical.txt]
set near [dict create]
foreach line [split [read $source] \n] {
  if {[llength $line] < 4 || ![string is double -strict [lindex $line 3]]
      || [lindex $line 3] >= 0.03 * [lindex $line 1]} {
    continue
  }
  set pin [lindex $line 0]
  if {![dict exists $instances [file dirname $pin]]} {
    continue
  }
  set iterm [[dict get $instances [file dirname $pin]] findITerm [file tail $pin]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [driver_of [$iterm getNet]] eq "NULL"} {
    continue
  }
  set driver [[driver_of [$iterm getNet]] getInst]
  dict set near [$driver getName] $driver
}
close $source
set sized 0
dict for {name inst} $near {
  set larger [larger_master $inst]
  if {$larger eq ""} {
    puts "electrical: $name ([[$inst getMaster] getName]) has no larger size"
    continue
  }
  puts "electrical: $name from [[$inst getMaster] getName] to $larger"
  replace_cell [get_cells $name] $larger
  incr sized
}

# SETUP BUFFERING
# With ECO_POSTROUTE_BUFFERING set (both ECOs), setup repair may also buffer, on the
# extraction, the nets that the ECO changed. On run r32's base, ECO b's logic stands up to 525 um
# from its taps, and its routed result read -1.267 ns at slow: sizing alone left -0.494 ns after
# two rounds, since base drivers such as u_delineator/place57595 (sg13g2_buf_1, eight loads)
# could not grow in place. With buffering, a trial of its first round on the same database
# closed at +0.106 ns on the placement estimate with 8 buffers. Every other net is held. A
# new buffer's net is estimated from placement until it is routed, so the sizing below reads
# it that way too. As before routing, no sg13g2_buf_1 goes on a net whose route is not known.
set buffered 0
if {[info exists ::env(ECO_POSTROUTE_BUFFERING)] && $::env(ECO_POSTROUTE_BUFFERING)} {
  set touched [changed_nets $base_cells $base_nets]
  set held {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && ![dict exists $touched [$net getName]]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  # As in the base's post-route stage, a pass of the detailed placer with every cell locked
  # builds the grid on which the resizer legalizes its buffers, and the estimate from placement
  # is made again under the extraction, since the resizer stopped on the first estimate, and on
  # one from global routes, with EST-0104.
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
  # The resizer builds a buffered net's tree from its global route, and stops where that route
  # misses a pin (RSZ-0074), as in the base's post-route stage. The estimate from global routes
  # names those nets, which are held.
  utl::teeStringBegin
  estimate_parasitics -global_routing
  set messages [utl::teeStringEnd]
  set unrouted {}
  foreach {match name} [regexp -all -inline {Missing route to pin \S+ in net (\S+)\.} $messages] {
    if {[lsearch -exact $unrouted $name] < 0} {
      lappend unrouted $name
    }
  }
  foreach name $unrouted {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  puts "setup buffering: [llength $unrouted] nets whose global route misses a pin are held"
  estimate_parasitics -placement
  read_spef -corner slow $build_dir/${input}_slow.spef
  read_spef -corner fast $build_dir/${input}_fast.spef
  set before_count [llength [$block getInsts]]
  set_dont_use [concat $dont_use sg13g2_buf_1]
  repair_timing -setup -setup_margin 0.1 -sequence sizeup,buffer -max_passes 100 -skip_pin_swap -skip_buffer_removal
  # HOLD BUFFERING
  # With ECO_POSTROUTE_HOLD set (both ECOs), hold is repaired on the extraction, where it misses
  # at either corner, with a margin of 0.05 ns. eco/a.tcl repairs no hold before routing, where
  # the placement estimate misreads the clock. A round whose extraction meets hold at every
  # endpoint repairs none, and the nets into endpoints that meet hold stay held, changed or not.
  if {[info exists ::env(ECO_POSTROUTE_HOLD)] && $::env(ECO_POSTROUTE_HOLD)} {
    # An endpoint that misses hold also frees the net into it, base net or not, since freed base
    # logic unloads base registers and can bring their data sooner to held nets. Endpoints that
    # stay inside the margin without missing keep their nets held, since the base itself meets
    # hold at fast by little and every one of them would take a buffer.
    set missing [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1]
    if {[llength $missing] == 0} {
      puts [format "hold buffering: every endpoint meets hold (%.3f ns at slow, %.3f ns at fast), nothing repaired" \
        [sta::worst_slack -scene slow -min] [sta::worst_slack -scene fast -min]]
    } else {
      set kept 0
      foreach path [find_timing_paths -path_delay min -slack_max 0.05 -group_path_count 10000 -endpoint_path_count 1] {
        if {[get_property $path slack] < 0.0} {
          continue
        }
        set net [sta::sta_to_db_net [get_nets -of_objects [get_property $path endpoint]]]
        if {$net ne "NULL" && ![$net isDoNotTouch]} {
          $net setDoNotTouch 1
          lappend held $net
          incr kept
        }
      }
      set freed 0
      foreach path $missing {
        set net [sta::sta_to_db_net [get_nets -of_objects [get_property $path endpoint]]]
        if {$net ne "NULL" && [$net isDoNotTouch]} {
          $net setDoNotTouch 0
          incr freed
        }
      }
      puts "hold buffering: [llength $missing] endpoints miss hold; $freed held nets into them are freed, $kept changed nets into endpoints that meet hold are held"
      set before_hold_count [llength [$block getInsts]]
      repair_timing -hold -hold_margin 0.05 -skip_pin_swap
      puts [format "hold buffering: %d cells added, hold %.3f ns at slow, %.3f ns at fast, setup %.3f ns" \
        [expr {[llength [$block getInsts]] - $before_hold_count}] [sta::worst_slack -scene slow -min] \
        [sta::worst_slack -scene fast -min] [sta::worst_slack -scene slow -max]]
    }
  }
  foreach net $held {
    $net setDoNotTouch 0
  }
  set buffered [expr {[llength [$block getInsts]] - $before_count}]
  puts [format "setup buffering: %d cells added, worst slack %.3f ns, hold %.3f ns" $buffered \
    [sta::worst_slack -scene slow -max] [sta::worst_slack -scene fast -min]]
  legalize_new $base_cells
}

# SETUP SIZING
# Repair sized the new cells on placement estimates. Here the cells of the worst paths, new or
# of the base, are sized up on the extraction, where replace_cell keeps each
# net's extracted parasitics. Each step keeps the swap that gains most on the worst path, and
# only if it loses no total negative slack and makes no new hold miss. A resized base cell that
# legalization then shifts keeps its new size and counts as moved (1% of the base's instances
# may move). For ECO b such a cell used to keep its master and place, and the sizing ran again
# without it: on r24's base that undid four of its five swaps and left -0.064 ns where they had
# reached +0.144 ns (trial of ECO b on r24's final database).
set margin 0.15
set swaps 0
set settled {}
for {set step 0} {$step < 60} {incr step} {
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
      set cell [get_cells -quiet -of_objects $pin]
      if {[llength $cell] == 1} {
        set name [[sta::sta_to_db_inst $cell] getName]
        if {$size_base || ![dict exists $base_cells $name] || [dict exists $drivers $name]} {
          lappend stages [list [expr {$arrival - $previous}] $cell]
        }
      }
    }
    set previous $arrival
  }
  set tns [sta::total_negative_slack_cmd max]
  set hold_floor [expr {min([sta::worst_slack_cmd min], 5e-12)}]

  set best ""
  set best_slack [expr {$slack + 0.001}]
  foreach stage [lrange [lsort -real -decreasing -index 0 $stages] 0 5] {
    set cell [lindex $stage 1]
    set inst [sta::sta_to_db_inst $cell]
    set larger [larger_master $inst]
    if {$larger eq ""} {
      continue
    }
    set master [[$inst getMaster] getName]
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
puts [format "setup sizing: %d cells sized up, worst slack %.3f to %.3f ns, hold %.3f to %.3f ns" $swaps \
  $before_setup [sta::worst_slack -scene slow -max] $before_hold [sta::worst_slack -scene fast -min]]

legalize_new $base_cells

# LONG WIRES OF WEAK DRIVERS
# repair_timing does not buffer a net with a single load, so with ECO_POSTROUTE_BUFFERING set,
# a failing path that still runs through a changed net whose driver has no larger size gets a
# sg13g2_buf_4 beside that driver, on the stage that takes longest. The buffer stays only if
# the endpoint gains and total slack and hold lose nothing. On e10's extraction, eco_a_1129 (a
# nand4_1) drove 250 um into ev_placed's cone in 0.98 ns, and such a buffer took the endpoint
# from -0.083 to +0.466 ns.
proc wire_buffer {net inst name} {
  set block [ord::get_db_block]
  lassign [$inst getLocation] x y
  set units [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -buffer_name $name \
    -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
  foreach iterm [$net getITerms] {
    if {[string match ${name}* [[$iterm getInst] getName]]} {
      return [$iterm getInst]
    }
  }
  error "wire buffer: no buffer $name on [$net getName]"
}

proc remove_wire_buffer {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

set wire_buffers 0
if {[info exists ::env(ECO_POSTROUTE_BUFFERING)] && $::env(ECO_POSTROUTE_BUFFERING)} {
  set touched [changed_nets $base_cells $base_nets]
  set settled {}
  for {set step 0} {$step < 20} {incr step} {
    set path ""
    foreach candidate [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
      if {[get_full_name [get_property $candidate endpoint]] ni $settled} {
        set path $candidate
        break
      }
    }
    if {$path eq ""} {
      break
    }
    set endpoint [get_property $path endpoint]
    set endpoint_name [get_full_name $endpoint]
    set slack [get_property $path slack]
    set stages {}
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "output"} {
        set cell [get_cells -quiet -of_objects $pin]
        if {[llength $cell] == 1} {
          set inst [sta::sta_to_db_inst $cell]
          set iterm [$inst findITerm [file tail [get_full_name $pin]]]
          if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [dict exists $touched [[$iterm getNet] getName]]
              && [larger_master $inst] eq ""} {
            lappend stages [list [expr {$arrival - $previous}] $inst [$iterm getNet]]
          }
        }
      }
      set previous $arrival
    }
    lappend settled $endpoint_name
    set stages [lsort -real -decreasing -index 0 $stages]
    if {![llength $stages] || [lindex $stages 0 0] < 0.3} {
      continue
    }
    lassign [lindex $stages 0] delay inst net
    set tns [sta::total_negative_slack_cmd max]
    set hold_floor [expr {min([sta::worst_slack_cmd min], 5e-12)}]
    if {[catch {wire_buffer $net $inst eco_$::env(ECO_NAME)_wire_$wire_buffers} buffer]} {
      puts "wire buffer: none on [$net getName], $buffer"
      continue
    }
    set new_slack [get_property [lindex [find_timing_paths -path_delay max -to $endpoint] 0] slack]
    if {$new_slack > $slack + 0.001 && [sta::total_negative_slack_cmd max] >= $tns - 1e-13
        && [sta::worst_slack_cmd min] >= $hold_floor} {
      puts [format "wire buffer: %s on %s (%.3f ns stage), %s from %.3f to %.3f ns" [$buffer getName] \
        [$net getName] $delay $endpoint_name $slack $new_slack]
      incr wire_buffers
      set settled [lrange $settled 0 end-1]
    } else {
      puts [format "wire buffer: none on %s, %s stays at %.3f ns" [$net getName] $endpoint_name $slack]
      remove_wire_buffer $buffer
    }
  }
  puts [format "wire buffers: %d added, worst slack %.3f ns, hold %.3f ns" $wire_buffers \
    [sta::worst_slack -scene slow -max] [sta::worst_slack -scene fast -min]]
  legalize_new $base_cells
}
check_placement -verbose

# ROUTING
# Every net on a resized or moved cell loses its wires, so the router builds it again.
set changed [changed_nets $routed_cells $routed_nets]
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "routing: [dict size $changed] nets on $sized drivers sized for their limits, $swaps cells sized for setup and [dict size $clock_moved] flops moved for clock-pin slew routed again"
global_route -end_incremental
filler_placement $fill_cells
global_connect
# In run c12 the detailed router stopped on ECO a's database with DRT-0218 (guide not connected
# to design) on net6632, a base tie net to which ECO a adds a load 55 um away, three times in
# one session, also after its wires were destroyed and it was routed again globally. ECO a's
# route stage had routed it in guides of its own (the base's guides and a branch). A net that
# the router names so takes back the guides that it had before this round, when its pins are
# those it had then, and the router runs again.
for {set attempt 0} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -droute_end_iter 64 -output_drc $build_dir/reports/eco_drc.rpt -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set names [lsort -unique [lmap {match name} [regexp -all -inline {Guide is not connected to design for net (\S+)} $log] {set name}]]
  if {$attempt >= 2 || ![llength $names]} {
    error $message
  }
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![dict exists $routed_guides $name] || [dict exists $changed $name]} {
      error "DRT-0218 names $name, which has no guides from before this round to take back"
    }
    puts "routing: $name has a guide that misses its pins (DRT-0218) and takes back its guides from the ECO's route stage"
    create_guides $net [dict get $routed_guides $name]
  }
}
for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
  remove_fillers
  repair_antennas sg13g2_antennanp
  filler_placement $fill_cells
  global_connect
  detailed_route -droute_end_iter 64 -output_drc $build_dir/reports/eco_drc.rpt -verbose 1
}
check_antennas -report_file $build_dir/reports/eco_antenna.txt

# RESULT
# The nets of the first routing add to those routed again here.
set source [open $build_dir/reports/eco_changes.txt]
regexp {nets routed again (\d+)} [read $source] -> rerouted
close $source
write_db $build_dir/7_postroute.odb
report_changes "ECO $::env(ECO_NAME)" $base_cells [expr {$rerouted + [dict size $changed]}] 300 1 $build_dir/reports/eco_changes.txt
