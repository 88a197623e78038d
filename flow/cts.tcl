source flow/setup.tcl
source flow/clock_report.tcl
read_db $build_dir/5_stitch.odb
read_sdc flow/sdc/func.sdc
source flow/rc.tcl
set_routing_layers -signal Metal1-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set block [ord::get_db_block]

# CLOCK TREE
# Leaves drive up to 8 sinks, the kit's fanout limit; those of the revision B ECO targets are
# brought down to 6 below (ECO TARGET LEAVES). Wires from the roots get a buffer every 400 um:
# at 200 um, sg13g2_buf_8 branches put up to 24 buffers between the port and a register, and the
# placement estimate gave a mean insertion of 3.64 ns at slow against 3.38 ns at 400 um, with the
# same spread on the ungated registers (0.6 ns) and 373 fewer buffers (trials on r22's placement).
# The builder picks its buffers from the list by derating their capacitance limits, and with
# sg13g2_buf_16 on the list and as the root it put that size on every node of r22's tree, 3,188
# buffers that took half of the block's power (runs/m01_power_by_group.rst). Here the branches take sg13g2_buf_8, the leaves
# sg13g2_buf_4, and a buffer whose loads miss the slew target is sized up on the global routes
# (CLOCK BUFFER SIZES). The builder's dummy loads (598 on r22, 1.3 mW) are left out: the gated
# branches are balanced below on the global routes, where the clock wires are known.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 400 -repair_clock_nets \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4 \
  -dont_use_dummy_load

# TREE HELPERS
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_input {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm A]
  }
  return $iterm
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc fanout {net} {
  return [expr {[llength [$net getITerms]] - 1}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Move a clock pin onto the input net of the buffer that drives it. The net above must stay
# within the fanout limit of 8, and a buffer left without loads is removed.
proc move_up {inst} {
  set pin [clock_input $inst]
  set net [$pin getNet]
  set driver [clock_driver $net]
  if {$driver eq "" || ![is_buffer [$driver getInst]]} {
    return 0
  }
  set buffer [$driver getInst]
  set upstream [[clock_input $buffer] getNet]
  if {[fanout $upstream] + ([fanout $net] > 1) > 8} {
    return 0
  }
  $pin disconnect
  $pin connect $upstream
  if {[fanout $net] == 0} {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  return 1
}

# Put a buffer of its own in front of a clock pin, placed on the instance.
set added_buffers 0
proc move_down {inst} {
  global added_buffers
  set block [ord::get_db_block]
  set pin [clock_input $inst]
  set net [$pin getNet]
  set name "skewbuf_$added_buffers"
  incr added_buffers
  # One clock pin is a light load: the leaf size serves.
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  $pin disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $pin connect $output
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  return 1
}

# FANOUT OF BRANCH NETS
# The tree builder puts a buffer on a branch of its H-tree only every 200 um, so a tree whose
# sinks lie in a smaller region gets no buffer between the root and its leaves. On r15's
# placement the 129 registers behind u_rotation_buffer's clock gate lay in 141 x 186 um, and the
# root buffer drove all 32 leaf buffers on one net against the fanout limit of 8. Every clock
# net above 8 loads is split here: its loads are halved by place along the longer side until
# each group has 8 at most, and each group gets a buffer at its centre, driven by the net.
set split_buffers 0
proc split_groups {loads groups} {
  if {$groups <= 1} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [center [$load getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed {}
  foreach load $loads {
    lappend keyed [list [lindex [center [$load getInst]] $axis] $load]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  set first_groups [expr {$groups / 2}]
  set first [expr {int(round(double([llength $sorted]) * $first_groups / $groups))}]
  return [concat [split_groups [lrange $sorted 0 [expr {$first - 1}]] $first_groups] \
                 [split_groups [lrange $sorted $first end] [expr {$groups - $first_groups}]]]
}

proc split_clock_net {net} {
  global split_buffers
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  set groups [expr {([llength $loads] + 7) / 8}]
  foreach group [split_groups $loads $groups] {
    set name "clkbuf_split_$split_buffers"
    incr split_buffers
    # The branch size; a group whose loads miss the slew target is sized up on the global routes.
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign [center [$load getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      $load disconnect
      $load connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
  }
  return $groups
}

set split_nets 1
while {$split_nets} {
  set split_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [clock_driver $net] eq "" || [fanout $net] <= 8} {
      continue
    }
    set loads [fanout $net]
    set groups [split_clock_net $net]
    puts "[$net getName]: $loads loads split under $groups buffers"
    incr split_nets
  }
}
puts "added $split_buffers buffers to keep clock nets within a fanout of 8"

# REGISTERS ON BRANCH NETS
# Sink clustering leaves some registers alone on the branch nets beside the leaf buffers, where
# they run a buffer early. Each gets a buffer of its own.
set single_registers 0
foreach net [$block getNets] {
  set driver [clock_driver $net]
  if {$driver eq "" || ![string match clkbuf_* [[$driver getInst] getName]]} {
    continue
  }
  set registers {}
  set buffers 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers $inst
    } elseif {$iterm ne $driver && [string match clkbuf_* [$inst getName]]} {
      incr buffers
    }
  }
  if {$buffers} {
    foreach register $registers {
      move_down $register
      incr single_registers
    }
  }
}
puts "gave $single_registers registers on branch nets a buffer of their own"

# LAST BRANCH LEVEL
# The H-tree splits its loads in equal halves at every level, so a last branch buffer beside an
# SRAM stack can collect loads from both sides of it. The macros block Metal1 to Metal4 and
# leave Metal5 east-west only, so such a wire runs round the end of the stack, which the
# placement estimate does not see: on r15's global routes these wires reached 0.58 ns. Loads
# are moved between the last branch buffers of the same tree, at most 8 a buffer (6 where the
# loads are registers), while the longest route from a buffer to a load gets shorter. Route
# lengths include the detour round the stacks.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc route_length {x1 y1 x2 y2} {
  global macro_boxes
  set low_x [expr {min($x1, $x2)}]
  set high_x [expr {max($x1, $x2)}]
  set low_y [expr {min($y1, $y2)}]
  set high_y [expr {max($y1, $y2)}]
  set spans {}
  foreach box $macro_boxes {
    lassign $box box_x1 box_y1 box_x2 box_y2
    if {$box_y1 < $high_y && $box_y2 > $low_y} {
      lappend spans [list $box_x1 $box_x2]
    }
  }
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    if {[llength $merged] && [lindex $span 0] <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $span 1], [lindex $merged end 1])}]
    } else {
      lappend merged $span
    }
  }
  set detour 0
  foreach span $merged {
    lassign $span low high
    if {$low <= $low_x && $high_x <= $high} {
      set detour [expr {2 * min($low_x - $low, $high - $high_x)}]
    }
  }
  return [expr {$high_x - $low_x + $high_y - $low_y + $detour}]
}

