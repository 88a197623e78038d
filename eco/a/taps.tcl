source flow/setup.tcl
source eco/common.tcl
set base $::env(ECO_BASE)
set out_dir $::env(ECO_BUILD)
read_db $base
set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc
source flow/rc.tcl
read_spef -corner slow [file rootname $base]_slow.spef
index_registers

proc field {vector name width} {
  set value 0
  for {set i 0} {$i < $width} {incr i} {
    set value [expr {$value | ([dict get $vector "$name\[$i\]"] << $i)}]
  }
  return $value
}

proc set_field {vector name width value} {
  upvar $vector bits
  for {set i 0} {$i < $width} {incr i} {
    dict set bits "$name\[$i\]" [expr {($value >> $i) & 1}]
  }
}

proc random_bits {width} {
  set value 0
  for {set i 0} {$i < $width} {incr i} {
    set value [expr {$value | ((rand() < 0.5) << $i)}]
  }
  return $value
}

# A value equal to the reference, one bit off it, or random, so that a compare is seen to
# hold and to fail on each of its bits.
proc near {reference width} {
  set pick [expr {rand()}]
  if {$pick < 0.4} {
    return $reference
  } elseif {$pick < 0.8} {
    return [expr {$reference ^ (1 << int(rand() * $width))}]
  }
  return [random_bits $width]
}

proc bit {vector name} {
  return [dict get $vector $name]
}

# The first slot of the end update queue keeps its fields under the names of the ports that
# read them.
proc slot_task {slot} {
  return [expr {$slot == 0 ? "u_placer/end_read_index" : "u_placer/g_endq\[$slot\].task_q"}]
}

expr {srand(2031)}

# CYCLE 8 CHECKS
# Compares against the checked task, the install and the entry, and the snoop of the head.
# Compared fields are made equal or one bit off in most vectors, since random values would
# seldom match.
set fields {
  u_placer/s8_inst_hit 1 u_placer/inst_data 105 u_placer/entry_lo 63
  u_placer/s8_ttt 25 u_placer/s8_conn 6 u_placer/error_conn_valid 2
  {u_placer/error_conn[0]} 6 {u_placer/error_conn[1]} 6 u_placer/entry_valid 1 u_placer/entry_ring 1
  u_placer/entry_index 9 u_placer/eq_valid 8 {u_placer/eq_have[0]} 1 u_placer/ti_valid_q 1
  u_placer/ti_ready_was 1 u_placer/end_push_task 9
}
lappend fields [slot_task 0] 9 {u_placer/g_endq[0].conn_q} 6

proc field_bits {fields} {
  set bits {}
  foreach {name width} $fields {
    if {$width == 1} {
      lappend bits $name
    } elseif {$name eq "u_placer/inst_data"} {
      # bit 63 of the install word is not stored
      set bits [concat $bits [lrange [register_bits $name 105] 40 62] [lrange [register_bits $name 105] 64 end]]
    } elseif {$name eq "u_placer/entry_lo"} {
      set bits [concat $bits [lrange [register_bits $name 63] 40 end]]
    } else {
      set bits [concat $bits [register_bits $name $width]]
    }
  }
  return $bits
}

