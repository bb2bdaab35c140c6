# Spare cells for metal-only ECOs, sourced by place.tcl ahead of global placement
#
# Clusters sit on a grid of about 235 um over the core (doc/spec.rst, Spare
# cells). Each grid point moves to the nearest pair of free rows, and a point
# that lands within half a pitch of an earlier cluster is dropped, so points
# over a macro end up at the channel edge beside it.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare_prefix spare_

# Mix of one cluster, in two rows
set spare_rows {
  {sg13g2_sdfrbp_1 1 sg13g2_mux2_1 1 sg13g2_xor2_1 1 sg13g2_xnor2_1 1 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_and2_1 2 sg13g2_or2_1 2}
  {sg13g2_nand2_1 4 sg13g2_nor2_1 4 sg13g2_inv_1 2 sg13g2_buf_2 2 sg13g2_antennanp 2}
}
set tie_master [[ord::get_db] findMaster sg13g2_tielo]
set tie_fanout 8

# Cluster size
set cluster_width 0
set tie_loads 0
foreach row $spare_rows {
  set width 0
  foreach {name count} $row {
    set master [[ord::get_db] findMaster $name]
    set width [expr {$width + $count * [$master getWidth]}]
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
        incr tie_loads $count
      }
    }
  }
  set cluster_width [expr {max($cluster_width, $width)}]
}
set tie_count [expr {($tie_loads + $tie_fanout - 1) / $tie_fanout}]
set tie_width [expr {$tie_count * [$tie_master getWidth]}]
set last_width 0
foreach {name count} [lindex $spare_rows end] {
  set last_width [expr {$last_width + $count * [[[ord::get_db] findMaster $name] getWidth]}]
}
set cluster_width [expr {max($cluster_width, $last_width + $tie_width)}]

# Free row pairs
# A pair is two abutting rows with the x range they share, less the cells
# already placed there (the capture registers).
set placed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {NONE UNPLACED} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend placed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# The loop regions are kept free as well, since the row-position loop is
# placed along their centre lines.
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend placed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc free_spans {x0 x1 y0 y1 boxes} {
  set spans [list [list $x0 $x1]]
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$by1 <= $y0 || $by0 >= $y1} {
      continue
    }
    set next {}
    foreach span $spans {
      lassign $span sx0 sx1
      if {$bx1 <= $sx0 || $bx0 >= $sx1} {
        lappend next $span
        continue
      }
      if {$bx0 > $sx0} {
        lappend next [list $sx0 $bx0]
      }
      if {$bx1 < $sx1} {
        lappend next [list $bx1 $sx1]
      }
    }
    set spans $next
  }
  return $spans
}

set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
}
set pairs {}
foreach lower $row_boxes {
  lassign $lower lx0 ly0 lx1 ly1 lorient
  foreach upper $row_boxes {
    lassign $upper ux0 uy0 ux1 uy1 uorient
    if {$uy0 != $ly1 || $ux1 <= $lx0 || $ux0 >= $lx1} {
      continue
    }
    foreach span [free_spans [expr {max($lx0, $ux0)}] [expr {min($lx1, $ux1)}] $ly0 $uy1 $placed_boxes] {
      lassign $span x0 x1
      if {$x1 - $x0 >= $cluster_width} {
        lappend pairs [list $x0 $x1 $ly0 $ly1 $lorient $uorient]
      }
    }
  }
}

