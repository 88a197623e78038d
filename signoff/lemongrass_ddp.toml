include = ["signoff/lemongrass_ddp.limits.toml", "signoff/power_sources.toml", "signoff/lemongrass_ddp.common.toml"]
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/8_final.odb"
gds = "build/flow/8_final.gds"
