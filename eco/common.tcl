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
proc nearest_tree_net {reference pin_name point {limit 8}} {
  set tree [buffer_tree $reference]
  set parity [lindex [dict get $tree [$reference getName]] 1]
  set best NULL
  set best_distance 0
  dict for {name entry} $tree {
    lassign $entry net net_parity
    if {$net_parity != $parity || [load_count $net] >= $limit} {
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

proc register_tap {name {loads 1}} {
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
    if {$best eq "NULL" || $fits > $best_fits || ($fits == $best_fits && [net_slack $net] > $best_slack)} {
      set best $net
      set best_fits $fits
      set best_slack [net_slack $net]
    }
  }
  if {$best eq "NULL"} {
    error "every copy of $name is at the fanout limit"
  }
  return $best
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
# names below the unit prefix. Returns the new instances, the flops, the open pins by port and
# the tie loads.
proc create_gate_netlist {netlist unit prefix ports new_ports} {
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
      set inst [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbpq_1] $inst_name]
      lappend flops $inst
    } else {
      # Brackets and dots of kept submodule paths would need escapes in SPEF, so they become _.
      set inst [odb::dbInst_create $block [$db findMaster $master] \
        $unit/${prefix}[string map {\[ _ \] {} . _} [string trim $name _]]]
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
proc spread_new_cells {created} {
  set new [dict create]
  foreach inst $created {
    dict set new [$inst getName] 1
  }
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
  for {set round 0} {$round < 30} {incr round} {
    foreach inst $created {
      set x 0
      set y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} {
            continue
          }
          set weight 1
          if {[dict exists $new [$other_inst getName]]} {
            lassign [dict get $place [$other_inst getName]] ox oy
          } else {
            lassign [inst_center $other_inst] ox oy
            set weight 16
          }
          incr x [expr {$weight * $ox}]
          incr y [expr {$weight * $oy}]
          incr count $weight
        }
      }
      if {$count} {
        dict set place [$inst getName] [list [expr {$x / $count}] [expr {$y / $count}]]
      }
    }
  }
  foreach inst $created {
    lassign [dict get $place [$inst getName]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

# CLOCKS, RESETS, SCAN ENABLE AND TIES
# Each pin goes to the nearest net of the tree that serves the same pin of a reference register,
# with room under the fanout limit, so the trees gain loads but no cells.
proc attach_to_tree {iterms reference pin_name} {
  foreach iterm $iterms {
    set net [nearest_tree_net $reference $pin_name [inst_center [$iterm getInst]]]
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
