# REGISTERS
# Registers keep their RTL names in the base (u_delineator/section_left\[3\]$_DFFE_PN1P_), so
# the index is keyed by the name before the $ and without the escapes. A register with an
# asynchronous set is built from a reset flop between inverters, and its Q holds the inverse.
proc index_registers {} {
  set ::eco_registers [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isSequential]} {
      set name [string map {\\ {}} [$inst getName]]
      dict set ::eco_registers [lindex [split $name \$] 0] $inst
    }
  }
}

proc register {name} {
  if {![dict exists $::eco_registers $name]} {
    error "no register $name in the base"
  }
  return [dict get $::eco_registers $name]
}

proc register_inverted {name} {
  return [regexp {\$_DFFE?_[PN][PN]1} [[register $name] getName]]
}

proc register_net {name pin} {
  set net [[[register $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "$name/$pin is not connected"
  }
  return $net
}

# Bits of a bus register as a list of names, bit 0 first.
proc register_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# NETS AND PLACES
proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Centre of the loads of a net, or of its driver where it has none.
proc net_center {net} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [inst_center [$iterm getInst]] ix iy
      incr x $ix
      incr y $iy
      incr count
    }
  }
  if {!$count} {
    return [inst_center [[driver_of $net] getInst]]
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

# The root of the buffer and inverter tree that holds a net, and whether the net is its inverse.
proc tree_root {net} {
  set parity 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      break
    }
    set parity [expr {$parity ^ [string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]}]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list $net $parity]
}

# Every net of the buffer and inverter tree that holds a net, with the number of inverters
# between the root and that net. The tree ends at a driver that is neither.
proc buffer_tree {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set tree [dict create [$net getName] [list $net 0]]
  set pending [list $net 0]
  while {[llength $pending]} {
    set pending [lassign $pending net parity]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_buffer $inst]} {
        continue
      }
      set output [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]]
      set next [$output getNet]
      if {$next eq "NULL" || [dict exists $tree [$next getName]]} {
        continue
      }
      set next_parity [expr {($parity + [string match sg13g2_inv_* [[$inst getMaster] getName]]) % 2}]
      dict set tree [$next getName] [list $next $next_parity]
      lappend pending $next $next_parity
    }
  }
  return $tree
}

# The net of a tree that reaches the pins of the same kind as the reference net, with the same
# polarity, that lies nearest to a point and has room for one more load under the fanout limit.
# Where a window is given, the net's loads must have a mean arrival within that window of the
# reference net's, as a clock leaf must.
proc nearest_tree_net {reference pin_name point {limit 8} {window {}}} {
  set tree [buffer_tree $reference]
  set parity [lindex [dict get $tree [$reference getName]] 1]
  if {$window ne ""} {
    set target [pin_arrival $reference $pin_name]
  }
  set best NULL
  set best_distance 0
  dict for {name entry} $tree {
    lassign $entry net net_parity
    if {$net_parity != $parity || [load_count $net] >= $limit} {
      continue
    }
    if {$window ne "" && abs([pin_arrival $net $pin_name] - $target) > $window} {
      continue
    }
    set kind 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq $pin_name} {
        set kind 1
        break
      }
    }
    if {!$kind} {
      continue
    }
    set d [distance [net_center $net] $point]
    if {$best eq "NULL" || $d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  if {$best eq "NULL"} {
    error "no net of the tree of [$reference getName] has room for another $pin_name load"
  }
  return $best
}

# Mean latest arrival at the pins of one kind on a net, from the timing of the base, kept for
# each net. A net without such a pin reads far off any clock arrival.
proc pin_arrival {net pin_name} {
  set key "[$net getName] $pin_name"
  if {[info exists ::eco_arrivals] && [dict exists $::eco_arrivals $key]} {
    return [dict get $::eco_arrivals $key]
  }
  set total 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne $pin_name} {
      continue
    }
    set arrival [get_property [get_pins [[$iterm getInst] getName]/$pin_name] arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  set mean [expr {$count ? $total / $count : 1e9}]
  dict set ::eco_arrivals $key $mean
  return $mean
}

# TAPS OF REGISTERS
# Worst setup slack through the driver of a net, from the base's extracted parasitics where
# they are loaded. A tap takes a copy of a register's output, the output itself or a buffered
# copy of the same polarity, with room under the fanout limit for the loads it gets.
proc net_slack {net} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return 1e9
  }
  set slack [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] slack_max]
  return [expr {$slack eq "" || $slack eq "INF" ? 1e9 : $slack}]
}

# Given a point, the copy nearest to it is taken among those with room and at least 0.3 ns of
# slack, since a register's copies can lie a millimetre apart.
proc register_tap {name {loads 1} {point {}}} {
  set output [register_net $name Q]
  set best NULL
  set best_room 0
  dict for {net_name entry} [buffer_tree $output] {
    lassign $entry net parity
    set room [expr {8 - [load_count $net]}]
    if {$parity || $room <= 0} {
      continue
    }
    # A copy with room for every new load comes first, then the one with the most slack.
    set fits [expr {$room >= $loads}]
    set slack [net_slack $net]
    if {$point ne "" && $slack >= 0.3} {
      set slack [expr {1e6 - [distance [net_center $net] $point] / 1000.0}]
    }
    if {$best eq "NULL" || $fits > $best_fits || ($fits == $best_fits && $slack > $best_slack)} {
      set best $net
      set best_fits $fits
      set best_slack $slack
    }
  }
  if {$best eq "NULL"} {
    error "every copy of $name is at the fanout limit"
  }
  return $best
}

