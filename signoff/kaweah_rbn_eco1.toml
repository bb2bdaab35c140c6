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

# ECO 2 needs new cells, so the level is laid out again from its own netlist.
# What the chip sees of it must still be the base's.
[frozen]
start = "build/pnr/7_eco.odb"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the ECO level is laid out again with ECO 1 and ECO 2 in its RTL (doc/spec.rst, Engineering change 2); its ports, pins, outline and supply straps stay the base's"