proc check_values {vector} {
  set inst_hit [bit $vector u_placer/s8_inst_hit]
  set inst_index [expr {[field $vector u_placer/inst_data 105] >> 96}]
  set inst_fresh [expr {[bit $vector u_placer/ti_valid_q] && [bit $vector u_placer/ti_ready_was]}]
  set entry_lo [field $vector u_placer/entry_lo 63]
  set inst_lo [field $vector u_placer/inst_data 63]
  set ttt [field $vector u_placer/s8_ttt 25]
  set conn [field $vector u_placer/s8_conn 6]
  set check_index [expr {$ttt & 511}]
  set entry_index [field $vector u_placer/entry_index 9]
  set entry_valid [bit $vector u_placer/entry_valid]
  set entry_ring [bit $vector u_placer/entry_ring]
  set lo [expr {$inst_hit ? $inst_lo : $entry_lo}]
  set values [dict create]
  set undelineated 0
  foreach i {0 1} {
    if {[bit $vector "u_placer/error_conn_valid\[$i\]"] && [field $vector "u_placer/error_conn\[$i\]" 6] == $conn} {
      set undelineated 1
    }
  }
  dict set values undelineated $undelineated
  dict set values tag_ok [expr {(($lo >> 40) & 0xFFFF) == ($ttt >> 9)}]
  dict set values conn_ok [expr {(($lo >> 56) & 63) == $conn}]
  set task0 [field $vector [slot_task 0] 9]
  dict set values head_served [expr {[bit $vector {u_placer/eq_valid[0]}] && ![bit $vector {u_placer/eq_have[0]}] &&
    $entry_valid && !$entry_ring && $entry_index == $task0}]
  dict set values push_no_write [expr {$inst_fresh && [field $vector u_placer/end_push_task 9] == $inst_index}]
  dict set values head_entry_ok [expr {(($entry_lo >> 62) & 1) &&
    (($entry_lo >> 56) & 63) == [field $vector {u_placer/g_endq[0].conn_q} 6]}]
  return $values
}

set vectors {}
for {set v 0} {$v < 192} {incr v} {
  set vector [dict create]
  foreach {name width} $fields {
    if {$width == 1} {
      dict set vector $name [expr {rand() < 0.5}]
    } else {
      set_field vector $name $width [random_bits $width]
    }
  }
  foreach name {u_placer/ti_valid_q u_placer/ti_ready_was u_placer/eq_valid[0] u_placer/entry_valid} {
    dict set vector $name [expr {rand() < 0.8}]
  }
  set ttt [field $vector u_placer/s8_ttt 25]
  set index [expr {$ttt & 511}]
  set inst [field $vector u_placer/inst_data 105]
  set inst_index [expr {$inst >> 96}]
  set_field vector [slot_task 0] 9 [near [expr {rand() < 0.5 ? $index : $inst_index}] 9]
  set_field vector {u_placer/g_endq[0].conn_q} 6 [near [expr {([field $vector u_placer/entry_lo 63] >> 56) & 63}] 6]
  set_field vector u_placer/entry_index 9 [near [expr {rand() < 0.5 ? $index : [field $vector [slot_task 0] 9]}] 9]
  set_field vector u_placer/end_push_task 9 [near $inst_index 9]
  set tag [expr {$ttt >> 9}]
  set inst [expr {($inst & ~(0xFFFF << 40)) | ([near $tag 16] << 40)}]
  set_field vector u_placer/inst_data 105 $inst
  set entry_lo [field $vector u_placer/entry_lo 63]
  set_field vector u_placer/entry_lo 63 [expr {($entry_lo & ~(0xFFFF << 40)) | ([near $tag 16] << 40)}]
  set lo [expr {[bit $vector u_placer/s8_inst_hit] ? $inst : [field $vector u_placer/entry_lo 63]}]
  set_field vector u_placer/s8_conn 6 [near [expr {($lo >> 56) & 63}] 6]
  foreach i {0 1} {
    set_field vector "u_placer/error_conn\[$i\]" 6 [near [field $vector u_placer/s8_conn 6] 6]
  }
  lappend vectors $vector
}

set check_taps [search_taps [field_bits $fields] check_values $vectors 14]

# BOUNDS TEST
# The base's offset plus length against the desired length of the entry or the install,
# which revision B keeps. The end offset is made equal to the desired length or one bit off
# it in most vectors.
set fields {u_placer/s8_inst_hit 1 u_placer/s8_end_offset 33 u_placer/entry_hi 32 u_placer/inst_data 96}

proc bounds_values {vector} {
  set desired [expr {[bit $vector u_placer/s8_inst_hit] ? [field $vector u_placer/inst_data 96] >> 64 : [field $vector u_placer/entry_hi 32]}]
  return [dict create bounds_ok [expr {[field $vector u_placer/s8_end_offset 33] <= $desired}]]
}

