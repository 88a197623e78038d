source flow/setup.tcl
source eco/common.tcl
set base $::env(ECO_BASE)
read_db $base
set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc
source flow/rc.tcl
read_spef -corner slow [file rootname $base]_slow.spef
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set block [ord::get_db_block]
index_registers
source $build_dir/taps.tcl

# ROUTING LAYERS
# As in the base's global route and post-route stages.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

# BASE STATE
set base_cells [snapshot_cells]
set base_nets [snapshot_nets]
remove_fillers
global_route -start_incremental

# PORTS OF THE MARKER CHECK
# Only the ports that the mapped logic uses are tapped. Each register port takes the copy of
# the register output with the most slack, and must have the polarity that the logic expects.
# Where every such copy is full, the port gets a net of its own from one new cell.
proc q_ports {ports used port register width inverted {point {}} {first 0}} {
  for {set i 0} {$i < $width} {incr i} {
    set name [expr {$width == 1 ? $register : "$register\[[expr {$first + $i}]\]"}]
    set bit [expr {$width == 1 ? $port : "$port\[$i\]"}]
    if {![dict exists $used $bit]} {
      continue
    }
    if {[register_inverted $name] != $inverted} {
      error "$name does not hold the polarity that the ECO logic expects"
    }
    if {[catch {register_tap $name [dict get $used $bit] $point} net]} {
      set net [full_tap $name]
    }
    dict set ports $bit $net
  }
  return $ports
}

# Copies of a register nearest to the live state are tapped, where the check's late inputs are.
set live_x 0
set live_y 0
foreach name [register_bits u_delineator/section_left 24] {
  lassign [inst_center [register $name]] x y
  incr live_x $x
  incr live_y $y
}
set live_state [list [expr {$live_x / 24}] [expr {$live_y / 24}]]

set check [read_gate_netlist $build_dir/marker_check.v]
set used [used_ports $check]
set ports [dict create clk {} word_clk {} rst_n {}]
foreach {port register width inverted} {
  mc_valid             u_marker_compactor/mc_valid         1  0
  mc_ptr_valid         u_marker_compactor/mc_ptr_valid     1  0
  mc_seq_gap           u_marker_compactor/mc_seq_gap       1  0
  mc_ptr               u_marker_compactor/mc_ptr           5  0
  mc_ptr_pos           u_marker_compactor/mc_ptr_pos       4  0
  mc_count             u_marker_compactor/mc_count         5  0
  dl_count             u_delineator/dl_count               5  0
  dl_section           u_delineator/dl_section             3  0
  dl_header_done       u_delineator/dl_header_done         1  0
  dl_header_lane       u_delineator/dl_header_lane         4  0
  dl_end               u_delineator/dl_end                 1  0
  dl_end_lane          u_delineator/dl_end_lane            4  0
  dl_start             u_delineator/dl_start               1  0
  dl_start_lane        u_delineator/dl_start_lane          4  0
  dl_resync_lane_valid u_delineator/dl_resync_lane_valid   1  0
  dl_ddigest_en        u_delineator/dl_ddigest_en          1  0
  section_n            u_delineator/section                3  1
  section_left_n       u_delineator/section_left          24  1
  pad_bytes            u_delineator/pad_bytes              2  0
} {
  set ports [q_ports $ports $used $port $register $width $inverted $live_state]
}
set ports [q_ports $ports $used mc_ptr_top u_marker_compactor/mc_ptr 2 0 $live_state 22]
foreach {port net} $taps {
  dict set ports $port [$block findNet $net]
}

lassign [create_gate_netlist $check u_delineator eco_b_ $ports {ev_marker_mismatch ev_marker_mismatch}] \
  check_cells check_flops check_open check_ties

