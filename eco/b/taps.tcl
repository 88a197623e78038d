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
  set shift [expr {($position - $count) & 0xFFFFFF}]
  set carry [expr {((($pointer & 0x7FFFFF) + ($shift & 0x7FFFFF)) >> 23) & 1}]
  set values [dict create saturated $saturated \
    negative [expr {$saturated ? "-" : $count > $position}] top_carry [expr {$saturated ? "-" : $carry}] \
    {low[0]} [expr {$low & 1}] {low[1]} [expr {($low >> 1) & 1}]]
  for {set i 0} {$i < 24} {incr i} {
    dict set values "countdown\[$i\]" [expr {($countdown >> $i) & 1}]
    dict set values "sum\[$i\]" [expr {$saturated ? "-" : ($sum >> $i) & 1}]
  }
  return $values
}

# Random pointers, a quarter of them below 2048, with saturation from the upper byte in one
# vector of eight and from the last 32 values below 2^24 in another. The last 76 vectors run a
# carry or a borrow from bit 5 up to each bit from 5 to 23. Random pointers rarely carry far,
# and on r20 the search took six nets for sum bits that ignore a carry from below (sign-off's
# equiv showed them).
expr {srand(2027)}
set vectors {}
for {set v 0} {$v < 172} {incr v} {
  set pointer [expr {int(rand() * 0x1000000)}]
  set position [expr {int(rand() * 16)}]
  set count [expr {int(rand() * 32)}]
  if {$v >= 96} {
    set top [expr {5 + ($v - 96) / 2 % 19}]
    set chain [expr {(1 << ($top + 1)) - 1}]
    if {$v % 2} {
      set pointer [expr {$pointer | $chain}]
      set position [expr {1 + int(rand() * 15)}]
      set count 0
    } else {
      set pointer [expr {$pointer & ~$chain}]
      set position 0
      set count [expr {1 + int(rand() * 31)}]
    }
  } else {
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
  }
  set vector [dict create]
  foreach {name value width} [list u_marker_compactor/mc_ptr $pointer 32 u_marker_compactor/mc_ptr_pos $position 4 \
      u_marker_compactor/mc_count $count 5] {
    for {set i 0} {$i < $width} {incr i} {
      dict set vector "$name\[$i\]" [expr {($value >> $i) & 1}]
    }
  }
  lappend vectors $vector
}
# Every count in a saturated vector of each kind, from the upper byte and from the last 32
# values below 2^24, without further random numbers, so that the decodes' vectors below stay as
# they were. With a count of 31 the saturated countdown's bit 5 is 0, and no random vector had
# it: on r32's base the search took u_delineator/_05805_ for bit 5, and sign-off's equiv and
# rtl then found marker_countdown[5] and ev_marker_mismatch differing in revision B.
for {set count 0} {$count < 32} {incr count} {
  foreach pointer [list [expr {(($count + 1) << 24) | (($count * 0x9E3779) & 0xFFFFFF)}] \
      [expr {0xFFFFE0 + ($count * 7) % 32}]] position [list [expr {$count % 16}] [expr {($count * 5) % 16}]] {
    set vector [dict create]
    foreach {name value width} [list u_marker_compactor/mc_ptr $pointer 32 u_marker_compactor/mc_ptr_pos $position 4 \
        u_marker_compactor/mc_count $count 5] {
      for {set i 0} {$i < $width} {incr i} {
        dict set vector "$name\[$i\]" [expr {($value >> $i) & 1}]
      }
    }
    lappend vectors $vector
  }
}

set found [search_taps $pointer_bits pointer_values $vectors 40]

# DECODES
# The digest compactor already decodes the delineator's output word (an empty word, lane 0 in
# the data side, the end lane plus one), and the delineator has section_left below 64. The
# check also needs section_left at 48, a basic header still to come whole, where its low bits
# or all of it may be decoded.
set decode_bits [concat [register_bits u_delineator/dl_count 5] [register_bits u_delineator/dl_section 3] \
  [register_bits u_delineator/dl_end_lane 4] [register_bits u_delineator/section_left 24]]
set decode_names {count_zero lane_data {end_after[0]} {end_after[1]} {end_after[2]} {end_after[3]} {end_after[4]}
  left_small low_bhs left_bhs}