set vectors {}
for {set v 0} {$v < 128} {incr v} {
  set vector [dict create]
  foreach {name width} $fields {
    if {$width == 1} {
      dict set vector $name [expr {rand() < 0.5}]
    } else {
      set_field vector $name $width [random_bits $width]
    }
  }
  set desired [expr {[bit $vector u_placer/s8_inst_hit] ? [field $vector u_placer/inst_data 96] >> 64 : [field $vector u_placer/entry_hi 32]}]
  set_field vector u_placer/s8_end_offset 33 [near $desired 33]
  lappend vectors $vector
}

set bits [concat u_placer/s8_inst_hit [register_bits u_placer/s8_end_offset 33] [register_bits u_placer/entry_hi 32] \
  [lrange [register_bits u_placer/inst_data 96] 64 end]]
set bounds_taps [search_taps $bits bounds_values $vectors 16]

# QUEUE CONTROL
# The base's end push and pop, and the history matches of the cursor restore. The base's synthesis merged s9_conn with
# error_conn[0], which also takes s8_conn every cycle.
set fields {
  u_placer/s10_valid 1 u_placer/s10_end 1 u_placer/s10_end_ok 1 {u_placer/live[50]} 1
  {u_placer/base[49]} 1 u_placer/s10_hdone 1 u_placer/s10_accept 1 u_placer/ti_valid_q 1
  u_placer/ti_ready_was 1 u_placer/end_push_task 9 u_placer/inst_data 105
  {u_placer/eq_valid[0]} 1 {u_placer/eq_have[0]} 1 {u_placer/eq_no_write[0]} 1
  {u_placer/eq_written[0]} 1 {u_placer/eq_complete[0]} 1
  u_placer/cq_used 3 u_placer/cpl_offer_empty 1 u_placer/cpl_offer_full 1 u_placer/cpl_ready_q 1
  u_placer/cpl_offer_was_error 1 u_placer/drained_q 1 u_placer/head_new 1
  {u_placer/hist_valid[0]} 1 {u_placer/hist_valid[1]} 1 {u_placer/hist_valid[2]} 1
  {u_placer/hist_conn[0]} 6 {u_placer/hist_conn[1]} 6 {u_placer/hist_conn[2]} 6 {u_placer/error_conn[0]} 6
}

proc control_values {vector} {
  set inst_index [expr {[field $vector u_placer/inst_data 105] >> 96}]
  set inst_fresh [expr {[bit $vector u_placer/ti_valid_q] && [bit $vector u_placer/ti_ready_was]}]
  set open [expr {[bit $vector {u_placer/live[50]}] && !([bit $vector u_placer/s10_hdone] && ![bit $vector u_placer/s10_accept])}]
  set hits_s10 [expr {$inst_fresh && [bit $vector u_placer/s10_accept] && [field $vector u_placer/end_push_task 9] == $inst_index}]
  set values [dict create]
  dict set values end_push [expr {[bit $vector u_placer/s10_valid] && [bit $vector u_placer/s10_end] &&
    [bit $vector u_placer/s10_end_ok] && $open && ![bit $vector {u_placer/base[49]}] && !$hits_s10}]
  set valid [bit $vector {u_placer/eq_valid[0]}]
  set have [bit $vector {u_placer/eq_have[0]}]
  set no_write [bit $vector {u_placer/eq_no_write[0]}]
  set written [bit $vector {u_placer/eq_written[0]}]
  set complete [bit $vector {u_placer/eq_complete[0]}]
  set loaded [expr {[bit $vector u_placer/cpl_offer_empty] || ([bit $vector u_placer/cpl_offer_full] && [bit $vector u_placer/cpl_ready_q])}]
  set pop [expr {$loaded && ![bit $vector u_placer/cpl_offer_was_error]}]
  set room [expr {([field $vector u_placer/cq_used 3] - $pop) != 4}]
  set drained [expr {[bit $vector u_placer/drained_q] && ![bit $vector u_placer/head_new]}]
  set completion [expr {$valid && $have && $complete && ($no_write || $written) && $room && $drained}]
  dict set values end_pop [expr {$valid && $have && ($no_write || $written) && (!$complete || $completion)}]
  for {set i 0} {$i < 3} {incr i} {
    dict set values "hist_match\[$i\]" [expr {[bit $vector "u_placer/hist_valid\[$i\]"] &&
      [field $vector "u_placer/hist_conn\[$i\]" 6] == [field $vector {u_placer/error_conn[0]} 6]}]
  }
  return $values
}

