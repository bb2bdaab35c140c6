# Timing and area reports of one stage, sourced with report_stage set

file mkdir $pnr_dir/reports
set rpt $pnr_dir/reports/$report_stage

report_worst_slack -max > $rpt.summary
report_tns -max >> $rpt.summary
report_worst_slack -min >> $rpt.summary
report_tns -min >> $rpt.summary

# Area and utilization, fill left out
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set summary [open $rpt.summary a]
puts $summary [format "cell area %.0f um2, macro area %.0f um2, utilization %.1f%%" \
  $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $rpt.summary
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $rpt.setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
  -digits 3 > $rpt.hold.rpt

# Named paths
# The row-position loop runs from each column's z registers into its two
# macros' A_ADDR. The read path starts at a 512x64 macro's A_CLK.
set paths $rpt.paths.rpt
close [open $paths w]
proc path_heading {paths text} {
  set channel [open $paths a]
  puts $channel "== $text"
  close $channel
}

foreach column {a b} {
  set addr_pins {}
  foreach parity {even odd} {
    set name [[find_macro RM_IHPSG13_1P_512x64_c2_bm_bist u_sram_${column}_$parity] getName]
    lappend addr_pins {*}[get_pins "$name/A_ADDR*"]
  }
  path_heading $paths "column $column: row-position loop, z registers to A_ADDR"
  report_checks -path_delay max -corner slow -from [get_cells -regexp "u_read_sched_${column}\[./\]z.*"] \
    -to $addr_pins -format full_clock_expanded -digits 3 -fields {slew cap fanout} >> $paths
  path_heading $paths "column $column: worst path into A_ADDR"
  report_checks -path_delay max -corner slow -to $addr_pins \
    -format full_clock_expanded -digits 3 -fields {slew cap fanout} >> $paths
}

foreach macro {u_sram_a_even u_sram_a_odd u_sram_b_even u_sram_b_odd} {
  set name [[find_macro RM_IHPSG13_1P_512x64_c2_bm_bist $macro] getName]
  path_heading $paths "$macro: read from A_CLK"
  report_checks -path_delay max -corner slow -from [get_pins "$name/A_CLK"] \
    -format full_clock_expanded -digits 3 -fields {slew cap fanout} >> $paths
}

foreach line [split [string trim [exec cat $rpt.summary]] "\n"] {
  puts "$report_stage: $line"
}