# PORTS OF THE MISMATCH COUNTER
# The ring's command_write register is named mem_we, after the port it drives.
set counter [read_gate_netlist $build_dir/mismatch_counter.v]
set used [used_ports $counter]
set ports [dict create clk {} rst_n {} ev_marker_mismatch [$block findNet ev_marker_mismatch]]
source $build_dir/ring_taps.tcl
foreach {port net} $ring_taps {
  dict set ports $port [$block findNet $net]
}
foreach {port register width} {
  command_valid   u_ring/command_valid    1
  command_write   u_ring/mem_we           1
  command_address u_ring/command_address 16
  memory_wait     u_ring/memory_wait      1
} {
  set ports [q_ports $ports $used $port $register $width 0]
}
set result_next {}
for {set i 0} {$i < 8} {incr i} {
  dict set ports "result_next_base\[$i\]" [register_net "u_ring/result\[$i\]" D]
  dict set result_next "result_next\[$i\]" "u_ring/eco_b_result_next\[$i\]"
}

lassign [create_gate_netlist $counter u_ring eco_b_ $ports $result_next] \
  counter_cells counter_flops counter_open counter_ties

# The base's next result of bits 7 to 0 now passes through the read-back.
for {set i 0} {$i < 8} {incr i} {
  set data [[register "u_ring/result\[$i\]"] findITerm D]
  $data disconnect
  $data connect [$block findNet "u_ring/eco_b_result_next\[$i\]"]
}

# PLACES, CLOCKS, RESETS AND SCAN
# The check's inputs come from three places, the marker compactor, the live state and the
# delineator's output registers, up to 0.7 mm apart on r20. Registers and taps with 1.5 ns of
# setup slack carry the long wires, so the check gathers at the inputs that arrive late, and
# the mismatch flop stands at its event logic.
set event_flops [lsearch -all -inline -glob [lmap inst $check_flops {$inst getName}] *ev_marker_mismatch*]
spread_new_cells [concat $check_cells $counter_cells] 1.5 [lmap name $event_flops {$block findInst $name}]

# On r32's base the spread left the loads of weak drivers 300 to 530 um from them: 19 bits of the
# delineator's sum (xor2_1 and xnor2_1), three of the digest compactor's end-lane decodes and
# three bits of the ring's next result (a22oi_1), which took 25 branch buffers in run r32e2. The
# library has these cells in no larger size, so neither repair nor the post-route rounds can size
# them. The spread weighs each base pin of a net without slack at 16, so a sum bit's OR gate
# stood among the eight base loads of the saturation net that it also reads, far from its sum.
# More rounds therefore weigh a net as a whole. A net from such a weak driver, of the base or of
# the ECO, pulls a load towards its driver alone and its driver towards its loads, at 32. A base
# net without slack pulls at 16 in all, shared among its base pins, and one with slack at 1 in
# all; a new pin of either weighs 1, as does each pin of the other new nets. The long wires then
# fall on drivers that repair can size.
proc settle_weak_nets {created light_slack followers rounds} {
  set new [dict create]
  foreach inst $created {
    dict set new [$inst getName] 1
  }
  set weak_masters [dict create]
  set kinds [dict create]
  set weak_count 0
  foreach inst $created {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $kinds [$net getName]]} {
        continue
      }
      set driver [driver_of $net]
      set weak 0
      if {$driver ne "NULL"} {
        set master [[$driver getInst] getMaster]
        if {![dict exists $weak_masters [$master getName]]} {
          dict set weak_masters [$master getName] [expr {![string match sg13g2_tie* [$master getName]]
            && ![has_larger_size $master]}]
        }
        set weak [dict get $weak_masters [$master getName]]
      }
      set base_count 0
      foreach other [$net getITerms] {
        if {![dict exists $new [[$other getInst] getName]]} {
          incr base_count
        }
      }
      if {$weak} {
        set kind [list weak 32.0 $driver]
        incr weak_count
      } elseif {$base_count && [net_slack $net] >= $light_slack} {
        set kind [list base [expr {1.0 / $base_count}] $driver]
      } elseif {$base_count} {
        set kind [list base [expr {16.0 / $base_count}] $driver]
      } else {
        set kind [list new 1.0 $driver]
      }
      dict set kinds [$net getName] $kind
    }
  }
  set leads [dict create]
  foreach inst $followers {
    set driver [driver_of [[$inst findITerm D] getNet]]
    if {$driver ne "NULL"} {
      dict set leads [$inst getName] [$driver getInst]
    }
  }
  set place [dict create]
  foreach inst $created {
    dict set place [$inst getName] [$inst getLocation]
  }
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $created {
      if {[dict exists $leads [$inst getName]]} {
        set lead [dict get $leads [$inst getName]]
        if {[dict exists $new [$lead getName]]} {
          dict set place [$inst getName] [dict get $place [$lead getName]]
        } else {
          dict set place [$inst getName] [inst_center $lead]
        }
        continue
      }
      set x 0.0
      set y 0.0
      set count 0.0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![dict exists $kinds [$net getName]]} {
          continue
        }
        lassign [dict get $kinds [$net getName]] kind weight driver
        set others {}
        foreach other [$net getITerms] {
          if {[$other getInst] ne $inst} {
            lappend others $other
          }
        }
        if {![llength $others]} {
          continue
        }
        if {$kind eq "weak"} {
          if {$driver eq $iterm} {
            set weight [expr {$weight / [llength $others]}]
          } else {
            set others [list $driver]
          }
        }
        foreach other $others {
          set other_inst [$other getInst]
          if {[dict exists $new [$other_inst getName]]} {
            lassign [dict get $place [$other_inst getName]] ox oy
            set w [expr {$kind eq "weak" ? $weight : 1.0}]
          } else {
            lassign [inst_center $other_inst] ox oy
            set w $weight
          }
          set x [expr {$x + $w * $ox}]
          set y [expr {$y + $w * $oy}]
          set count [expr {$count + $w}]
        }
      }
      if {$count > 0} {
        dict set place [$inst getName] [list [expr {int($x / $count)}] [expr {int($y / $count)}]]
      }
    }
  }
  foreach inst $created {
    $inst setLocation {*}[dict get $place [$inst getName]]
    $inst setPlacementStatus PLACED
  }
  puts "spread: $weak_count nets of the new cells come from drivers without a larger size"
}