# Where every copy of a register's output is at the fanout limit, one new cell gives a net for
# the new loads. An inverter goes on the inverted copy with the most slack and room. Without
# such a copy, a buffer goes on the true copy that feeds a scan input, and takes over that scan
# input, whose timing only the shift mode sees. The cell is placed at the copy's driver.
# Returns the new net.
proc full_tap {name} {
  set block [ord::get_db_block]
  set tree [buffer_tree [register_net $name Q]]
  set best NULL
  dict for {net_name entry} $tree {
    lassign $entry net parity
    if {$parity && [load_count $net] < 8 && ($best eq "NULL" || [net_slack $net] > [net_slack $best])} {
      set best $net
    }
  }
  set moved NULL
  set master sg13g2_inv_1
  set output_pin Y
  if {$best eq "NULL"} {
    dict for {net_name entry} $tree {
      lassign $entry net parity
      foreach iterm [$net getITerms] {
        if {!$parity && $moved eq "NULL" && [[$iterm getMTerm] getName] eq "SCD"} {
          set best $net
          set moved $iterm
        }
      }
    }
    set master sg13g2_buf_1
    set output_pin X
  }
  if {$best eq "NULL"} {
    error "every copy of $name is at the fanout limit and none feeds a scan input"
  }
  set index [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] eco_tap_*]]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco_tap_$index]
  set output [odb::dbNet_create $block eco_tap_net_$index]
  [$cell findITerm A] connect $best
  [$cell findITerm $output_pin] connect $output
  if {$moved ne "NULL"} {
    $moved disconnect
    $moved connect $output
  }
  $cell setLocation {*}[[[driver_of $best] getInst] getLocation]
  $cell setPlacementStatus PLACED
  puts "taps: $name from $master eco_tap_$index on [$best getName]"
  return $output
}

# TAP SEARCH
# Finds base nets that compute given functions of given registers. Every register bit gets a
# random value by case analysis, OpenSTA propagates the constants, and a net whose value follows
# a function (or its inverse) in every vector computes it. Only nets in the fan-out cone of the
# registers are read. The values come from a Tcl procedure that takes a dict of register bit
# values and returns a dict of function values.
proc search_taps {bits values_proc vectors depth} {
  set block [ord::get_db_block]

  # candidate nets
  set frontier {}
  set pins [dict create]
  foreach bit $bits {
    set pin [get_pins [[register $bit] getName]/Q]
    dict set pins $bit $pin
    lappend frontier [[[register $bit] findITerm Q] getNet]
  }
  set cone [dict create]
  for {set level 0} {$level < $depth && [llength $frontier]} {incr level} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![dict exists $cone [[$output getNet] getName]]} {
            dict set cone [[$output getNet] getName] [list [$output getNet] \
              [get_pins [$inst getName]/[[$output getMTerm] getName]]]
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }

  # signatures
  set net_signature [dict create]
  set function_signature [dict create]
  foreach vector $vectors {
    foreach bit $bits {
      set value [dict get $vector $bit]
      set_case_analysis [expr {[register_inverted $bit] ? !$value : $value}] [dict get $pins $bit]
    }
    dict for {function value} [$values_proc $vector] {
      dict append function_signature $function $value
    }
    dict for {name entry} $cone {
      set value [sta::pin_sim_logic_value [lindex $entry 1]]
      dict append net_signature $name [expr {$value in {0 1} ? $value : "x"}]
    }
  }
  foreach bit $bits {
    unset_case_analysis [dict get $pins $bit]
  }

  # matches
  # A function value of - is free, as for the sum bits where the countdown saturates. Nets at
  # the fanout limit are passed over, and the others are ranked by setup slack, where an
  # inverted net counts 0.2 ns less for the inverter that it may need. Each function gets the
  # ranked list of its nets and their polarity.
  set taps [dict create]
  dict for {function signature} $function_signature {
    set ranked {}
    foreach inverted {0 1} {
      set wanted [string map {- ?} $signature]
      if {$inverted} {
        set wanted [string map {0 1 1 0} $wanted]
      }
      dict for {name value} $net_signature {
        if {[string first x $value] >= 0 || ![string match $wanted $value]} {
          continue
        }
        set net [lindex [dict get $cone $name] 0]
        if {[load_count $net] < 8} {
          lappend ranked [list [expr {[net_slack $net] - 0.2 * $inverted}] $net $inverted]
        }
      }
    }
    if {[llength $ranked]} {
      dict set taps $function [lmap entry [lsort -real -decreasing -index 0 $ranked] {lrange $entry 1 2}]
    }
  }
  return $taps
}

