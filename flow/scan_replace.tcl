# Scan flops in place of plain ones, before the power grid

source [file dirname [info script]]/pnr_setup.tcl

load_stage 1_floorplan.odb
set block [ord::get_db_block]

# The kit's scan_replace crashes once the grid exists, so this stage comes
# first and the chains are stitched after global placement.
scan_replace

# Scan enable
# Every scan flop takes its enable from the port now, so that placement and
# repair see the full net. The data inputs stay open until stitching.
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[regexp {^sg13g2_sdf} [$master getName]]} {
    [$inst findITerm SCE] connect $scan_enable
    incr scan_flops
  } elseif {[regexp {^sg13g2_df} [$master getName]]} {
    lappend plain_flops [$inst getName]
  }
}

if {[llength $plain_flops] > 0} {
  error "[llength $plain_flops] flops have no scan twin, first [lindex $plain_flops 0]"
}
puts "scan: $scan_flops scan flops on [$scan_enable getName]"

save_stage 2_scan.odb