set vectors {}
for {set v 0} {$v < 192} {incr v} {
  set vector [dict create]
  foreach {name width} $fields {
    if {$width == 1} {
      dict set vector $name [expr {rand() < 0.5}]
    } else {
      set_field vector $name $width [random_bits $width]
    }
  }
  # End pushes and pops in most vectors.
  foreach name {u_placer/s10_valid u_placer/s10_end u_placer/s10_end_ok {u_placer/live[50]} {u_placer/eq_valid[0]}
      {u_placer/eq_have[0]} u_placer/ti_valid_q u_placer/ti_ready_was} {
    dict set vector $name [expr {rand() < 0.8}]
  }
  set inst [field $vector u_placer/inst_data 105]
  set_field vector u_placer/inst_data 105 [expr {($inst & ((1 << 96) - 1)) | ([near [field $vector u_placer/end_push_task 9] 9] << 96)}]
  for {set i 0} {$i < 3} {incr i} {
    set_field vector "u_placer/hist_conn\[$i\]" 6 [near [field $vector {u_placer/error_conn[0]} 6] 6]
  }
  lappend vectors $vector
}

# Only the task index of the install word matters here.
set bits [lsearch -all -inline -not [field_bits $fields] u_placer/inst_data*]
set bits [concat $bits [lrange [register_bits u_placer/inst_data 105] 96 end]]
set control_taps [search_taps $bits control_values $vectors 16]

# CURSOR WRITE SELECT
# The delineator's write data takes the cursor queue where no history entry is ready. The
# third stage's change register was merged with ctx_traffic in the base's synthesis.
set fields {
  u_delineator/history_newest 1 u_delineator/history_hdr_pending 4 u_delineator/history_valid 2
  u_delineator/cursor_queue_valid 2 u_delineator/cursor_queue_head 1 u_delineator/stage2_change 1
  u_delineator/ctx_traffic 1 u_delineator/stage4_change 1 u_delineator/stage2_conn 6
  u_delineator/stage3_conn 6 u_delineator/stage4_conn 6 {u_delineator/g_cursor_queue[0].conn} 6
  {u_delineator/g_cursor_queue[1].conn} 6
}

proc select_values {vector} {
  set pending [field $vector u_delineator/history_hdr_pending 4]
  set victim [expr {![bit $vector u_delineator/history_newest]}]
  set entry [expr {(($pending >> (2 * $victim)) & 3) == 0 ? !$victim : $victim}]
  set urgent 0
  for {set e 0} {$e < 2} {incr e} {
    set conn [field $vector "u_delineator/g_cursor_queue\[$e\].conn" 6]
    if {[bit $vector "u_delineator/cursor_queue_valid\[$e\]"] &&
        (([bit $vector u_delineator/stage2_change] && $conn == [field $vector u_delineator/stage2_conn 6]) ||
         ([bit $vector u_delineator/ctx_traffic] && $conn == [field $vector u_delineator/stage3_conn 6]) ||
         ([bit $vector u_delineator/stage4_change] && $conn == [field $vector u_delineator/stage4_conn 6]))} {
      set urgent 1
    }
  }
  set history_ready [expr {!$urgent && [bit $vector "u_delineator/history_valid\[$entry\]"] && (($pending >> (2 * $entry)) & 3) != 0}]
  set cursor_ready [bit $vector "u_delineator/cursor_queue_valid\[[bit $vector u_delineator/cursor_queue_head]\]"]
  return [dict create select [expr {!$history_ready && $cursor_ready}] history_write_ready $history_ready \
    cursor_write_ready $cursor_ready]
}

set vectors {}
for {set v 0} {$v < 192} {incr v} {
  set vector [dict create]
  foreach {name width} $fields {
    if {$width == 1} {
      dict set vector $name [expr {rand() < 0.5}]
    } else {
      set_field vector $name $width [random_bits $width]
    }
  }
  foreach stage {2 3 4} {
    set_field vector u_delineator/stage${stage}_conn 6 [near [field $vector "u_delineator/g_cursor_queue\[[expr {int(rand() * 2)}]\].conn" 6] 6]
  }
  lappend vectors $vector
}

