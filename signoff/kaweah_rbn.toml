include = ["signoff/kaweah_rbn.limits.toml", "signoff/kaweah_rbn.common.toml"]
design = "design.json"

[files]
synth = "build/synth/kaweah_rbn.v"
odb = "build/pnr/7_eco.odb"
gds = "build/pnr/8_final.gds"

[power]
workload = "test=sustained_workload"
