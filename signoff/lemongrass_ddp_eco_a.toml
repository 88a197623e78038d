include = ["signoff/lemongrass_ddp.limits.toml", "signoff/power_sources.toml", "signoff/lemongrass_ddp.common.toml", "signoff/lemongrass_ddp.eco.toml"]
design = "build/eco/src_a/design.json"

[files]
synth = "build/eco/synth_a/1_synth.v"
odb = "build/eco/a/8_final.odb"
gds = "build/eco/a/8_final.gds"

# ECO a's new flops: the end update registers of cycles 8 and 9 (s8_length, s8_pending_count,
# s8_entry_count, s8_end_waiting, s9_count, s9_completes, s9_hist_pick), the read flags of end
# update slots 1 to 7 (eq_have[7:1]; slot 0's is the base's), and the completing bit, bit 51 of
# the live cursor (base) and of each history entry and bit 49 of the restored cursor and of each
# entry of the delineator's cursor queue. s10_end_ok is the base's, which eco/a.tcl frees and
# hands to a new flop of the core clock.
[frozen]
except = ["u_placer.s8_length*", "u_placer.s8_pending_count*", "u_placer.s8_entry_count*", "u_placer.s8_end_waiting*",
  "u_placer.s9_count*", "u_placer.s9_completes*", "u_placer.s9_hist_pick*",
  "u_placer.eq_have[1]*", "u_placer.eq_have[2]*", "u_placer.eq_have[3]*", "u_placer.eq_have[4]*",
  "u_placer.eq_have[5]*", "u_placer.eq_have[6]*", "u_placer.eq_have[7]*",
  "u_placer.base[51]*", "u_placer.hist[0][51]*", "u_placer.hist[1][51]*", "u_placer.hist[2][51]*",
  "u_placer.restore_cursor[49]*", "u_delineator.g_cursor_queue[0].value[49]*", "u_delineator.g_cursor_queue[1].value[49]*",
  "u_placer.s10_end_ok*"]
