# ECO 1, padding packets: metal-only rewiring of spare cells on the signed-off base
#
# The flag register u_config.bad_packet_event takes its old D gated by a zero
# detect of the opcode in_data[63:56] (doc/spec.rst, Engineering change 1).
# No cell is added, removed, moved or resized, and the fill stays.

source [file dirname [info script]]/pnr_setup.tcl

set base_db $::env(PNR_DIR)/7_eco.odb
set pnr_dir $::env(ECO1_PNR_DIR)
file mkdir $pnr_dir/logs $pnr_dir/reports
read_kit_views
read_db $base_db
set ::clock_tree_built 1
read_flow_sdc
set_layout_rc
set_signal_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Spare area and utilization of the base, fill and diodes aside
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
set macro_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^sg13g2_(fill|decap)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    if {[string match spare_* [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
    }
  }
}
set um2 [expr {double($dbu) * $dbu}]
puts [format "eco1: base cells %.0f um2 with %.0f um2 of spares, utilization %.2f%% with them and %.2f%% without" \
  [expr {$cell_area / $um2}] [expr {$spare_area / $um2}] [expr {100 * ($cell_area + $macro_area) / $core_area}] \
  [expr {100 * ($cell_area - $spare_area + $macro_area) / $core_area}]]

proc driver_inst {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "net [$net getName] has no driver"
  }
  return [$driver getInst]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc signal_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Registers
# Each is found by its output net, which keeps the RTL's register name.
set flag_net [$block findNet u_config.bad_packet_event]
if {$flag_net eq "NULL"} {
  error "no net u_config.bad_packet_event"
}
set flag_flop [driver_inst $flag_net]
set old_d_net [[$flag_flop findITerm D] getNet]
set flag_d [sta::find_pin "[$flag_flop getName]/D"]

# An opcode bit is taken from the register's output net, or from a buffer
# behind it where that net already drives the fanout limit of eight.
set opcode_nets {}
set opcode_flops {}
for {set bit 56} {$bit < 64} {incr bit} {
  set net [$block findNet "in_data\\\[$bit\\\]"]
  if {$net eq "NULL"} {
    error "no net in_data\[$bit\]"
  }
  lappend opcode_flops [driver_inst $net]
  set pending [list $net]
  set chosen "NULL"
  while {[llength $pending] > 0 && $chosen eq "NULL"} {
    set candidate [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[signal_loads $candidate] < 8} {
      set chosen $candidate
      break
    }
    foreach iterm [$candidate getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  if {$chosen eq "NULL"} {
    error "no net of in_data\[$bit\] with a free load"
  }
  lappend opcode_nets $chosen
}

# Spare cluster
# A spare is free while each of its inputs is on a spare tie net. The
# cluster nearest to the centroid of the nine registers that has the eight
# gates free is taken.
set sum_x 0.0
set sum_y 0.0
foreach inst [concat $opcode_flops [list $flag_flop]] {
  lassign [inst_centre $inst] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set target_x [expr {$sum_x / 9}]
set target_y [expr {$sum_y / 9}]

set free [dict create]
set centres [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_c[0-9]+)_(.+)_[0-9]+$} [$inst getName] whole cluster kind]} {
    continue
  }
  dict lappend centres $cluster [inst_centre $inst]
  set is_free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match spare_*_tie_* [$net getName]]} {
        set is_free 0
      }
    }
  }
  if {$is_free && $kind ne "tielo"} {
    dict lappend free $cluster,$kind $inst
  }
}

set needed {nor2_1 4 nand2_1 2 or2_1 1 and2_1 1}
set best ""
dict for {cluster points} $centres {
  set enough 1
  foreach {kind count} $needed {
    if {![dict exists $free $cluster,$kind] || [llength [dict get $free $cluster,$kind]] < $count} {
      set enough 0
    }
  }
  if {!$enough} {
    continue
  }
  set cx 0.0
  set cy 0.0
  foreach point $points {
    set cx [expr {$cx + [lindex $point 0]}]
    set cy [expr {$cy + [lindex $point 1]}]
  }
  set cx [expr {$cx / [llength $points]}]
  set cy [expr {$cy / [llength $points]}]
  set distance [expr {abs($cx - $target_x) + abs($cy - $target_y)}]
  if {$best eq "" || $distance < [lindex $best 1]} {
    set best [list $cluster $distance]
  }
}
if {$best eq ""} {
  error "no spare cluster has the gates of the change free"
}
set cluster [lindex $best 0]
puts [format "eco1: registers' centroid (%.1f, %.1f) um, cluster %s at %.1f um" \
  [expr {$target_x / $dbu}] [expr {$target_y / $dbu}] $cluster [expr {[lindex $best 1] / $dbu}]]