# In those rounds the pointer countdown's flops also stand at the gates that give their next
# states, beside the sums, so that the long wire to the check leaves a flop at the start of a
# cycle. Left among their loads, marker_countdown[22] read -0.334 ns at slow on the extraction of
# a trial's routed result, through the 300 um wire from its OR gate at the sum.
set countdown_flops [lsearch -all -inline -glob [lmap inst $check_flops {$inst getName}] *marker_countdown*]
settle_weak_nets [concat $check_cells $counter_cells] 1.5 \
  [lmap name [concat $event_flops $countdown_flops] {$block findInst $name}] 30

# The core clock tree also has a few nets near its root that clock registers directly, up to
# 1.4 ns earlier than the leaves. On r20 the mismatch flag's valid bit took one of them and
# missed hold by 0.3 ns, so the new flops only take leaves within 0.1 ns of the reference
# register's latency.
#
# Each new clock pin takes, among those leaves with room under the fanout limit and no other new
# pin, the one whose driver lies nearest to its flop; the pins farthest from any leaf choose
# first. The least-sum rule below allows more new pins per leaf where that is wanted. Taking the
# leaf with the nearest centre of loads gave one buf_4 leaf of the word clock, clknet_leaf_49,
# five new flops 59 to 179 um from it in run r32e, and its clock pins read 161 ps at typ against
# the 150 ps limit. With up to eight new pins per leaf and the least summed distance, the same
# leaf took four new flops 17 to 79 um from it on r32's base and read 148.5 ps at typ on ECO b's
# routed database, while leaves with one new pin up to 180 um away read under 124 ps.
proc attach_clock_pins {iterms reference window {limit 8} {new_limit 1}} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set tree [buffer_tree $reference]
  set parity [lindex [dict get $tree [$reference getName]] 1]
  set target [pin_arrival $reference CLK]
  set leaves {}
  dict for {name entry} $tree {
    lassign $entry net net_parity
    if {$net_parity == $parity && abs([pin_arrival $net CLK] - $target) <= $window
        && [driver_of $net] ne "NULL"} {
      dict set leaves $name [list $net [inst_center [[driver_of $net] getInst]] 0 0]
    }
  }
  puts "ECO b clock pins: [llength $iterms] pins, [dict size $leaves] leaves of [$reference getName]'s tree within the window"
  set nearest {}
  foreach iterm $iterms {
    lassign [least_leaf $leaves [inst_center [$iterm getInst]] $limit $new_limit] name d cost
    lappend nearest [list $d [[$iterm getInst] getName] $iterm]
  }
  foreach entry [lsort -real -decreasing -index 0 [lsort -index 1 $nearest]] {
    set iterm [lindex $entry 2]
    lassign [least_leaf $leaves [inst_center [$iterm getInst]] $limit $new_limit] name d cost
    if {$name eq ""} {
      error "no leaf of the tree of [$reference getName] has room for [[$iterm getInst] getName]"
    }
    lassign [dict get $leaves $name] net center used added
    dict set leaves $name [list $net $center $cost [expr {$added + 1}]]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
    puts [format "ECO b clock pin %s on %s, %.1f um from its driver, %.1f um for the leaf's new pins" \
      [[$iterm getInst] getName] $name [expr {double($d) / $units}] [expr {double($cost) / $units}]]
  }
}

