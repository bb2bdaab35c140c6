# Placement: global, scan stitching, repair and legalization

source [file dirname [info script]]/pnr_setup.tcl

load_stage 3_pdn.odb
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Global placement
# The core is mostly macro, and the free rows end up about a third full.
# A target density of 0.6 keeps each unit's cells together instead of
# spreading them over the whole channel.
global_placement -timing_driven -routability_driven -density 0.6 -pad_left 1 -pad_right 1

# Scan chains
source [file dirname [info script]]/scan_stitch.tcl

# Repair
repair_tie_fanout -separation 5 [lindex [get_lib_pins */sg13g2_tiehi/L_HI] 0]
repair_tie_fanout -separation 5 [lindex [get_lib_pins */sg13g2_tielo/L_LO] 0]
estimate_parasitics -placement
buffer_ports -buffer_cell sg13g2_buf_4
repair_design -slew_margin 20 -cap_margin 20

# Legalization
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
save_stage 4_place.odb

# Reports
estimate_parasitics -placement
set report_stage 4_place
source [file dirname [info script]]/report.tcl

# Routing estimate
# Global routing here only estimates congestion, and its result is not saved.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -allow_congestion -congestion_report_file $pnr_dir/reports/4_place.congestion.rpt -verbose
