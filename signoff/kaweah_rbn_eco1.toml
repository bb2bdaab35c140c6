include = ["signoff/kaweah_rbn.limits.toml", "signoff/kaweah_rbn.common.toml"]
design = "build/eco1/design.json"

# The functional constraints, which the speed grade writes at its own period
[vars]
func_sdc = "constraints/kaweah_rbn_func.sdc"

[files]
synth = "build/eco1/synth/kaweah_rbn.v"
odb = "build/eco1/pnr/7_eco.odb"
gds = "build/eco1/pnr/8_final.gds"

# The bench runs read the patched cases, so their names carry the folder.
[power]
workload = "cases=cases,test=sustained_workload"