# The leaf with room under the fanout limit and the limit of new pins that has the least summed
# distance of new pins from its driver once a pin at a point is added, with that pin's distance
# and the sum; the nearer driver wins a tie. The name is empty where no leaf has room.
proc least_leaf {leaves point limit new_limit} {
  set best ""
  set best_distance 0
  set best_cost 0
  dict for {name entry} $leaves {
    lassign $entry net center used added
    if {[load_count $net] >= $limit || $added >= $new_limit} {
      continue
    }
    set d [distance $center $point]
    set cost [expr {$used + $d}]
    if {$best eq "" || $cost < $best_cost || ($cost == $best_cost && $d < $best_distance)} {
      set best $name
      set best_distance $d
      set best_cost $cost
    }
  }
  return [list $best $best_distance $best_cost]
}

attach_clock_pins [dict get $check_open word_clk] [register_net u_delineator/dl_count\[0\] CLK] 0.1
attach_clock_pins [dict get $check_open clk] [register_net u_delineator/dl_valid CLK] 0.1

# The countdown's flops stand at their sums, where no leaf of the word clock has room. In a
# trial on r32's base their clock pins lay 305 to 443 um from the leaf drivers that they took,
# and the pin 443 um away read 163.4 ps at typ on the routed database (150 ps allowed), the one
# 422 um away 144.0 ps and those under 400 um at most 125 ps. A flop whose pin lies more than
# 330 um from its leaf's driver moves towards that driver until it lies 330 um away, and its
# next state, from a gate that repair can size, takes the rest of the wire.
proc near_leaf_driver {flops limit} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set reach [expr {$limit * $units}]
  foreach inst $flops {
    set driver [driver_of [[$inst findITerm CLK] getNet]]
    lassign [inst_center [$driver getInst]] dx dy
    lassign [inst_center $inst] fx fy
    set d [distance [list $dx $dy] [list $fx $fy]]
    if {$d <= $reach} {
      continue
    }
    set ratio [expr {double($reach) / $d}]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {int($x + ($dx + ($fx - $dx) * $ratio - $fx))}] [expr {int($y + ($dy + ($fy - $dy) * $ratio - $fy))}]
    puts [format "ECO b clock pin %s moves %.1f um towards its leaf's driver" [$inst getName] \
      [expr {double($d - $reach) / $units}]]
  }
}
near_leaf_driver [lmap name $countdown_flops {$block findInst $name}] 330
attach_to_tree [dict get $check_open rst_n] [register_net u_delineator/dl_valid RESET_B] RESET_B
attach_clock_pins [dict get $counter_open clk] [register_net u_ring/memory_wait CLK] 0.1
attach_to_tree [dict get $counter_open rst_n] [register_net u_ring/memory_wait RESET_B] RESET_B
attach_to_ties [concat $check_ties $counter_ties]