# GATE NETLIST
# Reads the instances, ports and assignments of the one module in a netlist from Yosys
# (write_verilog -noattr). Names lose their escapes, and bus bits are written name[i].
proc read_gate_netlist {file} {
  set source [open $file]
  set text [read $source]
  close $source
  regsub -all {\\(\S+) } $text {\1} text
  set netlist [dict create cells {} ports {} assigns {}]
  foreach {all direction range name} [regexp -all -inline {\n\s*(input|output)\s+(\[\d+:\d+\])?\s*([^\s;]+);} $text] {
    if {$range eq ""} {
      dict lappend netlist ports $name $direction
    } else {
      regexp {\[(\d+):(\d+)\]} $range -> high low
      for {set i $low} {$i <= $high} {incr i} {
        dict lappend netlist ports "$name\[$i\]" $direction
      }
    }
  }
  # A bus assignment from a concatenation is split into its bits, most significant first.
  foreach {all target source} [regexp -all -inline {\n\s*assign\s+(\S+)\s*=\s*([^;]+);} $text] {
    set target [string trim $target]
    set source [string trim $source]
    if {[regexp {^(\S+)\[(\d+):(\d+)\]$} $target -> name high low] && [regexp {^\{(.*)\}$} $source -> items]} {
      set bit $high
      foreach item [split $items ,] {
        dict lappend netlist assigns "$name\[$bit\]" [string trim $item]
        incr bit -1
      }
      continue
    }
    dict lappend netlist assigns $target $source
  }
  foreach {all master name body} [regexp -all -inline {\n\s*(sg13g2_\w+)\s+(\S+)\s*\(([^;]*)\);} $text] {
    set pins {}
    foreach {connection pin net} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $body] {
      lappend pins $pin [string trim $net]
    }
    dict lappend netlist cells [list $master $name $pins]
  }
  return $netlist
}

# Port bits that the cells of a gate netlist read or drive, with their number of pins.
proc used_ports {netlist} {
  set alias [dict create]
  foreach {target source} [dict get $netlist assigns] {
    dict set alias $target $source
  }
  foreach cell [dict get $netlist cells] {
    lassign $cell master name pins
    if {[string match sg13g2_buf_* $master]} {
      dict set alias [dict get $pins X] [dict get $pins A]
    }
  }
  set used [dict create]
  foreach cell [dict get $netlist cells] {
    lassign $cell master name pins
    foreach {pin net} $pins {
      set net [resolve_alias $alias $net]
      if {[dict exists [dict get $netlist ports] $net]} {
        dict incr used $net
      }
    }
  }
  return $used
}

proc resolve_alias {alias net} {
  while {[dict exists $alias $net]} {
    set net [dict get $alias $net]
  }
  return $net
}

# Creates the cells of a gate netlist in the base under a name prefix. Ports connect to the
# base nets of the dict ports (port bit name to net), or to a new net named by the dict
# new_ports. A port given as an empty net is left open and its pins are returned, for clocks
# and resets that go to the nearest net of their tree once the cells are placed. Buffers
# become plain connections, since repair places its own. Tie cells are left out and their loads
# returned, for the caller to tie to base nets. Flops become the base's scan flop and keep their
# names below the unit prefix. A flop whose name matches a pattern of flop_masters takes that
# master instead, one with an inverted output say. The other cells and the new nets lose the dots and brackets of
# the hand-mapped modules' names, since STA found those names in no SPEF (STA-1648), which left
# their nets without parasitics. Returns the new instances, the flops, the open pins by port and
# the tie loads.
proc create_gate_netlist {netlist unit prefix ports new_ports {flop_masters {}}} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  # net aliases of buffers and assignments
  set alias [dict create]
  foreach {target source} [dict get $netlist assigns] {
    dict set alias $target $source
  }
  foreach cell [dict get $netlist cells] {
    lassign $cell master name pins
    if {[string match sg13g2_buf_* $master]} {
      dict set alias [dict get $pins X] [dict get $pins A]
    }
  }
  # nets
  set nets [dict create]
  dict for {port net} $ports {
    dict set nets $port $net
  }
  dict for {port name} $new_ports {
    dict set nets $port [odb::dbNet_create $block $name]
  }
  # An output that Yosys writes as an assignment or buffer of an inner net names that net too.
  dict for {port name} $new_ports {
    set source [resolve_alias $alias $port]
    if {$source ne $port && ![dict exists $nets $source]} {
      dict set nets $source [dict get $nets $port]
    }
  }
  set ties [dict create]
  foreach cell [dict get $netlist cells] {
    lassign $cell master name pins
    if {[string match sg13g2_tie* $master]} {
      dict set ties [lindex $pins 1] [expr {$master eq "sg13g2_tiehi"}]
    }
  }

  # instances
  set created {}
  set flops {}
  set open_pins [dict create]
  set tie_loads {}
  foreach cell [dict get $netlist cells] {
    lassign $cell master name pins
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_tie* $master]} {
      continue
    }
    if {[string match sg13g2_dfrbpq_* $master]} {
      set inst_name [string map {\[ \\\[ \] \\\]} "$unit/$name"]
      set flop_master sg13g2_sdfrbpq_1
      foreach {pattern other} $flop_masters {
        if {[string match $pattern $name]} {
          set flop_master $other
        }
      }
      set inst [odb::dbInst_create $block [$db findMaster $flop_master] $inst_name]
      lappend flops $inst
    } else {
      set inst [odb::dbInst_create $block [$db findMaster $master] $unit/${prefix}[string map {\[ _ \] _ . _} [string trim $name _]]]
    }
    lappend created $inst
    foreach {pin net_name} $pins {
      set net_name [resolve_alias $alias $net_name]
      if {[dict exists $ties $net_name]} {
        lappend tie_loads [$inst findITerm $pin] [dict get $ties $net_name]
        continue
      }
      if {[dict exists $nets $net_name] && [dict get $nets $net_name] eq ""} {
        dict lappend open_pins $net_name [$inst findITerm $pin]
        continue
      }
      if {![dict exists $nets $net_name]} {
        if {[dict exists [dict get $netlist ports] $net_name]} {
          error "port $net_name of [file tail $unit] has no base net"
        }
        dict set nets $net_name [odb::dbNet_create $block $unit/${prefix}[string map {\[ _ \] {} . _} [string trim $net_name _]]]
      }
      [$inst findITerm $pin] connect [dict get $nets $net_name]
    }
  }
  return [list $created $flops $open_pins $tie_loads]
}