set nors [lrange [dict get $free $cluster,nor2_1] 0 3]
set nands [lrange [dict get $free $cluster,nand2_1] 0 1]
set or_gate [lindex [dict get $free $cluster,or2_1] 0]
set and_gate [lindex [dict get $free $cluster,and2_1] 0]
set used [concat $nors $nands [list $or_gate $and_gate]]

# Rewiring
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental

set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] $net
}

proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "net $name exists"
  }
  return $net
}

foreach inst $used {
  $inst setDoNotTouch 0
}

set pair_nets {}
for {set pair 0} {$pair < 4} {incr pair} {
  set nor [lindex $nors $pair]
  set net [new_net eco1_opcode_pair_zero_$pair]
  rewire $nor A [lindex $opcode_nets [expr {2 * $pair}]]
  rewire $nor B [lindex $opcode_nets [expr {2 * $pair + 1}]]
  rewire $nor Y $net
  lappend pair_nets $net
}
set half_nets {}
for {set half 0} {$half < 2} {incr half} {
  set nand [lindex $nands $half]
  set net [new_net eco1_opcode_half_set_$half]
  rewire $nand A [lindex $pair_nets [expr {2 * $half}]]
  rewire $nand B [lindex $pair_nets [expr {2 * $half + 1}]]
  rewire $nand Y $net
  lappend half_nets $net
}
set opcode_set [new_net eco1_opcode_set]
rewire $or_gate A [lindex $half_nets 0]
rewire $or_gate B [lindex $half_nets 1]
rewire $or_gate X $opcode_set

set new_d [new_net eco1_bad_packet]
rewire $and_gate A $old_d_net
rewire $and_gate B $opcode_set
rewire $and_gate X $new_d
rewire $flag_flop D $new_d

foreach inst $used {
  $inst setDoNotTouch 1
}
foreach name [dict keys $touched] {
  if {[string match spare_*_tie_* $name]} {
    [dict get $touched $name] setDoNotTouch 1
  }
}

puts "eco1: spares [join [lmap inst $used {$inst getName}] {, }]"
puts "eco1: opcode nets [join [lmap net $opcode_nets {$net getName}] {, }]"

# Routing
# Only the touched nets lose their wires, so the routers route them again
# and leave the rest, the fill and the grid as they are.
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $pnr_dir/reports/1_eco1_drc.rpt -droute_end_iter 64 -verbose 1

# Antennas
# No diode can be added, so a violation on the new wires is repaired by
# jumpers to a higher layer, and one that is left stops the stage.
if {[check_antennas] > 0} {
  repair_antennas sg13g2_antennanp -jumper_only -iterations 1
  detailed_route -output_drc $pnr_dir/reports/1_eco1_drc.rpt -droute_end_iter 64 -verbose 1
}
if {[check_antennas -report_file $pnr_dir/reports/1_eco1_antenna.rpt] > 0} {
  error "antenna violations left after the jumpers, see $pnr_dir/reports/1_eco1_antenna.rpt"
}
puts "eco1: [dict size $touched] nets routed again"

write_db $pnr_dir/1_eco1.odb
write_def $pnr_dir/1_eco1.def
write_verilog $pnr_dir/1_eco1.v

# Routed length of the new nets and of the nets that gained a load
foreach net [concat $opcode_nets [list $old_d_net] $pair_nets $half_nets [list $opcode_set $new_d]] {
  report_wire_length -net [$net getName] -detailed_route
}

# Timing of the flag path on the flow's extraction
# The extraction session finds its database under PNR_DIR, so it is pointed
# at this stage's folder.
set ::env(PNR_DIR) $pnr_dir
read_extracted 1_eco1.odb 1_eco1
set zero_detect [sta::find_pin "[$or_gate getName]/X"]
puts "eco1: flag path, slow corner"
report_checks -to $flag_d -path_delay max -corner slow -format full_clock_expanded -fields {slew cap}
puts "eco1: flag path through the zero detect, slow corner"
report_checks -through $zero_detect -path_delay max -corner slow -fields {slew cap}
puts "eco1: flag path, fast corner"
report_checks -to $flag_d -path_delay min -corner fast -format full_clock_expanded -fields {slew cap}
puts "eco1: flag path through the zero detect, fast corner"
report_checks -through $zero_detect -path_delay min -corner fast -fields {slew cap}
foreach net $opcode_nets {
  puts "eco1: [$net getName] [signal_loads $net] loads"
}
report_worst_slack -max
report_worst_slack -min
