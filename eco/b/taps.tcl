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

# POINTER COUNTDOWN
# The base delineator forms the pointer countdown inside its section logic, where it ends in
# wider gates, but keeps its sum bits 5 to 23 before saturation and the saturation flag as nets
# of their own. Those are tapped, and bits 0 to 5 of the countdown or bits 0 to 4 of the sum
# where they exist. A sum bit only counts where the countdown does not saturate. The count
# takes all 32 values of its register, since the taps must hold for every state.
set pointer_bits [concat [register_bits u_marker_compactor/mc_ptr 32] \
  [register_bits u_marker_compactor/mc_ptr_pos 4] [register_bits u_marker_compactor/mc_count 5]]

proc field {vector name width} {
  set value 0
  for {set i 0} {$i < $width} {incr i} {
    set value [expr {$value | ([dict get $vector "$name\[$i\]"] << $i)}]
  }
  return $value
}

proc pointer_values {vector} {
  set pointer [field $vector u_marker_compactor/mc_ptr 32]
  set position [field $vector u_marker_compactor/mc_ptr_pos 4]
  set count [field $vector u_marker_compactor/mc_count 5]
  set low [expr {($pointer & 31) + $position}]
  set saturated [expr {($pointer >> 24) != 0 || ((($pointer >> 5) & 0x7FFFF) == 0x7FFFF && $low >= 31)}]
  set sum [expr {(($pointer & 0xFFFFFF) + $position - $count) & 0xFFFFFF}]
  set countdown [expr {$saturated ? 0xFFFFFE - $count : $sum}]
  set values [dict create saturated $saturated]
  for {set i 0} {$i < 24} {incr i} {
    dict set values "countdown\[$i\]" [expr {($countdown >> $i) & 1}]
    dict set values "sum\[$i\]" [expr {$saturated ? "-" : ($sum >> $i) & 1}]
  }
  return $values
}

# Random pointers, a quarter of them below 2048, with saturation from the upper byte in one
# vector of eight and from the last 32 values below 2^24 in another.
expr {srand(2027)}
set vectors {}
for {set v 0} {$v < 96} {incr v} {
  set pointer [expr {int(rand() * 0x1000000)}]
  switch [expr {$v % 8}] {
    0 - 4 {
      set pointer [expr {int(rand() * 2048)}]
    }
    3 {
      set pointer [expr {$pointer | (int(rand() * 255 + 1) << 24)}]
    }
    5 {
      set pointer [expr {0xFFFFE0 + int(rand() * 32)}]
    }
  }
  set position [expr {int(rand() * 16)}]
  set count [expr {int(rand() * 32)}]
  set vector [dict create]
  foreach {name value width} [list u_marker_compactor/mc_ptr $pointer 32 u_marker_compactor/mc_ptr_pos $position 4 \
      u_marker_compactor/mc_count $count 5] {
    for {set i 0} {$i < $width} {incr i} {
      dict set vector "$name\[$i\]" [expr {($value >> $i) & 1}]
    }
  }
  lappend vectors $vector
}

set found [search_taps $pointer_bits pointer_values $vectors 40]

# DECODES
# The digest compactor already decodes the delineator's output word (an empty word, lane 0 in
# the data side, the end lane plus one), and the delineator has section_left below 64.
set decode_bits [concat [register_bits u_delineator/dl_count 5] [register_bits u_delineator/dl_section 3] \
  [register_bits u_delineator/dl_end_lane 4] [register_bits u_delineator/section_left 24]]
set decode_names {count_zero lane_data {end_after[0]} {end_after[1]} {end_after[2]} {end_after[3]} {end_after[4]}
  left_small}

proc decode_values {vector} {
  set count [field $vector u_delineator/dl_count 5]
  set lane [field $vector u_delineator/dl_section 3]
  set end_after [expr {[field $vector u_delineator/dl_end_lane 4] + 1}]
  set left [field $vector u_delineator/section_left 24]
  set values [dict create count_zero [expr {$count == 0}] lane_data [expr {$lane >= 3 && $lane <= 5}] \
    left_small [expr {$left < 64}]]
  for {set i 0} {$i < 5} {incr i} {
    dict set values "end_after\[$i\]" [expr {($end_after >> $i) & 1}]
  }
  return $values
}