set scan_enable {}
foreach inst [concat $check_flops $counter_flops] {
  lappend scan_enable [$inst findITerm SCE]
}
attach_to_tree $scan_enable [register_net u_delineator/dl_valid SCE] SCE
stitch_scan $check_flops core_clk
stitch_scan $counter_flops core_clk
# A fanout buffer stands beside the driver of its base net, so that the base driver, which may
# have to keep its size where a larger one has no room, sees one short branch, and the buffer,
# which repair can size, drives the ECO's loads. Placed at the centre of its loads, the buffer of
# the saturation net (u_delineator/_11927_, an a21o_1 that kept its size) gave that net a branch
# of about 250 um once the sum bits' gates stood at their sums, and section_left[6] read -0.15 ns
# at slow on the placement estimate.
foreach buffer [split_fanout $base_nets [concat $check_cells $counter_cells] eco_] {
  set driver [driver_of [[$buffer findITerm A] getNet]]
  if {$driver ne "NULL"} {
    $buffer setLocation {*}[[$driver getInst] getLocation]
  }
}

# The spread lets base nets with slack carry the long wires, but the sum taps and the digest
# compactor's decodes come from gates without a larger size. On r20 their branches reached up
# to 210 um from the sum taps, which cost little, and 380 to 440 um from the decodes.
buffer_far_branches $base_cells $base_nets 250 eco_

# LEGALIZATION AND REPAIR
# The mapped logic comes without buffers, so repair_design buffers the new and changed nets
# where their fanout or wire needs it, while the other nets are held, since on the placement
# estimate it also buffered base nets that the ECO does not touch. Setup repair then only
# sizes cells up, and of the base cells only those that drive a changed net. On r20 it also
# sized 38 cells of the base's own failing paths in the digest compactor and the placer, and
# legalization moved 25 of them.
legalize_new $base_cells
# Each leaf that takes a new clock pin is judged by the slew at its pins on this database
# (eco/common.tcl, settle_clock_slews), with one new pin per leaf as above.
set clock_slews [list \
  [settle_clock_slews "ECO b" [dict get $check_open word_clk] [register_net u_delineator/dl_count\[0\] CLK] 0.1 \
    $::eco_clock_slew_limit $::eco_clock_slew_reach 1] \
  [settle_clock_slews "ECO b" [dict get $check_open clk] [register_net u_delineator/dl_valid CLK] 0.1 \
    $::eco_clock_slew_limit $::eco_clock_slew_reach 1] \
  [settle_clock_slews "ECO b" [dict get $counter_open clk] [register_net u_ring/memory_wait CLK] 0.1 \
    $::eco_clock_slew_limit $::eco_clock_slew_reach 1]]
