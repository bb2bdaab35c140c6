# Placement: global, scan stitching, repair and legalization

source [file dirname [info script]]/pnr_setup.tcl

load_stage 3_pdn.odb
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Row-position loop regions
# Each column's read scheduler must sit between its two macros' address pins,
# since the loop ends there. Placed freely, the lanes and the sequencer pulled
# column A's scheduler 500 um east of its pins. So the scheduler's registers
# and every cell in the fan-in of its macros' address and enable pins go into
# a soft region centred between those pins.
set loop_half_width 110
set loop_half_height 130
set group_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^u_view_buffer\.group_(up|frac)} [$inst getName]]} {
    lappend group_pins [sta::find_pin [$inst getName]/D]
  }
}
foreach column {a b} {
  set even [find_macro RM_IHPSG13_1P_512x64_c2_bm_bist u_sram_${column}_even]
  set odd [find_macro RM_IHPSG13_1P_512x64_c2_bm_bist u_sram_${column}_odd]
  set pins {}
  foreach macro [list $even $odd] {
    foreach name {A_ADDR* A_MEN A_REN} {
      foreach pin [get_pins -quiet [$macro getName]/$name] {
        lappend pins $pin
      }
    }
  }
  set xs {}
  foreach iterm [concat [$even getITerms] [$odd getITerms]] {
    if {[string match A_ADDR* [[$iterm getMTerm] getName]]} {
      lappend xs [lindex [$iterm getAvgXY] 1]
    }
  }
  set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set centre_y [expr {([[$even getBBox] yMin] + [[$odd getBBox] yMax]) / 2}]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block loop_$column]
  odb::dbBox_create $region \
    [expr {$centre_x - $loop_half_width * $dbu}] [expr {$centre_y - $loop_half_height * $dbu}] \
    [expr {$centre_x + $loop_half_width * $dbu}] [expr {$centre_y + $loop_half_height * $dbu}]
  set group [odb::dbGroup_create $region loop_$column]

  set members {}
  foreach inst [$block getInsts] {
    if {[string match u_read_sched_${column}.* [$inst getName]]} {
      dict set members [$inst getName] $inst
    }
  }
  foreach cell [get_fanin -to $pins -flat -only_cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    if {[[$inst getMaster] isSequential] && ![string match u_read_sched_${column}.* [$inst getName]]} {
      continue
    }
    dict set members [$inst getName] $inst
  }

  # The row clamp, four-way minimum and row comparison read only this
  # column's held rows, and their four result bits go to the view buffer.
  # Left free they sat 300 um east of the rows, so the loop region takes
  # every gate of the view buffer's group inputs whose sources are all in
  # this column's scheduler.
  foreach cell [get_fanin -to $group_pins -flat -only_cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [[$inst getMaster] isSequential]} {
      continue
    }
    set own 1
    foreach start [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] -flat -startpoints_only] {
      if {![string match u_read_sched_${column}.* [get_full_name $start]]} {
        set own 0
        break
      }
    }
    if {$own} {
      dict set members [$inst getName] $inst
    }
  }

  dict for {name inst} $members {
    $group addInst $inst
  }
  puts "loop region $column: [dict size $members] cells around ([expr {$centre_x / $dbu}], [expr {$centre_y / $dbu}])"
}

# North and south strips
# Global placement keeps out of the strips beyond the quad rows. Left open,
# it spread lanes and sequencer there, and every such net then crossed a
# macro row through the street or round its end, so the router took the
# ring words 1.5 mm round the macros over Metal5 (run route-1). The strips'
# rows are taken out for global placement alone, since a placement blockage
# breaks the density of the loop regions (GPL-0305), and come back for repair
# and legalization, which need them for buffers and diodes at the ring pins.
set block [ord::get_db_block]
set even_top [[[find_macro RM_IHPSG13_1P_512x64_c2_bm_bist u_sram_a_even] getBBox] yMax]
set odd_bottom [[[find_macro RM_IHPSG13_1P_512x64_c2_bm_bist u_sram_a_odd] getBBox] yMin]
set strip_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $even_top || [$box yMax] <= $odd_bottom} {
    lappend strip_rows [list [$row getName] [$row getSite] {*}[$row getOrigin] [$row getOrient] \
      [$row getDirection] [$row getSiteCount] [$row getSpacing]]
    odb::dbRow_destroy $row
  }
}
puts "place: [llength $strip_rows] strip rows out for global placement"

