include = ["signoff/lemongrass_ddp.limits.toml", "signoff/power_sources.toml", "signoff/lemongrass_ddp.common.toml", "signoff/lemongrass_ddp.eco.toml"]
design = "build/eco/src_revb/design.json"

[files]
synth = "build/eco/synth_revb/1_synth.v"
odb = "build/eco/revb/8_final.odb"
gds = "build/eco/revb/8_final.gds"

# ECO a's and ECO b's new flops, ECO a's renamed cursor registers, and s10_end_ok, which ECO a
# frees and hands to a new flop of the core clock.
[frozen]
except = ["u_placer.s8_length*", "u_placer.s10_end_ok*", "u_placer.s8_pending*", "u_placer.s8_entry_count*", "u_placer.s8_end_waiting*", "u_placer.s9_count*",
  "u_placer.s9_completes*", "u_placer.s9_hist_pick*", "u_placer.eq_have*", "u_placer.restore_cursor*", "u_placer.hist*", "u_placer.base*",
  "u_delineator.g_cursor_queue*", "u_delineator.marker_countdown*", "u_delineator.marker_pos*",
  "u_delineator.marker_valid*", "u_delineator.ev_marker_mismatch*", "u_ring.mismatch_count*", "u_ring.mismatch_flag*"]
