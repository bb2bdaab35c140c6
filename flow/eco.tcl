# ECO: last slew, setup and hold repair on the routed database

source [file dirname [info script]]/pnr_setup.tcl

load_stage 6_route.odb
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set block [ord::get_db_block]
set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Extracted parasitics
# The routed wires are extracted with the kit's rules, and each corner gets
# sign-off's capacitance scale, so that repair sees the detours and coupling
# that the global-route estimate missed.
define_process_corner -ext_model_index 0 X
proc read_extracted {name} {
  global pnr_dir
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $pnr_dir/$name.spef
  set handle [open $pnr_dir/$name.spef]
  set text [read $handle]
  close $handle
  foreach {corner scale} {slow 1.12 fast 0.88} {
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
      error "no C_UNIT line in $pnr_dir/$name.spef"
    }
    set handle [open $pnr_dir/${name}_$corner.spef w]
    puts -nonewline $handle $scaled
    close $handle
    read_spef -corner $corner $pnr_dir/${name}_$corner.spef
  }
}

# Only new and resized cells move in legalization
proc legalize_changed {before_masters} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before_masters $name] &&
        [dict get $before_masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

read_extracted 7_eco_before
report_worst_slack -max
report_worst_slack -min

# Repair
# Setup repair holds scan_en low, as in the route stage.
set before_masters [dict create]
foreach inst [$block getInsts] {
  dict set before_masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0.05 -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5
legalize_changed $before_masters

# New route
# The detailed router takes no partly routed database here: it stops on the
# first route's pin patches (DRT-1010, non-orthogonal wire). So every signal
# wire is removed and the design is routed again, as in the route stage.
set removed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
puts "eco: wires removed from $removed nets"

set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $pnr_dir/reports/7_congestion.rpt -verbose
estimate_parasitics -global_routing
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
detailed_placement
filler_placement $fill_masters
global_connect
check_placement
detailed_route -output_drc $pnr_dir/reports/7_eco_drc.rpt -droute_end_iter 64 -verbose 1

# Antennas left by the detailed route get diodes and a second route
if {[check_antennas] > 0} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
  detailed_placement
  filler_placement $fill_masters
  global_connect
  check_placement
  detailed_route -output_drc $pnr_dir/reports/7_eco_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $pnr_dir/reports/7_eco_antenna.rpt

save_stage 7_eco.odb
write_def $pnr_dir/7_eco.def
write_verilog $pnr_dir/7_eco.v

# Reports on the extracted result
read_extracted 7_eco_after
set report_stage 7_eco
source [file dirname [info script]]/report.tcl