# Capture registers at the macro pins
# A macro's data output may drive 64 fF, and each output of the buffer
# macros drives one capture register, which global placement left up to
# 300 um away. So each such register is placed ahead of global placement in
# one of the two rows nearest its pin, alternating, since the pins are
# 11.24 um apart and the register is 16.8 um wide. They stay fixed while the
# rest is placed around them.
set block [ord::get_db_block]
set site_grid [[[lindex [$block getRows] 0] getSite] getWidth]
set capture_registers {}
foreach macro [instances_of_master RM_IHPSG13_1P_512x64_c2_bm_bist] {
  set box [$macro getBBox]
  set pins_south [expr {[$macro getOrient] eq "R0"}]
  set row_ys {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] > [$box xMax] || [$row_box xMax] < [$box xMin]} {
      continue
    }
    if {($pins_south && [$row_box yMax] <= [$box yMin]) || (!$pins_south && [$row_box yMin] >= [$box yMax])} {
      lappend row_ys [list [$row_box yMin] [$row getOrient]]
    }
  }
  set row_ys [lsort -integer -index 0 -unique $row_ys]
  set row_ys [expr {$pins_south ? [lrange $row_ys end-1 end] : [lrange $row_ys 0 1]}]

  set outputs {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] ne "OUTPUT" || $net eq "NULL" || [llength [$net getITerms]] != 2} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load getInst] ne $macro && [[[$load getInst] getMaster] isSequential]} {
        lassign [$iterm getAvgXY] found x y
        lappend outputs [list $x [$load getInst]]
      }
    }
  }
  set index 0
  foreach pair [lsort -integer -index 0 $outputs] {
    lassign $pair x inst
    set width [[$inst getMaster] getWidth]
    set x [expr {(($x - $width / 2) / $site_grid) * $site_grid}]
    lassign [lindex $row_ys [expr {$index % 2}]] y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend capture_registers $inst
    incr index
  }
}
puts "place: [llength $capture_registers] capture registers at their macro pins"

# Spare cells
# They are placed and fixed before global placement, in the rows that it
# uses, so the strips get none (doc/spec.rst, Spare cells).
source [file dirname [info script]]/spares.tcl

# Global placement
# A target density of 0.65 keeps each unit's cells together instead of
# spreading them over the whole channel.
global_placement -timing_driven -routability_driven -density 0.65 -pad_left 1 -pad_right 1

foreach row $strip_rows {
  odb::dbRow_create $block {*}$row
}
foreach inst $capture_registers {
  $inst setPlacementStatus PLACED
}

# The regions have served global placement. Legalization crashes with
# regions present (a fault in the detailed placer's padding check), so they
# go now and the cells stay where global placement put them.
foreach group [[ord::get_db_block] getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}

# Scan chains
source [file dirname [info script]]/scan_stitch.tcl

# Repair
repair_tie_fanout -separation 5 [lindex [get_lib_pins */sg13g2_tiehi/L_HI] 0]
repair_tie_fanout -separation 5 [lindex [get_lib_pins */sg13g2_tielo/L_LO] 0]
estimate_parasitics -placement
buffer_ports -buffer_cell sg13g2_buf_4
repair_design -slew_margin 20 -cap_margin 20

# Setup repair before legalization, so that placed timing is judged with the
# gates sized for their wires. Hold waits for the clock tree.
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_last_gasp
remove_rebuffer_chains

# Legalization
set_cell_padding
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
