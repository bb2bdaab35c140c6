# ECO: last slew, setup and hold repair on the routed database, then a new route

source [file dirname [info script]]/pnr_setup.tcl

load_stage 6_route.odb
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set block [ord::get_db_block]

# Parasitics from a fresh global route of the routed design
remove_fillers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route
estimate_parasitics -global_routing

# Slew and capacitance
# The first route left the ring macros' outputs and the ring's staging
# registers driving long nets to the channel, up to 5.4 ns of slew.
repair_design -slew_margin 20 -cap_margin 20

# Setup repair
# Functional mode holds scan_en low. Left free, its long net shows up as a
# gating check on every clock gate's test enable, which sign-off never times
# at 8.333 ns. Buffer removal stays off, since it merges nets that the
# global router still holds and the router stops on it (GRT-0013).
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0.02 -repair_tns 100 -skip_buffer_removal
unset_case_analysis [get_ports scan_en]

# Hold repair, scan shift paths included
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10

set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose

# New route
# An incremental route of the touched nets stopped on pins without access
# points (DRT-1231), so every signal wire is removed and the design is routed
# again from the repaired placement.
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "eco: wires removed from $removed nets"

global_route -congestion_report_file $pnr_dir/reports/7_congestion.rpt -verbose
estimate_parasitics -global_routing
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
detailed_placement
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

detailed_route -output_drc $pnr_dir/reports/7_eco_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $pnr_dir/reports/7_eco_antenna.rpt

save_stage 7_eco.odb
write_def $pnr_dir/7_eco.def
write_verilog $pnr_dir/7_eco.v

estimate_parasitics -global_routing
set report_stage 7_eco
source [file dirname [info script]]/report.tcl
