# Scan chains stitched by placement, sourced after global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8

proc inst_center {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]
}

# True when the flop's data comes from an input port, through buffers at
# most. Such a flop is a first stage behind the port, and no chain may end
# on it, or the crossing check sees a scan output on a synchronizer.
proc fed_by_port {inst} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Removes buffers and tie cells left without a load once a port is moved.
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "NULL"} {
      return
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^sg13g2_(buf_|tielo|tiehi)} $master]} {
      return
    }
    set next "NULL"
    if {[is_buffer $driver]} {
      set next [[$driver findITerm A] getNet]
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  global block
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Scan flops
# Spare flops stay out of the chains.
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_sdf} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lassign [inst_center $inst] x y
    lappend flops [list $inst $x $y]
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "only $flop_count scan flops for $chain_count chains"
}

# Order
# Chain i takes the i-th band of flops from the south, by count, so the
# chains are equal to within one flop. Each band is walked west to east in
# 30 um columns, up one column and down the next, so a chain enters from
# the scan inputs on the west edge and leaves at the outputs on the east.
set column_width 30.0
set by_height [lsort -real -index 2 $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set keyed {}
  foreach flop [lrange $by_height $first $last] {
    lassign $flop inst x y
    set column [expr {int($x / $column_width)}]
    set rise [expr {$column % 2 == 0 ? $y : -$y}]
    lappend keyed [list $inst $column $rise]
  }
  set ordered {}
  foreach entry [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {
    lappend ordered [lindex $entry 0]
  }

  # Move a port-fed last flop one place up the chain
  set end [expr {[llength $ordered] - 1}]
  for {set index $end} {$index > 0 && [fed_by_port [lindex $ordered $index]]} {incr index -1} {}
  if {$index != $end} {
    set tail [lindex $ordered $index]
    set ordered [concat [lreplace $ordered $index $index] [list $tail]]
  }
  lappend chains $ordered
}

# Stitch
set report [open $pnr_dir/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous [port_net "scan_in\[$chain\]"]
  set position 0
  foreach inst [lindex $chains $chain] {
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} {
      $scan_data disconnect
    }
    $scan_data connect $previous
    set previous [output_net $inst]
    puts $report "$chain $position [$inst getName]"
    incr position
  }

  # The scan output leaves its tie-off and joins the last flop's output.
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    remove_dead_drivers $old_net
  }
  $out_port connect $previous
}
close $report

puts "scan: $flop_count flops in $chain_count chains of [llength [lindex $chains 0]] to [llength [lindex $chains end]]"
