include = ["signoff/lemongrass_ddp.limits.toml", "signoff/power_sources.toml", "signoff/lemongrass_ddp.common.toml", "signoff/lemongrass_ddp.eco.toml"]
design = "build/eco/src_b/design.json"

[files]
synth = "build/eco/synth_b/1_synth.v"
odb = "build/eco/b/8_final.odb"
gds = "build/eco/b/8_final.gds"

# ECO b's new flops: the marker check's countdown, pointer, valid flag and event in the
# delineator, and the mismatch counter and its flag in the ring.
[frozen]
except = ["u_delineator.marker_countdown*", "u_delineator.marker_pos*", "u_delineator.marker_valid*",
  "u_delineator.ev_marker_mismatch*", "u_ring.mismatch_count*", "u_ring.mismatch_flag*"]