estimate_parasitics -placement
set touched [changed_nets $base_cells $base_nets]
set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && ![dict exists $touched [$net getName]]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
repair_design -slew_margin 10 -cap_margin 10
foreach net $held {
  $net setDoNotTouch 0
}
set touched [changed_nets $base_cells $base_nets]
set drivers [dict create]
dict for {name net} $touched {
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    dict set drivers [[$driver getInst] getName] 1
  }
}
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]] && ![dict exists $drivers [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
repair_timing -setup -setup_margin 0.3 -sequence sizeup -max_passes 50
foreach inst $held {
  $inst setDoNotTouch 0
}
legalize_new $base_cells

# A resized base driver keeps the place that legalization gives it and counts among the moved
# instances, of which 1% may move. Sent back to its master, u_delineator/_11927_ (the saturation
# net's a21o_1, whose a21o_2 stood one site west) left section_left[6] at -0.14 ns at slow on the
# placement estimate once the sum bits' gates stood at their sums; with the two resized drivers
# moved by a site each, the estimate was the base's own -0.023 ns.
check_placement -verbose

# ROUTING
# Every net with a new or changed pin loses its wires, so the router builds it again. The
# router's incremental passes leave a net that still has wires as it is, and would leave a new
# pin on it open.
set changed [changed_nets $base_cells $base_nets]
set grown [grown_nets $base_cells $base_nets $changed]
set base_guides [snapshot_guides $grown]
set base_length 0
dict for {name net} $grown {
  if {[$net getWire] ne "NULL"} {
    incr base_length [[$net getWire] length]
  }
}
set rerouted 0
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}

# Base clock nets keep their wires. With congestion refused, the incremental global route rips up
# every net that crosses an overflowed gcell and routes it again without its wires: in revision
# B of run r32e2 it gave the clock tree's delaynet_93_core_clk (one load, 321 um) a detour of
# nearly five times its wire, which made u_ctx_pdu's and u_hdr's SRAM clocks 0.155 ns later and
# missed hold at their data inputs by 0.121 ns at fast. With congestion allowed only the changed
# nets are routed, and the detailed router, whose violations are counted below, settles the
# crowding.
set base_clock_wires [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [dict exists $base_nets [$net getName]] && [$net getWire] ne "NULL"} {
    dict set base_clock_wires [$net getName] [[$net getWire] length]
  }
}
global_route -end_incremental -allow_congestion
set grid_x [[$block getGCellGrid] getGridX]
set pitch [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set joined 0
dict for {name net} $grown {
  if {![dict exists $base_guides $name]} {
    continue
  }
  set old_pins [dict get $base_nets $name]
  set new_loads {}
  foreach iterm [$net getITerms] {
    if {[lsearch -exact -sorted $old_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] < 0} {
      lappend new_loads $iterm
    }
  }
  incr joined [restore_guides $net [dict get $base_guides $name] $new_loads $pitch]
}
puts "guides: [dict size $grown] nets only gain loads, $joined of them routed in their base guides and a branch"

# Every rerouted net takes its long runs on Metal4 and Metal5, since no layer jumper can go in
# once the block is detail routed (see lift_guides). The base guides of a net that only gains
# loads are taken up too: on r16 the net of section_left[19], rebuilt in them with its 1 mm
# branch on Metal3, broke the antenna rule at the scan input at its far end.
set lifted 0
dict for {name net} $changed {
  if {[lift_guides $net $pitch [expr {5 * $pitch}]]} {
    incr lifted
  }
}
puts "guides: $lifted of the rerouted nets take their long runs two layers up"
filler_placement $fill_cells
global_connect

# The router checks that each net's guides join its pins by rules of its own. Where it finds a
# net whose chosen guides do not, every rerouted net goes back to the guides of the global route,
# with the base guides added, and the route starts again.
if {[catch {detailed_route -droute_end_iter 64 -output_drc $build_dir/reports/eco_drc.rpt -verbose 1} message]} {
  puts "guides: the router stopped ($message), so every rerouted net keeps all its guides"
  if {[info exists ::eco_unlifted_guides]} {
    dict for {name entries} $::eco_unlifted_guides {
      create_guides [$block findNet $name] $entries
    }
  }
  dict for {name net} $grown {
    if {[dict exists $base_guides $name]} {
      union_guides $net [dict get $base_guides $name]
    }
  }
  detailed_route -droute_end_iter 64 -output_drc $build_dir/reports/eco_drc.rpt -verbose 1
}

# Rerouted nets can break the antenna rule again. Layer jumpers go in only where no net has
# detailed routes yet, so each pass places diodes.
check_antennas -report_violating_nets -report_file $build_dir/reports/eco_antenna_routed.txt
for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
  remove_fillers
  repair_antennas sg13g2_antennanp -allow_congestion
  filler_placement $fill_cells
  global_connect
  detailed_route -droute_end_iter 64 -output_drc $build_dir/reports/eco_drc.rpt -verbose 1
}
check_antennas -report_file $build_dir/reports/eco_antenna.txt
set grown_length 0
dict for {name net} $grown {
  if {[$net getWire] ne "NULL"} {
    incr grown_length [[$net getWire] length]
  }
}
puts "guides: wire of the nets that only gain loads $base_length um in the base,\
 $grown_length um now"

set rerouted_clocks {}
dict for {name length} $base_clock_wires {
  set net [$block findNet $name]
  if {[net_pins $net] eq [dict get $base_nets $name] && ([$net getWire] eq "NULL" || [[$net getWire] length] != $length)} {
    lappend rerouted_clocks $name
  }
}
puts "clock routes: [llength $rerouted_clocks] of [dict size $base_clock_wires] base clock nets whose pins are\
 unchanged were routed again: $rerouted_clocks"

# RESULT
write_db $build_dir/7_route.odb
report_changes "ECO b" $base_cells $rerouted 300 1 $build_dir/reports/eco_changes.txt