proc decode_values {vector} {
  set count [field $vector u_delineator/dl_count 5]
  set lane [field $vector u_delineator/dl_section 3]
  set end_after [expr {[field $vector u_delineator/dl_end_lane 4] + 1}]
  set left [field $vector u_delineator/section_left 24]
  set values [dict create count_zero [expr {$count == 0}] lane_data [expr {$lane >= 3 && $lane <= 5}] \
    left_small [expr {$left < 64}] low_bhs [expr {($left & 63) == 48}] left_bhs [expr {$left == 48}]]
  for {set i 0} {$i < 5} {incr i} {
    dict set values "end_after\[$i\]" [expr {($end_after >> $i) & 1}]
  }
  return $values
}

# An empty word in one vector of three, section_left below 64 in one of four and its low bits
# at 48 in one of eight, and at 48 in all in another.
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
  if {$v % 8 == 1 || $v % 8 == 2} {
    foreach bit [lrange [register_bits u_delineator/section_left 24] 0 5] value {0 0 0 0 1 1} {
      dict set vector $bit $value
    }
  }
  lappend vectors $vector
}
# Each bit of the count and of section_left above bit 5 set alone, and each end lane, without
# further random numbers. A net of part of a decode's tree (a zero test of some of the bits)
# matches random vectors where the other bits are rarely set alone: on r32's base, after the
# countdown's vectors above, sign-off's equiv still found ev_marker_mismatch differing in ECO b's
# routed database, and with these vectors the search takes u_delineator/_00706_ for
# section_left below 64 in place of _00705_.
set zero [dict create]
foreach bit $decode_bits {
  dict set zero $bit 0
}
foreach name {u_delineator/dl_count u_delineator/section_left} width {5 24} first {0 6} {
  for {set i $first} {$i < $width} {incr i} {
    set vector $zero
    dict set vector "$name\[$i\]" 1
    lappend vectors $vector
  }
}
for {set lane 0} {$lane < 16} {incr lane} {
  set vector $zero
  for {set i 0} {$i < 4} {incr i} {
    dict set vector "u_delineator/dl_end_lane\[$i\]" [expr {($lane >> $i) & 1}]
  }
  dict set vector "u_delineator/section_left\[4\]" 1
  dict set vector "u_delineator/section_left\[5\]" 1
  lappend vectors $vector
}

set decodes [search_taps $decode_bits decode_values $vectors 12]

# RING DECODES
# The ring node decodes its registers at 0x0000 to 0x0002 and its counters at 0x0010 to 0x0017
# from the same address register, so the mismatch registers' decode may find its upper bits.
set ring_bits [register_bits u_ring/command_address 16]

proc ring_values {vector} {
  set address [field $vector u_ring/command_address 16]
  return [dict create pair [expr {($address >> 1) == 0x10}] high_zero [expr {($address >> 6) == 0}]]
}

# Addresses below 64 in one vector of four, 0x0020 or 0x0021 in another and below 128 in a third.
set vectors {}
for {set v 0} {$v < 64} {incr v} {
  set address [expr {int(rand() * 0x10000)}]
  switch [expr {$v % 4}] {
    0 {
      set address [expr {$address & 0x3F}]
    }
    1 {
      set address [expr {0x20 | ($address & 1)}]
    }
    2 {
      set address [expr {$address & 0x7F}]
    }
  }
  set vector [dict create]
  for {set i 0} {$i < 16} {incr i} {
    dict set vector "u_ring/command_address\[$i\]" [expr {($address >> $i) & 1}]
  }
  lappend vectors $vector
}

set ring_decodes [search_taps $ring_bits ring_values $vectors 8]