# PLACES OF NEW CELLS
# Each new cell goes to the mean place of the pins that it connects to, in rounds, starting at
# the mean of its base pins. Base pins count sixteen times, so that a cell that taps a base net
# stays beside its driver and the long wire is on the new net, which repair can buffer. On the
# r15 base a weight of four left 0.27 pF of new wire on section_left[19], a path of 0.76 ns slack.
# A base net with at least light_slack of setup slack can carry a long branch, and its pins
# count once in all, so the new logic gathers where its late inputs are. Each cell in followers
# (a flop) goes where the driver of its D input is.
proc spread_new_cells {created {light_slack {}} {followers {}}} {
  set new [dict create]
  foreach inst $created {
    dict set new [$inst getName] 1
  }
  set light [dict create]
  set place [dict create]
  foreach inst $created {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {$light_slack ne "" && ![dict exists $light [$net getName]]} {
        dict set light [$net getName] [expr {[net_slack $net] >= $light_slack}]
      }
      foreach other [$net getITerms] {
        if {![dict exists $new [[$other getInst] getName]]} {
          lassign [inst_center [$other getInst]] ox oy
          incr x $ox
          incr y $oy
          incr count
        }
      }
    }
    dict set place [$inst getName] [expr {$count ? [list [expr {$x / $count}] [expr {$y / $count}]] : {}}]
  }
  set core [[ord::get_db_block] getCoreArea]
  set known {}
  dict for {name point} $place {
    if {[llength $point]} {
      lappend known $point
    }
  }
  set start [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
  if {[llength $known]} {
    set start [list [expr {int([::tcl::mathop::+ {*}[lmap p $known {lindex $p 0}]] / [llength $known])}] \
      [expr {int([::tcl::mathop::+ {*}[lmap p $known {lindex $p 1}]] / [llength $known])}]]
  }
  dict for {name point} $place {
    if {![llength $point]} {
      dict set place $name $start
    }
  }
  set leads [dict create]
  foreach inst $followers {
    set driver [driver_of [[$inst findITerm D] getNet]]
    if {$driver ne "NULL"} {
      dict set leads [$inst getName] [$driver getInst]
    }
  }
  for {set round 0} {$round < 30} {incr round} {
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
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        set base_weight 16.0
        if {[dict exists $light [$net getName]] && [dict get $light [$net getName]]} {
          set base_count 0
          foreach other [$net getITerms] {
            if {![dict exists $new [[$other getInst] getName]]} {
              incr base_count
            }
          }
          set base_weight [expr {1.0 / max(1, $base_count)}]
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} {
            continue
          }
          set weight 1.0
          if {[dict exists $new [$other_inst getName]]} {
            lassign [dict get $place [$other_inst getName]] ox oy
          } else {
            lassign [inst_center $other_inst] ox oy
            set weight $base_weight
          }
          set x [expr {$x + $weight * $ox}]
          set y [expr {$y + $weight * $oy}]
          set count [expr {$count + $weight}]
        }
      }
      if {$count > 0} {
        dict set place [$inst getName] [list [expr {int($x / $count)}] [expr {int($y / $count)}]]
      }
    }
  }
  foreach inst $created {
    lassign [dict get $place [$inst getName]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

# FANOUT
# A base net that the new loads take past the fanout limit hands some of them to copies in its
# buffer tree that have room, nearest first. The rest go to the least number of buffers that the
# limit allows: the base net keeps the loads nearest its driver in its free slots, or the first
# buffers, and each further buffer hangs on a free slot of an earlier one. Each buffer takes the
# loads nearest to the one farthest from the driver and is placed at their centre.
proc split_fanout {base_nets new_cells prefix {limit 8}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set new [dict create]
  foreach inst $new_cells {
    dict set new [$inst getName] 1
  }
  set buffers {}
  foreach net [$block getNets] {
    if {![dict exists $base_nets [$net getName]] || [$net getSigType] ne "SIGNAL" || [load_count $net] <= $limit} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [dict exists $new [[$iterm getInst] getName]]} {
        lappend loads $iterm
      }
    }
    if {![llength $loads]} {
      continue
    }

    # copies
    set tree [buffer_tree $net]
    set parity [lindex [dict get $tree [$net getName]] 1]
    dict for {name entry} $tree {
      lassign $entry copy copy_parity
      if {$name eq [$net getName] || $copy_parity != $parity} {
        continue
      }
      set centre [net_center $copy]
      set loads [lsort -command [list compare_distance $centre] $loads]
      while {[load_count $net] > $limit && [load_count $copy] < $limit && [llength $loads]} {
        set loads [lassign $loads iterm]
        $iterm disconnect
        $iterm connect $copy
      }
    }
    if {[load_count $net] <= $limit} {
      continue
    }

    # buffers
    # The first buffers take the free slots of the base net, and any further buffer takes a slot
    # of an earlier one, so that the limit holds with the fewest buffers.
    set room [expr {max(1, $limit - ([load_count $net] - [llength $loads]))}]
    set count [expr {int(ceil(double([llength $loads] - $room) / ($limit - 1)))}]
    set driver [driver_of $net]
    set origin [expr {$driver eq "NULL" ? [net_center $net] : [inst_center [$driver getInst]]}]
    set loads [lsort -command [list compare_distance $origin] $loads]
    set loads [lrange $loads [expr {max(0, $room - $count)}] end]
    set outputs {}
    for {set b 0} {$b < $count && [llength $loads]} {incr b} {
      set parent [expr {$b < $room ? $net : [lindex $outputs [expr {$b - $room}]]}]
      set children [expr {$b + $room < $count ? 1 : 0}]
      set loads [lsort -command [list compare_distance $origin] $loads]
      set seed [inst_center [[lindex $loads end] getInst]]
      set loads [lsort -command [list compare_distance $seed] $loads]
      set group [lrange $loads 0 [expr {$limit - $children - 1}]]
      set loads [lrange $loads [llength $group] end]
      set index [llength $buffers]
      set buffer [odb::dbInst_create $block $master ${prefix}fanout_$index]
      set output [odb::dbNet_create $block ${prefix}fanout_net_$index]
      [$buffer findITerm A] connect $parent
      [$buffer findITerm X] connect $output
      set x 0
      set y 0
      foreach iterm $group {
        lassign [inst_center [$iterm getInst]] ix iy
        incr x $ix
        incr y $iy
        $iterm disconnect
        $iterm connect $output
      }
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend outputs $output
      lappend buffers $buffer
    }
    if {[llength $loads] || [load_count $net] > $limit} {
      puts "fanout: [$net getName] keeps [load_count $net] loads, [llength $loads] new loads left"
    }
  }
  puts "fanout: [llength $buffers] buffers added"
  return $buffers
}