proc load_cost {load driver} {
  global load_xy driver_xy
  return [route_length {*}$load_xy($load) {*}$driver_xy($driver)]
}

set trees [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_\d+_\d+__f_(.+)$} [$inst getName] -> tree]} {
    dict lappend trees $tree $inst
  }
}

set reassigned 0
set shortest_worth [ord::microns_to_dbu 150]
dict for {tree drivers} $trees {
  if {[llength $drivers] < 2} {
    continue
  }
  foreach table {load_pin load_xy is_register owner count register_count driver_xy members candidates came} {
    array unset $table
  }
  set loads 0
  for {set driver 0} {$driver < [llength $drivers]} {incr driver} {
    set driver_xy($driver) [center [lindex $drivers $driver]]
    set count($driver) 0
    set register_count($driver) 0
    set members($driver) {}
    foreach iterm [[[[lindex $drivers $driver] findITerm X] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load_pin($loads) $iterm
      set load_xy($loads) [center [$iterm getInst]]
      set is_register($loads) [[[$iterm getInst] getMaster] isSequential]
      set owner($loads) $driver
      lappend members($driver) $loads
      incr count($driver)
      incr register_count($driver) $is_register($loads)
      incr loads
    }
  }
  set longest_before 0
  for {set load 0} {$load < $loads} {incr load} {
    set longest_before [expr {max($longest_before, [load_cost $load $owner($load)])}]
    set ranked {}
    for {set driver 0} {$driver < [llength $drivers]} {incr driver} {
      lappend ranked [list [load_cost $load $driver] $driver]
    }
    set candidates($load) [lrange [lsort -real -index 0 $ranked] 0 11]
  }

  # The longest load not yet settled looks for a chain of moves, each shorter than 0.9 of its
  # route, that ends at a buffer with room. A load without such a chain is settled.
  set settled {}
  for {set pass 0} {$pass < 4 * $loads} {incr pass} {
    set worst -1
    set worst_cost 0
    for {set load 0} {$load < $loads} {incr load} {
      set cost [load_cost $load $owner($load)]
      if {$cost > $worst_cost && ![dict exists $settled $load]} {
        set worst $load
        set worst_cost $cost
      }
    }
    set bound [expr {0.9 * $worst_cost}]
    if {$bound < $shortest_worth} {
      break
    }
    array unset came
    set queue {}
    foreach entry $candidates($worst) {
      lassign $entry cost driver
      if {$cost < $bound && $driver != $owner($worst) && ![info exists came($driver)]} {
        set came($driver) [list -1 $worst]
        lappend queue $driver
      }
    }
    set found -1
    while {[llength $queue]} {
      set queue [lassign $queue driver]
      set incoming $is_register([lindex $came($driver) 1])
      if {$count($driver) < 8 && $register_count($driver) + $incoming <= 6} {
        set found $driver
        break
      }
      foreach load $members($driver) {
        if {$register_count($driver) + $incoming - $is_register($load) > 6} {
          continue
        }
        foreach entry $candidates($load) {
          lassign $entry cost next
          if {$cost < $bound && ![info exists came($next)]} {
            set came($next) [list $driver $load]
            lappend queue $next
          }
        }
      }
    }
    if {$found < 0} {
      dict set settled $worst 1
      continue
    }
    set driver $found
    while {$driver >= 0} {
      lassign $came($driver) previous load
      set old $owner($load)
      incr count($old) -1
      incr register_count($old) [expr {-$is_register($load)}]
      set members($old) [lsearch -all -inline -not -exact $members($old) $load]
      set owner($load) $driver
      incr count($driver)
      incr register_count($driver) $is_register($load)
      lappend members($driver) $load
      set driver $previous
    }
  }

  set longest_after 0
  for {set load 0} {$load < $loads} {incr load} {
    set longest_after [expr {max($longest_after, [load_cost $load $owner($load)])}]
    set net [[[lindex $drivers $owner($load)] findITerm X] getNet]
    if {[$load_pin($load) getNet] ne $net} {
      $load_pin($load) disconnect
      $load_pin($load) connect $net
      incr reassigned
    }
  }
  for {set driver 0} {$driver < [llength $drivers]} {incr driver} {
    if {$count($driver) == 0} {
      set net [[[lindex $drivers $driver] findITerm X] getNet]
      odb::dbInst_destroy [lindex $drivers $driver]
      odb::dbNet_destroy $net
    }
  }
  if {$longest_after < $longest_before} {
    puts [format "%s: %d last branch buffers, %d loads, longest route %.0f um, was %.0f um" $tree \
      [llength $drivers] $loads [ord::dbu_to_microns $longest_after] [ord::dbu_to_microns $longest_before]]
  }
}
puts "moved $reassigned loads between last branch buffers"

# ECO TARGET LEAVES
# Leaves that clock a register named as a revision B ECO target keep at most 6 clock sinks, so
# that the ECOs' new flops can join them within the fanout limit of 8 (design review R7). The
# other registers of such a leaf move, farthest from the leaf buffer first, to the nearest peer
# leaf with room within 120 um. A peer hangs below the same clock gate (or none), and its
# buffer's output lies within 0.1 ns of this one's at slow on the placement estimate, the window
# in which the ECOs hang a new flop on a leaf. The builder hangs the SRAMs' tree and the
# registers' tree on the same port, and a register moved onto an SRAM leaf by place alone came
# 1.3 ns early (trial). Registers still over the limit get a leaf of their own, and last the
# target registers themselves move. The same registers are padded in placement and listed by
# scripts/eco_leaves.tcl.
set eco_target_patterns {
  u_placer/s8_offset* u_placer/s8_end_offset* u_placer/end_write_expected*
  u_delineator/section_left* u_delineator/dl_section* u_ring/result*
}
set eco_leaf_sinks 6
set eco_leaf_reach [ord::microns_to_dbu 120]
set eco_parent_reach [ord::microns_to_dbu 300]
set eco_latency_window 0.1

proc clock_sinks_of {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# The net at the top of a net's chain of buffers: the clock port's net or a clock gate's output.
proc clock_root {net} {
  while 1 {
    set driver [clock_driver $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      return [$net getName]
    }
    set net [[clock_input [$driver getInst]] getNet]
  }
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Latency in ns at the output of the buffer that drives a net, the latest over the corners (the
# slow one).
proc net_latency {net} {
  set driver [clock_driver $net]
  set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}

proc peers {net candidates} {
  global eco_latency_window
  set own [net_latency $net]
  set found {}
  foreach other $candidates {
    if {$other eq $net} {
      continue
    }
    set latency [net_latency $other]
    if {[string is double -strict $own] && [string is double -strict $latency]
        && abs($latency - $own) <= $eco_latency_window} {
      lappend found $other
    }
  }
  return $found
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

set target_insts [dict create]
foreach pattern $eco_target_patterns {
  foreach cell [get_cells -quiet $pattern] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm CLK] ne "NULL" && [[$inst findITerm CLK] getNet] ne "NULL"} {
      dict set target_insts [$inst getName] $inst
    }
  }
}
if {[dict size $target_insts] == 0} {
  error "ECO target leaves: no register matches $eco_target_patterns"
}
set target_leaves [dict create]
dict for {name inst} $target_insts {
  set net [[$inst findITerm CLK] getNet]
  dict set target_leaves [$net getName] $net
}

# Leaves, nets driven by a buffer with a register clock pin on them, and their parents, by root.
set leaves_of_root [dict create]
set parents_of_root [dict create]
foreach net [$block getNets] {
  set driver [clock_driver $net]
  if {$driver eq "" || ![is_buffer [$driver getInst]] || ![llength [clock_sinks_of $net]]} {
    continue
  }
  set root [clock_root $net]
  dict lappend leaves_of_root $root $net
  set parent [[clock_input [$driver getInst]] getNet]
  if {[clock_driver $parent] ne "" && (![dict exists $parents_of_root $root]
      || [lsearch -exact [dict get $parents_of_root $root] $parent] < 0)} {
    dict lappend parents_of_root $root $parent
  }
}

proc nearest_with_room {xy candidates limit reach} {
  set best ""
  set best_distance $reach
  foreach other $candidates {
    if {[fanout $other] >= 8 || [llength [clock_sinks_of $other]] >= [uplevel #0 [list $limit $other]]} {
      continue
    }
    set d [distance $xy [center [[clock_driver $other] getInst]]]
    if {$d < $best_distance} {
      set best $other
      set best_distance $d
    }
  }
  return $best
}

proc sink_room {net} {
  global target_leaves eco_leaf_sinks
  return [expr {[dict exists $target_leaves [$net getName]] ? $eco_leaf_sinks : 8}]
}

proc target_room {net} {
  global eco_leaf_sinks
  return $eco_leaf_sinks
}

proc load_room {net} {
  return 8
}

set eco_moves 0
set eco_short 0
set eco_new_leaves 0
set eco_room_moves 0
dict for {leaf_name net} $target_leaves {
  set sinks [clock_sinks_of $net]
  if {[llength $sinks] <= $eco_leaf_sinks} {
    continue
  }
  set root [clock_root $net]
  set leaf_xy [center [[clock_driver $net] getInst]]
  set peer_leaves [peers $net [dict get $leaves_of_root $root]]
  set movable {}
  foreach iterm $sinks {
    set inst [$iterm getInst]
    if {![dict exists $target_insts [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend movable [list [distance [center $inst] $leaf_xy] $iterm]
    }
  }
  set excess [expr {[llength $sinks] - $eco_leaf_sinks}]
  foreach entry [lsort -integer -decreasing -index 0 $movable] {
    if {$excess == 0} {
      break
    }
    set iterm [lindex $entry 1]
    set best [nearest_with_room [center [$iterm getInst]] $peer_leaves sink_room $eco_leaf_reach]
    if {$best eq ""} {
      continue
    }
    $iterm disconnect
    $iterm connect $best
    incr excess -1
    incr eco_moves
  }

  # Registers still over the limit get a leaf of their own, on this leaf's parent net while it
  # has room under the fanout limit, or else on the nearest peer parent with room within 300 um.
  # With neither, a leaf without targets moves from this parent to a peer parent with room.
  if {$excess > 0} {
    set parent [[clock_input [[clock_driver $net] getInst]] getNet]
    set peer_parents {}
    if {[dict exists $parents_of_root $root]} {
      set peer_parents [peers $parent [dict get $parents_of_root $root]]
    }
    if {[fanout $parent] >= 8} {
      set other [nearest_with_room $leaf_xy $peer_parents load_room $eco_parent_reach]
      if {$other ne ""} {
        set parent $other
      }
    }
    if {[fanout $parent] >= 8} {
      foreach load [$parent getITerms] {
        set load_inst [$load getInst]
        if {![$load isInputSignal] || ![is_buffer $load_inst]
            || [dict exists $target_leaves [[[$load_inst findITerm X] getNet] getName]]} {
          continue
        }
        set other [nearest_with_room [center $load_inst] $peer_parents load_room $eco_parent_reach]
        if {$other ne ""} {
          $load disconnect
          $load connect $other
          incr eco_room_moves
          break
        }
      }
    }
    set remaining {}
    foreach iterm [clock_sinks_of $net] {
      if {[[[$iterm getInst] getMaster] isSequential]} {
        lappend remaining [list [distance [center [$iterm getInst]] $leaf_xy] $iterm]
      }
    }
    set group {}
    foreach entry [lsort -integer -decreasing -index 0 $remaining] {
      if {[llength $group] < $excess} {
        lappend group [lindex $entry 1]
      }
    }
    if {[fanout $parent] < 8 && [llength $group] == $excess} {
      set name "ecoleaf_$eco_new_leaves"
      incr eco_new_leaves
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
      set output [odb::dbNet_create $block "${name}_net"]
      $output setSigType CLOCK
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        lassign [center [$iterm getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        $iterm disconnect
        $iterm connect $output
      }
      [$buffer findITerm A] connect $parent
      [$buffer findITerm X] connect $output
      $buffer setLocation [expr {$sum_x / $excess}] [expr {$sum_y / $excess}]
      $buffer setPlacementStatus PLACED
      dict set target_leaves [$output getName] $output
      incr eco_moves $excess
      set excess 0
    }
  }
  # Last, target registers themselves move to a peer leaf that keeps 6 sinks at most with them.
  if {$excess > 0} {
    set targets_here {}
    foreach iterm [clock_sinks_of $net] {
      if {[dict exists $target_insts [[$iterm getInst] getName]]} {
        lappend targets_here [list [distance [center [$iterm getInst]] $leaf_xy] $iterm]
      }
    }
    foreach entry [lsort -integer -decreasing -index 0 $targets_here] {
      if {$excess == 0} {
        break
      }
      set iterm [lindex $entry 1]
      set best [nearest_with_room [center [$iterm getInst]] $peer_leaves target_room $eco_leaf_reach]
      if {$best eq ""} {
        continue
      }
      $iterm disconnect
      $iterm connect $best
      dict set target_leaves [$best getName] $best
      incr excess -1
      incr eco_moves
    }
  }
  if {$excess > 0} {
    puts "ECO target leaf $leaf_name keeps [expr {$eco_leaf_sinks + $excess}] sinks: no peer leaf or parent with room"
    incr eco_short
  }
}
unset_propagated_clock [all_clocks]
puts "ECO target leaves: [dict size $target_insts] registers on [dict size $target_leaves] leaves, $eco_moves registers moved, $eco_new_leaves new leaves, $eco_room_moves leaves moved to make room, $eco_short leaves left above $eco_leaf_sinks sinks"

# BALANCE ON GLOBAL ROUTES
# The tree builder balances the branches behind the clock gates on its own delay model, and the
# placement estimate misses the detours of the clock wires. On r15's global routes the gated
# groups' means lay from 0.3 ns below to 0.2 ns above the ungated registers' mean. The tree is
# routed here with the global-route stage's layers, and in each round every gate whose
# registers' mean is more than 0.7 of a buffer delay from the ungated mean moves up its branch
# or gets buffers added in front, one for each buffer delay of the offset. Single leaves are not
# moved: buffers added in front of early leaves left the earliest register where it was and
# made the latest 0.07 ns later (r15 trial).
set buffer_delay 0.11

proc clock_group {iterm} {
  global group_of_net
  set visited {}
  set group main
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set name [$net getName]
    if {[info exists group_of_net($name)]} {
      set group $group_of_net($name)
      break
    }
    lappend visited $name
    set driver [clock_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      set group [$inst getName]
      break
    }
    set iterm [clock_input $inst]
  }
  foreach name $visited {
    set group_of_net($name) $group
  }
  return $group
}

proc measure_groups {} {
  global group_of_net group_times
  foreach table {group_of_net group_times} {
    array unset $table
  }
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    set iterm [sta::sta_to_db_pin $pin]
    set group [clock_group $iterm]
    set time [expr {[dict get $corners slow] * 1e9}]
    lappend group_times($group) $time
  }
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# CLOCK BUFFER SIZES
# Each buffer of the clock network is sized up one step, as far as sg13g2_buf_16, while the slow
# slew at its loads misses a target on the global routes: 0.15 ns at clock pins, which keeps
# sign-off's 150 ps at the typical corner with margin (the slow corner reads about 1.17 times
# the typical slew here), and 0.25 ns at the inputs of other clock buffers.
set clock_pin_slew 0.15e-9
set clock_node_slew 0.25e-9

proc clock_network_buffers {} {
  set block [ord::get_db_block]
  set buffers {}
  set queue {}
  foreach port {core_clk ring_clk} {
    lappend queue [[$block findBTerm $port] getNet]
  }
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_buffer $inst]} {
        lappend buffers $inst
      } elseif {!([string match sg13g2_*lgcp* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $buffers
}

proc size_clock_buffers {} {
  global clock_pin_slew clock_node_slew
  set next_size {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
  set resized 0
  foreach inst [clock_network_buffers] {
    set master [[$inst getMaster] getName]
    if {![dict exists $next_size $master]} {
      continue
    }
    set miss 0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set limit [expr {[is_buffer [$iterm getInst]] ? $clock_node_slew : $clock_pin_slew}]
      if {[get_property $pin slew_max] * 1e-9 > $limit} {
        set miss 1
        break
      }
    }
    if {$miss} {
      replace_cell [get_cells [$inst getName]] [dict get $next_size $master]
      incr resized
    }
  }
  return $resized
}

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
detailed_placement
# Congestion is allowed here, since only the clock wires are read from this route.
global_route -congestion_iterations 100 -allow_congestion

estimate_parasitics -global_routing
for {set pass 0} {$pass < 3} {incr pass} {
  set resized [size_clock_buffers]
  puts "clock buffer sizes, pass $pass: sized up $resized clock buffers"
  if {$resized == 0} {
    break
  }
  estimate_parasitics -global_routing
}

for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -global_routing
  measure_groups
  set target [mean $group_times(main)]
  set moves 0
  global_route -start_incremental
  foreach group [array names group_times] {
    if {$group eq "main"} {
      continue
    }
    set offset [expr {($target - [mean $group_times($group)]) / $buffer_delay}]
    set steps [expr {int($offset + ($offset < 0 ? -0.3 : 0.3))}]
    set gate [$block findInst $group]
    for {set step 0} {$step < abs($steps)} {incr step} {
      if {!($steps < 0 ? [move_up $gate] : [move_down $gate])} {
        break
      }
      incr moves
    }
  }
  global_route -end_incremental
  set all {}
  foreach group [array names group_times] {
    lappend all {*}$group_times($group)
  }
  puts [format "round %d: registers %.3f to %.3f ns at slow, ungated mean %.3f, %d gate moves" \
    $round [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $target $moves]
  if {$moves == 0} {
    break
  }
}
estimate_parasitics -global_routing
report_clock_arrivals $build_dir/reports/cts_clock_routed.txt
set_routing_layers -signal Metal1-Metal5

# PORT BUDGETS
# The budgets count from the registers' mean arrival, so the SDC is read again on the built tree.
set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc
estimate_parasitics -placement
report_clock_arrivals $build_dir/reports/cts_clock_built.txt

# SRAM CLOCK PINS
# The tree builder balances the SRAM clock pins to the registers. Where a port's read paths have
# less slack than the paths into it, its clock pin is moved up its branch, one buffer at a time
# and never past a clock gate, which lends the read paths time from the inputs. It stops once
# the input paths keep no more than 0.5 ns over the read paths, or the SRAM is clocked 0.5 ns
# ahead of the registers' mean at the slow corner. A buffer left without loads is removed.
# Inputs are not lent more, because their wires into the SRAM channels grow in routing.
set sram_lead 0.5e-9
set slack_margin 0.5
set register_mean [dict get [lindex [::clock_arrival::measure core_clk] 2] slow]
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach name {A_CLK B_CLK} {
      set iterm [$inst findITerm $name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend sram_pins $iterm
      }
    }
  }
}

proc slow_latency {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set vertex [lindex [$pin vertices] 0]
  return [dict get [::clock_arrival::at_vertex $vertex rise] core_clk slow]
}

proc port_slacks {iterm} {
  set instance [[$iterm getInst] getName]
  set port [string index [[$iterm getMTerm] getName] 0]
  set slacks {}
  foreach direction {-to -from} pins [list [get_pins $instance/${port}_*] [get_pins $instance/${port}_CLK]] {
    set slack 1000.0
    foreach path [find_timing_paths -path_delay max $direction $pins -group_path_count 1] {
      set slack [expr {min($slack, [get_property $path slack])}]
    }
    lappend slacks $slack
  }
  return $slacks
}

proc driving_buffer {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        return $inst
      }
    }
  }
  return ""
}

set pending $sram_pins
set moves 0
while {[llength $pending]} {
  set next {}
  foreach iterm $pending {
    lassign [port_slacks $iterm] input_slack read_slack
    if {[slow_latency $iterm] <= $register_mean - $sram_lead || $input_slack - $read_slack < $slack_margin} {
      continue
    }
    set net [$iterm getNet]
    set buffer [driving_buffer $net]
    if {$buffer eq ""} {
      puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] reached the top of its branch"
      continue
    }
    # The net above must stay within the fanout limit of 8 with the SRAM pin on it.
    set upstream [[$buffer findITerm A] getNet]
    set loads [expr {[llength [$upstream getITerms]] - 1 + ([llength [$net getITerms]] > 2)}]
    if {$loads > 8} {
      continue
    }
    $iterm disconnect
    $iterm connect $upstream
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }
    incr moves
    lappend next $iterm
  }
  set pending $next
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}
puts "moved the SRAM clock pins up $moves buffers in all"
report_clock_arrivals $build_dir/reports/cts_clock_sram.txt

