# ECO: last setup and hold repair on the routed database

source [file dirname [info script]]/pnr_setup.tcl

load_stage 6_route.odb
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set block [ord::get_db_block]

# Starting point
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
estimate_parasitics -global_routing

# Setup repair
# Functional mode holds scan_en low. Left free, its long net shows up as a
# gating check on every clock gate's test enable, which sign-off never times
# at 8.333 ns.
# Buffer removal stays off: it merges nets that the incremental global
# router still holds apart, and the router stopped on it (GRT-0013).
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0.02 -repair_tns 100 -skip_buffer_removal
unset_case_analysis [get_ports scan_en]

# Hold repair, scan shift paths included
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 10

set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose

# Rip up the wires of every net on a new, resized or moved cell.
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr touched
    }
  }
}
puts "eco: wires removed from $touched nets"

global_route -end_incremental

# Antennas
# The first route left 13 nets over the ratio. The diodes go in with a wider
# margin, and are legalized into the sites that the removed fill freed.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
detailed_placement
detailed_route \
  -output_drc $pnr_dir/reports/7_eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_antennas -report_file $pnr_dir/reports/7_eco_antenna.rpt

save_stage 7_eco.odb
write_def $pnr_dir/7_eco.def
write_verilog $pnr_dir/7_eco.v

estimate_parasitics -global_routing
set report_stage 7_eco
source [file dirname [info script]]/report.tcl