proc compare_distance {point a b} {
  return [expr {[distance [inst_center [$a getInst]] $point] - [distance [inst_center [$b getInst]] $point]}]
}

# BRANCHES ON WEAK DRIVERS
# A base net whose driver the library has in no larger size, an xnor2_1 say, cannot be sized up
# by repair, so a long branch to new loads stays on that weak driver. Where the new loads of
# such a net lie farther than a given length from its driver, a buffer at the driver takes them,
# and repair can size the buffer. On r20 the digest compactor's end-lane decode, an xnor2_1 with
# 6.6 ns of slack, took 1.05 ns to drive a 0.1 pF branch to the PDU-end gate of the check.
proc has_larger_size {master} {
  if {![regexp {^(.*)_(\d+)$} [$master getName] -> family size]} {
    return 0
  }
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {[regexp "^${family}_(\\d+)\$" [$other getName] -> other_size] && $other_size > $size} {
        return 1
      }
    }
  }
  return 0
}

proc buffer_far_branches {base_cells base_nets length prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set reach [expr {int($length * [$block getDbUnitsPerMicron])}]
  set buffers {}
  foreach net [$block getNets] {
    if {![dict exists $base_nets [$net getName]] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![dict exists $base_cells [[$driver getInst] getName]]} {
      continue
    }
    set origin [inst_center [$driver getInst]]
    set loads {}
    set farthest 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![dict exists $base_cells [[$iterm getInst] getName]]} {
        lappend loads $iterm
        set farthest [expr {max($farthest, [distance [inst_center [$iterm getInst]] $origin])}]
      }
    }
    set driver_master [[$driver getInst] getMaster]
    if {![llength $loads] || $farthest <= $reach || [string match sg13g2_tie* [$driver_master getName]]
        || [has_larger_size $driver_master]} {
      continue
    }
    set index [llength $buffers]
    set buffer [odb::dbInst_create $block $master ${prefix}branch_$index]
    set output [odb::dbNet_create $block ${prefix}branch_net_$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    $buffer setLocation {*}[[$driver getInst] getLocation]
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
    puts "branches: [$net getName] ([$driver_master getName]) hands [llength $loads] new loads up to\
 [format %.0f [expr {$farthest / double([$block getDbUnitsPerMicron])}]] um away to ${prefix}branch_$index"
  }
  puts "branches: [llength $buffers] buffers added"
  return $buffers
}

