include = ["signoff/lemongrass_ddp.limits.toml", "signoff/power_sources.toml", "signoff/lemongrass_ddp.common.toml", "signoff/lemongrass_ddp.eco.toml"]
design = "build/eco/src_a/design.json"

[files]
synth = "build/eco/synth_a/1_synth.v"
odb = "build/eco/a/8_final.odb"
gds = "build/eco/a/8_final.gds"

# ECO a's new flops, and s10_end_ok, which eco/a.tcl frees and hands to a new flop of the core
# clock.
[frozen]
except = ["u_placer.s8_length*", "u_placer.s10_end_ok*", "u_placer.s8_pending*", "u_placer.s8_entry_count*", "u_placer.s8_end_waiting*", "u_placer.s9_count*",
  "u_placer.s9_completes*", "u_placer.s9_hist_pick*", "u_placer.eq_have*", "u_placer.restore_cursor*", "u_placer.hist*", "u_placer.base*",
  "u_delineator.g_cursor_queue*"]
