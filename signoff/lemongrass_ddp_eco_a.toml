include = ["signoff/lemongrass_ddp.limits.toml", "signoff/power_sources.toml", "signoff/lemongrass_ddp.common.toml", "signoff/lemongrass_ddp.eco.toml"]
design = "build/eco/src_a/design.json"

[files]
synth = "build/eco/synth_a/1_synth.v"
odb = "build/eco/a/8_final.odb"
gds = "build/eco/a/8_final.gds"

# ECO a's new flops, and the cursor's task bits, which the revision's synthesis names base[48:40].
[frozen]
except = ["u_placer.s8_length*", "u_placer.s8_newest*", "u_placer.s9_count*", "u_placer.s9_completes*", "u_placer.s9_hist_pick*",
  "u_placer.eq_have*", "u_placer.restore_cursor*", "u_placer.hist*", "u_placer.base*", "u_placer.live*", "u_placer.end_push_task*",
  "u_delineator.g_cursor_queue*"]