# Grid
set core [$block getCoreArea]
set pitch_target [expr {250 * $dbu}]
set columns [expr {max(1, round(([$core xMax] - [$core xMin]) / double($pitch_target)))}]
set rows_of_grid [expr {max(1, round(([$core yMax] - [$core yMin]) / double($pitch_target)))}]
set pitch_x [expr {([$core xMax] - [$core xMin]) / double($columns)}]
set pitch_y [expr {([$core yMax] - [$core yMin]) / double($rows_of_grid)}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set clusters {}
for {set row_index 0} {$row_index < $rows_of_grid} {incr row_index} {
  for {set column 0} {$column < $columns} {incr column} {
    set grid_x [expr {[$core xMin] + ($column + 0.5) * $pitch_x}]
    set grid_y [expr {[$core yMin] + ($row_index + 0.5) * $pitch_y}]
    set best {}
    foreach pair $pairs {
      lassign $pair x0 x1 y0 y_mid lorient uorient
      set x [expr {min(max($grid_x - $cluster_width / 2.0, $x0), $x1 - $cluster_width)}]
      set x [expr {int(ceil(($x - [$core xMin]) / double($site_width))) * $site_width + [$core xMin]}]
      if {$x + $cluster_width > $x1} {
        continue
      }
      set distance [expr {abs($x + $cluster_width / 2.0 - $grid_x) + abs($y_mid - $grid_y)}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $x $y0 $y_mid $lorient $uorient]
      }
    }
    if {$best eq {}} {
      continue
    }
    lassign $best distance x y0 y_mid lorient uorient
    set centre_x [expr {$x + $cluster_width / 2.0}]
    set near 0
    foreach cluster $clusters {
      lassign $cluster other_x other_y
      if {abs($other_x - $centre_x) < $pitch_x / 2 && abs($other_y - $y_mid) < $pitch_y / 2} {
        set near 1
        break
      }
    }
    if {$near} {
      continue
    }
    lappend clusters [list $centre_x $y_mid $x $y0 $lorient $uorient]
    set cluster_box [list $x $y0 [expr {$x + $cluster_width}] [expr {2 * $y_mid - $y0}]]
    set remaining {}
    foreach pair $pairs {
      lassign $pair x0 x1 py0 py_mid lorient_pair uorient_pair
      set py1 [expr {2 * $py_mid - $py0}]
      foreach span [free_spans $x0 $x1 $py0 $py1 [list $cluster_box]] {
        lassign $span sx0 sx1
        if {$sx1 - $sx0 >= $cluster_width} {
          lappend remaining [list $sx0 $sx1 $py0 $py_mid $lorient_pair $uorient_pair]
        }
      }
    }
    set pairs $remaining
  }
}

# Cells, ties and placement
# Every input is tied low through the cluster's own tie cells, eight loads
# each, and every output is left open. The flop's clock pin is on the clock,
# so that the tree takes it as a sink and an ECO can use the flop without
# touching the tree (doc/spec.rst, Spare cells).
set clock_net [[$block findBTerm clk] getNet]
set spare_cells 0
set spare_area 0.0
set untouched {}
set index 0
foreach cluster $clusters {
  lassign $cluster centre_x y_mid x y0 lorient uorient
  set cluster_name [format "%sc%02d" $spare_prefix $index]
  set inputs {}
  set row_y [list $y0 $y_mid]
  set row_orient [list $lorient $uorient]
  for {set half 0} {$half < 2} {incr half} {
    set cursor $x
    foreach {name count} [lindex $spare_rows $half] {
      set master [[ord::get_db] findMaster $name]
      for {set copy 0} {$copy < $count} {incr copy} {
        set cell_name [regsub {^sg13g2_} $name ""]
        set inst [odb::dbInst_create $block $master ${cluster_name}_${cell_name}_$copy]
        $inst setOrient [lindex $row_orient $half]
        $inst setLocation $cursor [lindex $row_y $half]
        $inst setPlacementStatus FIRM
        if {![$master isSequential]} {
          lappend untouched $inst
        }
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getIoType] ne "INPUT"} {
            continue
          }
          if {[$mterm getSigType] eq "CLOCK"} {
            $iterm connect $clock_net
          } elseif {[$mterm getSigType] eq "SIGNAL"} {
            lappend inputs $iterm
          }
        }
        set cursor [expr {$cursor + [$master getWidth]}]
        incr spare_cells
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      }
    }
  }

  for {set tie 0} {$tie < $tie_count} {incr tie} {
    set inst [odb::dbInst_create $block $tie_master ${cluster_name}_tielo_$tie]
    $inst setOrient $uorient
    $inst setLocation $cursor $y_mid
    $inst setPlacementStatus FIRM
    lappend untouched $inst
    set net [odb::dbNet_create $block ${cluster_name}_tie_$tie]
    [$inst findITerm L_LO] connect $net
    foreach iterm [lrange $inputs [expr {$tie * $tie_fanout}] [expr {($tie + 1) * $tie_fanout - 1}]] {
      $iterm connect $net
    }
    lappend untouched $net
    set cursor [expr {$cursor + [$tie_master getWidth]}]
    incr spare_cells
    set spare_area [expr {$spare_area + [$tie_master getWidth] * [$tie_master getHeight] / double($dbu * $dbu)}]
  }
  incr index
}
global_connect

# Repair and resizing must leave the spares and their ties alone. The flops
# stay free, since the tree builder stops on a dont_touch flop (ODB-0370).
foreach object $untouched {
  $object setDoNotTouch 1
}

puts [format "spares: %d clusters of %.2f um, %d cells, %.0f um2, grid %d x %d at %.1f x %.1f um" \
  [llength $clusters] [expr {$cluster_width / double($dbu)}] $spare_cells $spare_area \
  $columns $rows_of_grid [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}]]