# LEGALIZATION
# Base cells that keep their master are locked, so only new and resized cells move. With
# all_base, every base cell is locked.
proc legalize_new {base_cells {all_base 0}} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $base_cells $name] && [$inst getPlacementStatus] eq "PLACED"
        && ($all_base || [lindex [dict get $base_cells $name] 0] eq [[$inst getMaster] getName])} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# A resized base cell that legalization had to move goes back to its master and place, so that
# no base cell moves. Returns the names of such cells.
proc restore_moved_base {base_cells} {
  set restored {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name]} {
      continue
    }
    lassign [dict get $base_cells $name] master x y orient
    if {[[$inst getMaster] getName] ne $master && [$inst getLocation] ne [list $x $y]} {
      puts "repair: $name keeps $master, since [[$inst getMaster] getName] had to move"
      $inst swapMaster [[ord::get_db] findMaster $master]
      $inst setOrient $orient
      $inst setLocation $x $y
      lappend restored $name
    }
  }
  if {[llength $restored]} {
    puts "repair: [llength $restored] resized base cells that had to move keep their master"
    legalize_new $base_cells 1
  }
  return $restored
}

# CLOCKS, RESETS, SCAN ENABLE AND TIES
# Each pin goes to the nearest net of the tree that serves the same pin of a reference register,
# with room under the fanout limit, so the trees gain loads but no cells. With a window, a clock
# pin only takes a leaf whose latency lies that near the reference register's.
proc attach_to_tree {iterms reference pin_name {window {}}} {
  foreach iterm $iterms {
    set net [nearest_tree_net $reference $pin_name [inst_center [$iterm getInst]] 8 $window]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
}

# Each tied pin goes to the net of the nearest base tie cell of its value, each such net taking
# a few loads at most.
proc attach_to_ties {tie_loads {limit 4}} {
  set ties {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in {sg13g2_tiehi sg13g2_tielo}} {
      set output [$inst findITerm [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]]
      if {[$output getNet] ne "NULL"} {
        lappend ties [list [$output getNet] [expr {$master eq "sg13g2_tiehi"}] [inst_center $inst]]
      }
    }
  }
  foreach {iterm value} $tie_loads {
    set point [inst_center [$iterm getInst]]
    set best NULL
    foreach tie $ties {
      lassign $tie net tie_value place
      if {$tie_value != $value || [load_count $net] >= $limit} {
        continue
      }
      if {$best eq "NULL" || [distance $place $point] < $best_distance} {
        set best $net
        set best_distance [distance $place $point]
      }
    }
    if {$best eq "NULL"} {
      error "no tie cell of value $value has room for [$iterm getName /]"
    }
    $iterm connect $best
  }
}