# TIMING REPAIR
# Scan enable is freed here so the shift paths between neighbouring flops get hold repair. Both
# modes hold it constant, so its own fanout tree is not timed. Setup is repaired on the placement
# estimate and the repairs are legalized.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 500
detailed_placement

# HOLD ON GLOBAL ROUTES
# Hold is repaired where the clock wires are known. The placement estimate spread r22's core_clk
# over 0.62 ns at slow against 0.41 ns once extracted, and its hold repairs here, 2,141 buffers,
# answered skews that routing did not show. The whole design is routed globally with the global
# route stage's layers, and the parasitics of those routes are written out and read back over
# the placement estimate. Repairing with the routes as the resizer's own source reroutes after
# every buffer (trial: no endpoint done in 11 minutes); this way only the nets that a repair
# makes are estimated from placement, short nets beside their loads. The margin covers the step
# from these routes to the extraction; the post-route stage repairs what is left on the
# extraction itself.
set hold_margin 0.03
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
global_route -congestion_iterations 100 -allow_congestion
estimate_parasitics -global_routing -spef_file $build_dir/6_cts_groute.spef
puts "hold on the global routes:"
report_wns -min
report_tns -min
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_cts_groute_$corner.spef
}
puts "hold on the global routes, read back over the placement estimate:"
report_wns -min
report_tns -min
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
set_routing_layers -signal Metal1-Metal5

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# REPORTS
read_sdc flow/sdc/func.sdc
estimate_parasitics -placement
report_clock_arrivals $build_dir/reports/cts_clock.txt
set report $build_dir/reports/cts_timing.txt
report_clock_skew > $report
report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $report
report_checks -scenes slow -path_delay max -group_path_count 50 -format end >> $report
report_checks -scenes fast -path_delay min -group_path_count 5 >> $report
report_wns -max >> $report
report_tns -max >> $report
report_wns -min >> $report
report_tns -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_wns -max
report_tns -max
report_wns -min
report_tns -min
report_design_area

write_db $build_dir/6_cts.odb