set select_taps [search_taps [field_bits $fields] select_values $vectors 12]

# TAPS AND PARAMETERS
# The taps of the new logic may fall back on own logic where the base has no net for them.
# The base's end push, the no-write flag of a push and the history matches must be found,
# because the script moves their loads.
set found_taps [dict merge $check_taps $bounds_taps $control_taps]
puts "taps found: [lsort [dict keys $found_taps]]"

proc tap_net {found_taps name} {
  if {![dict exists $found_taps $name]} {
    error "no base net holds $name"
  }
  lassign [lindex [dict get $found_taps $name] 0] net polarity
  return [list [$net getName] $polarity]
}

# The root of the buffer tree of a tap, with the polarity of the value that it holds.
proc tap_root {found_taps name} {
  lassign [lindex [dict get $found_taps $name] 0] net polarity
  lassign [tree_root $net] root parity
  return [list [$root getName] [expr {$polarity ^ $parity}]]
}

set names {undelineated tag_ok conn_ok bounds_ok head_served end_pop head_entry_ok}
set taps {}
set found {}
set inverted {}
set index 0
foreach name $names {
  if {[dict exists $found_taps $name]} {
    lassign [tap_net $found_taps $name] net polarity
    lappend taps "tap\[$index\]" $net
    set found 1$found
    set inverted $polarity$inverted
  } elseif {$name in {head_served end_pop}} {
    error "no base net holds $name"
  } else {
    set found 0$found
    set inverted 0$inverted
  }
  incr index
}

# Every tree that holds a history match, in either polarity, moves its loads to the pick.
set match_inverted {}
set matches {}
for {set i 0} {$i < 3} {incr i} {
  tap_net $found_taps "hist_match\[$i\]"
  set roots [dict create]
  foreach entry [dict get $found_taps "hist_match\[$i\]"] {
    lassign $entry net polarity
    lassign [tree_root $net] root parity
    dict set roots [$root getName] [expr {$polarity ^ $parity}]
  }
  lappend matches $roots
  set match_inverted [lindex [dict values $roots] 0]$match_inverted
}

set out [open $out_dir/taps.tcl w]
puts $out "set parameters {TAP_FOUND 7'b$found TAP_INVERTED 7'b$inverted MATCH_INVERTED 3'b$match_inverted}"
puts $out "set taps {"
foreach {port net} $taps {
  puts $out "  [list $port $net]"
}
puts $out "}"
puts $out [list set hist_matches $matches]
tap_net $found_taps end_push
tap_net $found_taps push_no_write
puts $out [list set end_push_tap [tap_root $found_taps end_push]]
puts $out [list set push_no_write_tap [tap_root $found_taps push_no_write]]
close $out

set out [open $out_dir/select.tcl w]
if {[dict exists $select_taps select]} {
  lassign [lindex [dict get $select_taps select] 0] net polarity
  puts $out "set parameters {SELECT_FOUND 1'b1 SELECT_INVERTED 1'b$polarity}"
  puts $out [list set select_taps [list select_tap [$net getName]]]
} else {
  foreach name {history_write_ready cursor_write_ready} {
    if {![dict exists $select_taps $name]} {
      error "no base net holds $name"
    }
  }
  lassign [lindex [dict get $select_taps history_write_ready] 0] history_net history_inverted
  lassign [lindex [dict get $select_taps cursor_write_ready] 0] cursor_net cursor_inverted
  if {$history_inverted || $cursor_inverted} {
    error "the cursor write select is found only inverted"
  }
  puts $out "set parameters {SELECT_FOUND 1'b0 SELECT_INVERTED 1'b0}"
  puts $out [list set select_taps [list history_write_ready_tap [$history_net getName] cursor_write_ready_tap [$cursor_net getName]]]
}
close $out
puts "taps: [expr {[llength $taps] / 2}] of [llength $names] placer values found ($found)"
