# Hold slack of every timed endpoint, per corner, from one source of parasitics (make
# hold-correlation). It changes no flow stage and writes no database.
#
# SOURCE=groute: ODB is a database with placed cells; the whole design is routed globally as the
#   tree stage routes it before its hold repair (flow/cts.tcl: Metal2 to Metal5, no layer
#   adjustment), and timed on those routes.
# SOURCE=spef: ODB is a routed database, timed on the extracted parasitics SPEF_PREFIX_slow.spef
#   and SPEF_PREFIX_fast.spef (the flow's extraction), or on sign-off's parasitics folder when
#   SIGNOFF_DIR is set.
# The constraints are the func mode's with scan enable free, as both hold repairs use them.
# OUT gets one line per endpoint and corner: "corner pin slack" in ns.
source flow/setup.tcl
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc
source flow/rc.tcl
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

switch -- $::env(SOURCE) {
  groute {
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    global_route -congestion_iterations 100 -allow_congestion
    estimate_parasitics -global_routing
  }
  spef {
    if {[info exists ::env(SIGNOFF_DIR)]} {
      read_spef -corner slow $::env(SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef
      read_spef -corner fast $::env(SIGNOFF_DIR)/parasitics/fast_1p32V_m40C.spef
    } else {
      read_spef -corner slow $::env(SPEF_PREFIX)_slow.spef
      read_spef -corner fast $::env(SPEF_PREFIX)_fast.spef
    }
  }
  default {
    error "hold_slacks: SOURCE must be groute or spef"
  }
}

# One line per endpoint: the end format lists each endpoint's worst path once.
set channel [open $::env(OUT) w]
foreach corner {fast slow} {
  sta::redirect_string_begin
  report_checks -scenes $corner -path_delay min -format end -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -digits 4
  set text [sta::redirect_string_end]
  set lines 0
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)(?: \([^)]*\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin required arrival slack]} {
      puts $channel "$corner $pin $slack"
      incr lines
    } elseif {[regexp {(MET|VIOLATED)} $line]} {
      close $channel
      error "hold_slacks: line not read at $corner: $line"
    }
  }
  if {$lines == 0} {
    close $channel
    error "hold_slacks: no endpoint read at $corner"
  }
  puts "hold_slacks: $lines endpoints at $corner"
}
close $channel