# TAPS AND PARAMETERS
# A countdown tap feeds its flop directly, so a net of the inverse value costs an inverter. A
# net of the true value is taken where one has at least 0.5 ns of setup slack. Each bit without
# a countdown net takes the sum, which the saturation then overrides. On r20 the base has no
# net of the sum for some upper bits, only of the saturated countdown.
set taps {}
set countdown_found {}
set countdown_inverted {}
for {set i 23} {$i >= 0} {incr i -1} {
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
set missing {}
for {set i 23} {$i >= 0} {incr i -1} {
  set name "sum\[$i\]"
  if {[string index $countdown_found [expr {23 - $i}]] || ![dict exists $found $name]} {
    if {$i >= 5 && ![string index $countdown_found [expr {23 - $i}]]} {
      lappend missing $i
    }
    if {$i < 5} {
      append low_sum_found 0
    }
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
puts "taps: countdown bits 23 to 0 found $countdown_found"

# Bit 23 of the sum, where the base holds no net of it, is formed from the pointer's bit 23, the
# sign of the shift and the carry into bit 23, from base nets where they exist.
set top_own 0
set top_found {}
set top_inverted {}
if {[lindex $missing 0] eq "23"} {
  set missing [lrange $missing 1 end]
  set top_own 1
  foreach name {top_carry negative} {
    if {[dict exists $found $name]} {
      lassign [lindex [dict get $found $name] 0] net inverted
      lappend taps "${name}_tap" [$net getName]
      append top_found 1
      append top_inverted $inverted
    } else {
      append top_found 0
      append top_inverted 0
    }
  }
  puts "taps: bit 23 of the sum formed in the ECO, carry and sign found $top_found"
} else {
  set top_found 00
  set top_inverted 00
}
if {[llength $missing]} {
  error "no base net holds bits $missing of the pointer sum or countdown"
}

# Where bits 0 and 1 are formed in the ECO, the base's sum of the pointer's low bits and the
# position leaves only the count to subtract.
set low_found 00
set low_inverted 00
if {[string range $countdown_found 22 23] eq "00" && [string range $low_sum_found 3 4] eq "00"
    && [dict exists $found {low[0]}] && [dict exists $found {low[1]}]} {
  set low_found 11
  set low_inverted {}
  for {set i 1} {$i >= 0} {incr i -1} {
    lassign [lindex [dict get $found "low\[$i\]"] 0] net inverted
    lappend taps "low_tap\[$i\]" [$net getName]
    append low_inverted $inverted
  }
}
puts "taps: low sum bits found $low_found"
if {![dict exists $found saturated]} {
  error "no base net holds the pointer saturation"
}
# Every countdown bit that is not tapped whole reads the saturation, so its loads are spread
# over the base nets that hold it, in either polarity, each up to the fanout limit. A bit of the
# other polarity costs no cell, since its gate takes the inverted input instead.
set copies {}
foreach entry [dict get $found saturated] {
  lassign $entry net inverted
  lappend copies [list $net $inverted [expr {8 - [load_count $net]}]]
}
set saturated_inverted {}
set saturated_loads 0
for {set i 23} {$i >= 0} {incr i -1} {
  set best 0
  if {[string index $countdown_found [expr {23 - $i}]] eq "0"} {
    for {set k 1} {$k < [llength $copies]} {incr k} {
      if {[lindex $copies $k 2] > [lindex $copies $best 2]} {
        set best $k
      }
    }
    lset copies $best 2 [expr {[lindex $copies $best 2] - 1}]
    incr saturated_loads
  }
  lassign [lindex $copies $best] net inverted
  lappend taps "saturated_tap\[$i\]" [$net getName]
  append saturated_inverted $inverted
}
set room 0
foreach copy $copies {
  incr room [expr {max(0, [lindex $copy 2])}]
}
puts "taps: saturation on [llength $copies] base nets for $saturated_loads loads, room left $room"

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
puts $out "set parameters {COUNTDOWN_FOUND 24'b$countdown_found COUNTDOWN_INVERTED 24'b$countdown_inverted\
  LOW_SUM_FOUND 5'b$low_sum_found SUM_INVERTED 24'b$sum_inverted SATURATED_INVERTED 24'b$saturated_inverted\
  DECODE_FOUND [llength $decode_names]'b$decode_found DECODE_INVERTED [llength $decode_names]'b$decode_inverted\
  TOP_OWN 1'b$top_own TOP_FOUND 2'b$top_found TOP_INVERTED 2'b$top_inverted\
  LOW_FOUND 2'b$low_found LOW_INVERTED 2'b$low_inverted}"
puts $out "set taps {"
foreach {port net} $taps {
  puts $out "  [list $port $net]"
}
puts $out "}"
close $out
puts "taps: [expr {[llength $taps] / 2}] base nets, decodes $decode_found"

set ring_found {}
set ring_inverted {}
set ring_taps {}
foreach name {pair high_zero} {
  if {[dict exists $ring_decodes $name]} {
    lassign [lindex [dict get $ring_decodes $name] 0] net inverted
    lappend ring_taps "${name}_tap" [$net getName]
    append ring_found 1
    append ring_inverted $inverted
  } else {
    append ring_found 0
    append ring_inverted 0
  }
}
set out [open $out_dir/ring_taps.tcl w]
puts $out "set parameters {RING_FOUND 2'b$ring_found RING_INVERTED 2'b$ring_inverted}"
puts $out "set ring_taps {"
foreach {port net} $ring_taps {
  puts $out "  [list $port $net]"
}
puts $out "}"
close $out
puts "taps: ring decodes found $ring_found"