# An empty word in one vector of three and section_left below 64 in one of four.
set vectors {}
for {set v 0} {$v < 96} {incr v} {
  set vector [dict create]
  foreach bit $decode_bits {
    dict set vector $bit [expr {rand() < 0.5}]
  }
  if {$v % 3 == 0} {
    foreach bit [register_bits u_delineator/dl_count 5] {
      dict set vector $bit 0
    }
  }
  if {$v % 4 == 1} {
    foreach bit [lrange [register_bits u_delineator/section_left 24] 6 end] {
      dict set vector $bit 0
    }
  }
  lappend vectors $vector
}

set decodes [search_taps $decode_bits decode_values $vectors 12]

# TAPS AND PARAMETERS
# A countdown tap feeds its flop directly, so a net of the inverse value costs an inverter. A
# net of the true value is taken where one has at least 0.5 ns of setup slack.
set taps {}
set countdown_found {}
set countdown_inverted {}
for {set i 5} {$i >= 0} {incr i -1} {
  set name "countdown\[$i\]"
  if {[dict exists $found $name]} {
    lassign [lindex [dict get $found $name] 0] net inverted
    foreach entry [dict get $found $name] {
      if {![lindex $entry 1] && [net_slack [lindex $entry 0]] >= 0.5} {
        lassign $entry net inverted
        break
      }
    }
    lappend taps "countdown_tap\[$i\]" [$net getName]
    append countdown_found 1
    append countdown_inverted $inverted
  } else {
    append countdown_found 0
    append countdown_inverted 0
  }
}
set low_sum_found {}
set sum_inverted {}
for {set i 23} {$i >= 0} {incr i -1} {
  set name "sum\[$i\]"
  if {![dict exists $found $name]} {
    if {$i >= 5} {
      error "no base net holds bit $i of the pointer sum"
    }
    append low_sum_found 0
    append sum_inverted 0
    continue
  }
  lassign [lindex [dict get $found $name] 0] net inverted
  lappend taps "sum_tap\[$i\]" [$net getName]
  append sum_inverted $inverted
  if {$i < 5} {
    append low_sum_found 1
  }
}
if {![dict exists $found saturated]} {
  error "no base net holds the pointer saturation"
}
# Every countdown bit reads the saturation, so its loads are spread over the base nets that
# hold it in the same polarity, each up to the fanout limit.
set copies {}
lassign [lindex [dict get $found saturated] 0] net saturated_inverted
foreach entry [dict get $found saturated] {
  lassign $entry net inverted
  if {$inverted == $saturated_inverted} {
    lappend copies $net [expr {8 - [load_count $net]}]
  }
}
for {set i 0} {$i < 24} {incr i} {
  set best 0
  for {set k 1} {$k < [llength $copies] / 2} {incr k} {
    if {[lindex $copies [expr {2 * $k + 1}]] > [lindex $copies [expr {2 * $best + 1}]]} {
      set best $k
    }
  }
  lassign [lrange $copies [expr {2 * $best}] [expr {2 * $best + 1}]] net room
  lset copies [expr {2 * $best + 1}] [expr {$room - 1}]
  lappend taps "saturated_tap\[$i\]" [$net getName]
}

set decode_found {}
set decode_inverted {}
set index 0
foreach name $decode_names {
  if {[dict exists $decodes $name]} {
    lassign [lindex [dict get $decodes $name] 0] net inverted
    lappend taps "decode_tap\[$index\]" [$net getName]
    set decode_found 1$decode_found
    set decode_inverted $inverted$decode_inverted
  } else {
    set decode_found 0$decode_found
    set decode_inverted 0$decode_inverted
  }
  incr index
}

set out [open $out_dir/taps.tcl w]
puts $out "set parameters {COUNTDOWN_FOUND 6'b$countdown_found COUNTDOWN_INVERTED 6'b$countdown_inverted\
  LOW_SUM_FOUND 5'b$low_sum_found SUM_INVERTED 24'b$sum_inverted SATURATED_INVERTED 1'b$saturated_inverted\
  DECODE_FOUND [llength $decode_names]'b$decode_found DECODE_INVERTED [llength $decode_names]'b$decode_inverted}"
puts $out "set taps {"
foreach {port net} $taps {
  puts $out "  [list $port $net]"
}
puts $out "}"
close $out
puts "taps: [expr {[llength $taps] / 2}] base nets, countdown bits 5 to 0 found $countdown_found, decodes $decode_found"