# The clock port that a register's clock comes from, through gates and buffers.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set next ""
    foreach input [[$driver getInst] getITerms] {
      if {[[$input getMTerm] getName] in {CLK A} && [$input getNet] ne "NULL"} {
        set next [$input getNet]
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

# SCAN
# The new flops join the nearest link of a chain on the same clock port, where a flop's Q
# feeds the next flop's scan input directly. The link is cut and the new flops are passed in
# between, in order of their distance along the way from the first flop to the second.
proc stitch_scan {flops port} {
  set x 0
  set y 0
  foreach inst $flops {
    lassign [inst_center $inst] ix iy
    incr x $ix
    incr y $iy
  }
  set centre [list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]
  set new [dict create]
  foreach inst $flops {
    dict set new [$inst getName] 1
  }

  set best NULL
  foreach inst [[ord::get_db_block] getInsts] {
    set scan_in [$inst findITerm SCD]
    if {$scan_in eq "NULL" || [dict exists $new [$inst getName]] || [$scan_in getNet] eq "NULL"} {
      continue
    }
    set driver [driver_of [$scan_in getNet]]
    if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "Q" || [dict exists $new [[$driver getInst] getName]]} {
      continue
    }
    set d [distance [inst_center $inst] $centre]
    if {$best ne "NULL" && $d >= $best_distance} {
      continue
    }
    if {[clock_port $inst] ne $port || [clock_port [$driver getInst]] ne $port} {
      continue
    }
    set best $inst
    set best_distance $d
  }
  if {$best eq "NULL"} {
    error "no scan link on $port"
  }

  set scan_in [$best findITerm SCD]
  set link [$scan_in getNet]
  set from [inst_center [[driver_of $link] getInst]]
  set order {}
  foreach inst $flops {
    lappend order [list [distance [inst_center $inst] $from] $inst]
  }
  set previous $link
  foreach entry [lsort -integer -index 0 $order] {
    set inst [lindex $entry 1]
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
  }
  $scan_in disconnect
  $scan_in connect $previous
  puts "scan: [llength $flops] flops between [[[driver_of $link] getInst] getName] and [$best getName]"
}

# GUIDES
# The base keeps the guides that its nets were detail routed in, with the layer changes that the
# global route stage's antenna repair put in. A net that only gains loads is routed again in its
# base guides, and of the guides that the incremental global route gives it only those near the
# new loads are kept: those that meet the box from each new load to the nearest base guide, one
# cell of the global route grid wider. The router then builds the base's route again with the
# same layer changes and adds a short branch. Where the kept guides would not join every pin,
# the net keeps all of its new guides as well.
proc snapshot_guides {nets} {
  set guides [dict create]
  dict for {name net} $nets {
    set list {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend list [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    if {[llength $list]} {
      dict set guides $name $list
    }
  }
  return $guides
}

proc box_gap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {max(0, $bx1 - $ax2, $ax1 - $bx2) + max(0, $by1 - $ay2, $ay1 - $by2)}]
}

proc boxes_overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc boxes_meet {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

# The guides, each a list of routing level and box, that reach a pin box, and whether every pin
# is reached, by the detailed router's rules: guides join where they share a cell of the grid on
# one level above Metal1 or on adjacent levels, and a pin joins the guides on Metal1 and Metal2
# that share a cell with it.
proc joined_guides {guides pins} {
  set nodes [concat [lmap pin $pins {list pin {*}$pin}] $guides]
  set count [llength $nodes]
  set reached [lrepeat $count 0]
  lset reached 0 1
  set pending {0}
  while {[llength $pending]} {
    set pending [lassign $pending i]
    lassign [lindex $nodes $i] level_i
    set box_i [lrange [lindex $nodes $i] 1 4]
    for {set j 0} {$j < $count} {incr j} {
      if {[lindex $reached $j]} {
        continue
      }
      lassign [lindex $nodes $j] level_j
      if {$level_i eq "pin" && $level_j eq "pin"} {
        continue
      }
      if {$level_i eq "pin" || $level_j eq "pin"} {
        if {[expr {$level_i eq "pin" ? $level_j : $level_i}] > 2} {
          continue
        }
      } elseif {abs($level_i - $level_j) > 1 || ($level_i == 1 && $level_j == 1)} {
        continue
      }
      if {![boxes_overlap $box_i [lrange [lindex $nodes $j] 1 4]]} {
        continue
      }
      lset reached $j 1
      lappend pending $j
    }
  }
  set pin_count [llength $pins]
  set all [expr {[lsearch -exact [lrange $reached 0 [expr {$pin_count - 1}]] 0] < 0}]
  return [list $all [lrange $reached $pin_count end]]
}

proc restore_guides {net saved new_loads pitch} {
  set base_boxes [lmap entry $saved {lrange $entry 2 5}]
  set windows {}
  foreach iterm $new_loads {
    set box [[$iterm getInst] getBBox]
    set pin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set nearest {}
    foreach base $base_boxes {
      if {$nearest eq "" || [box_gap $pin $base] < [box_gap $pin $nearest]} {
        set nearest $base
      }
    }
    lassign $pin px1 py1 px2 py2
    lassign $nearest nx1 ny1 nx2 ny2
    lappend windows [list [expr {min($px1, $nx2) - $pitch}] [expr {min($py1, $ny2) - $pitch}] \
      [expr {max($px2, $nx1) + $pitch}] [expr {max($py2, $ny1) + $pitch}]]
  }

  # kept and dropped guides of the global route
  set kept {}
  set dropped {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set rect [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    set near 0
    foreach window $windows {
      if {[boxes_meet [lrange $rect 2 5] $window]} {
        set near 1
        break
      }
    }
    lappend [expr {$near ? "kept" : "dropped"}] $rect
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set candidate [concat $saved $kept]
  set levels [lmap entry $candidate {list [[lindex $entry 0] getRoutingLevel] {*}[lrange $entry 2 5]}]
  lassign [joined_guides $levels $pins] joined reached
  dict set ::eco_global_guides [$net getName] [concat $kept $dropped]
  if {!$joined} {
    union_guides $net $saved
    return 0
  }

  # The router takes no guide that does not join the rest.
  set joined_entries {}
  foreach entry $candidate flag $reached {
    if {$flag} {
      lappend joined_entries $entry
    }
  }
  create_guides $net $joined_entries
  return 1
}

# Gives a net its base guides and every guide of the incremental global route.
proc union_guides {net saved} {
  create_guides $net [concat $saved [dict get $::eco_global_guides [$net getName]]]
}

proc create_guides {net entries} {
  $net clearGuides
  set present [dict create]
  foreach entry $entries {
    lassign $entry layer via_layer x1 y1 x2 y2 congested jumper term
    set key [list [$layer getName] $x1 $y1 $x2 $y2]
    if {[dict exists $present $key]} {
      continue
    }
    dict set present $key 1
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $term
  }
}

# Guides of a net on Metal2 and Metal3 that run for at least a given length go up two levels, to
# the layer of the same direction, so that the long wire is built above the gate and the antenna
# rule holds without a diode. Each cell of the grid where such a guide meets another guide or a
# pin keeps the old level and gets the one between, so the router can still change layers there.
# The route stage's antenna repair does this with its jumpers, which it places only where no net
# is detail routed yet. Returns whether any guide went up.
proc lift_guides {net pitch length} {
  set tech [ord::get_db_tech]
  set entries {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend entries [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set lifted {}
  set changed 0
  foreach entry $entries {
    lassign $entry layer via_layer x1 y1 x2 y2 congested jumper term
    set level [$layer getRoutingLevel]
    if {$level < 2 || $level > 3 || max($x2 - $x1, $y2 - $y1) < $length} {
      lappend lifted $entry
      continue
    }
    set upper [$tech findRoutingLayer [expr {$level + 2}]]
    set middle [$tech findRoutingLayer [expr {$level + 1}]]
    lappend lifted [list $upper $upper $x1 $y1 $x2 $y2 $congested 0 0]
    set changed 1

    # joints with the other guides and the pins
    set vertical [expr {$y2 - $y1 > $x2 - $x1}]
    set others [concat [lmap other $entries {lrange $other 2 5}] $pins]
    for {set position [expr {$vertical ? $y1 : $x1}]} {$position < ($vertical ? $y2 : $x2)} {incr position $pitch} {
      set cell [expr {$vertical ? [list $x1 $position $x2 [expr {$position + $pitch}]] :
        [list $position $y1 [expr {$position + $pitch}] $y2]}]
      set joint 0
      foreach other $others {
        if {$other ne [list $x1 $y1 $x2 $y2] && [boxes_overlap $cell $other]} {
          set joint 1
          break
        }
      }
      if {$joint} {
        lappend lifted [list $layer $middle {*}$cell $congested 0 0]
        lappend lifted [list $middle $upper {*}$cell $congested 0 0]
      }
    }
  }
  if {!$changed} {
    return 0
  }
  set levels [lmap entry $lifted {list [[lindex $entry 0] getRoutingLevel] {*}[lrange $entry 2 5]}]
  if {![lindex [joined_guides $levels $pins] 0]} {
    return 0
  }
  dict set ::eco_unlifted_guides [$net getName] $entries
  create_guides $net $lifted
  return 1
}

# The changed base nets that only gain loads: no pin left the net, and no cell on it has another
# master or place.
proc grown_nets {cells nets changed} {
  set grown [dict create]
  dict for {name net} $changed {
    if {![dict exists $nets $name]} {
      continue
    }
    set old [dict get $nets $name]
    set now [net_pins $net]
    if {$now eq $old} {
      continue
    }
    set kept 1
    foreach pin $old {
      if {[lsearch -exact -sorted $now $pin] < 0} {
        set kept 0
        break
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      if {[dict exists $cells $inst_name] && [dict get $cells $inst_name] ne
          [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        set kept 0
      }
    }
    if {$kept} {
      dict set grown $name $net
    }
  }
  return $grown
}

# CHANGES
# Snapshots of every cell but fill, with master and place, and of every signal net's pins.
proc snapshot_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc snapshot_nets {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  return $nets
}

# Signal nets whose pins differ from the snapshot, or that are new, or that touch a cell that
# is new or has another master or place.
proc changed_nets {cells nets} {
  set changed [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} {
      dict set changed $name $net
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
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
  return $changed
}

# Cells added, removed, resized and moved against the base, and nets routed again, into a
# report and the log. Added cells are split into the ECO's logic, repair buffers and antenna
# diodes, and every added and moved cell is listed.
proc report_changes {title cells rerouted limit_cells limit_moved file {reused 0}} {
  set now [snapshot_cells]
  set added [dict create logic {} buffers {} diodes {}]
  set resized {}
  set moved {}
  dict for {name state} $now {
    if {![dict exists $cells $name]} {
      set master [lindex $state 0]
      if {$master eq "sg13g2_antennanp"} {
        dict lappend added diodes $name
      } elseif {[string match sg13g2_buf_* $master] && ![string match *eco_?_* $name]} {
        dict lappend added buffers $name
      } else {
        dict lappend added logic $name
      }
    } elseif {[lindex [dict get $cells $name] 0] ne [lindex $state 0]} {
      lappend resized $name
    } elseif {[dict get $cells $name] ne $state} {
      lappend moved $name
    }
  }
  set removed {}
  dict for {name state} $cells {
    if {![dict exists $now $name]} {
      lappend removed $name
    }
  }
  set total [expr {[llength [dict get $added logic]] + [llength [dict get $added buffers]] + [llength [dict get $added diodes]]}]
  set base_count [dict size $cells]
  set lines [list \
    "$title: cells added $total (limit $limit_cells): logic [llength [dict get $added logic]],\
 repair buffers [llength [dict get $added buffers]], antenna diodes [llength [dict get $added diodes]]" \
    "$title: base cells reused $reused, cells removed [llength $removed], resized [llength $resized], moved [llength $moved] of $base_count\
 ([format %.3f [expr {100.0 * [llength $moved] / $base_count}]]%, limit $limit_moved%)" \
    "$title: nets routed again $rerouted"]
  set out [open $file w]
  foreach line $lines {
    puts $line
    puts $out $line
  }
  foreach kind {logic buffers diodes} {
    foreach name [lsort [dict get $added $kind]] {
      puts $out "added $kind $name [lindex [dict get $now $name] 0]"
    }
  }
  foreach name $resized {
    puts $out "resized $name [lindex [dict get $cells $name] 0] [lindex [dict get $now $name] 0]"
  }
  foreach name $moved {
    puts $out "moved $name"
  }
  foreach name $removed {
    puts $out "removed $name"
  }
  close $out
  return $total
}
