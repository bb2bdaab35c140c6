# Floorplan, layer and scan targets, held against the databases and the flow's settings
#
# Run from the project root: openroad -exit -no_init scripts/check_floorplan.tcl
# CHECK_FLOORPLAN and CHECK_PLACED name other databases than build/pnr's.

set floorplan_db [expr {[info exists ::env(CHECK_FLOORPLAN)] ? $::env(CHECK_FLOORPLAN) : "build/pnr/1_floorplan.odb"}]
set placed_db [expr {[info exists ::env(CHECK_PLACED)] ? $::env(CHECK_PLACED) : "build/pnr/4_place.odb"}]

set passed 0
set failed 0

proc check {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "pass  $name: $detail"
  } else {
    incr failed
    puts "FAIL  $name: $detail"
  }
}

proc near {value target tolerance} {
  return [expr {abs($value - $target) <= $tolerance}]
}

# Reads one 'set NAME VALUE' line from a flow script.
proc setting {file name} {
  set text [read [set channel [open $file]]]
  close $channel
  if {![regexp -line "^\\s*set $name\\s+(\\S+)\\s*$" $text -> value]} {
    error "no setting $name in $file"
  }
  return $value
}

proc load_database {path} {
  if {![file exists $path]} {
    error "no database $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [$db getChip]
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc rect_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Targets
set target_utilization 0.54
set target_aspect 1.6
set target_core {1881.12 1175.58}
set target_die {1941.60 1213.38}
set target_street 80.0
set keep_out_side [expr {$target_street / 2}]
set keep_out_pin_edge 5.0
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set grid_wire_layers {Metal1 Metal5 TopMetal1}
set chain_count 8

# Flow settings
set core_setting [list [setting flow/floorplan.tcl core_width] [setting flow/floorplan.tcl core_height]]
check "setting core" [expr {[near [lindex $core_setting 0] [lindex $target_core 0] 1e-9] &&
                            [near [lindex $core_setting 1] [lindex $target_core 1] 1e-9]}] \
  "floorplan.tcl sets [join $core_setting { x }] um"
check "setting street" [near [setting flow/floorplan.tcl street] $target_street 1e-9] \
  "floorplan.tcl sets [setting flow/floorplan.tcl street]"
set top_layer [setting flow/pnr_setup.tcl signal_top_layer]
set bottom_layer [setting flow/pnr_setup.tcl signal_bottom_layer]
check "setting signal layers" [expr {$top_layer in $signal_layers && $bottom_layer in $signal_layers}] \
  "$bottom_layer to $top_layer"

set pdn_text [read [set channel [open flow/pdn.tcl]]]
close $channel
regsub -all -line {^\s*#.*$} $pdn_text "" pdn_commands
set strap_layers [lsort -unique [regsub -all {\-layer } [regexp -all -inline -- {-layer \S+} $pdn_commands] ""]]
set bad_straps {}
foreach layer $strap_layers {
  if {$layer ni $grid_wire_layers} {
    lappend bad_straps $layer
  }
}
check "setting grid layers" [expr {[llength $bad_straps] == 0 && ![string match *TopMetal2* $pdn_commands]}] \
  "straps on $strap_layers"

# Outline at the floorplan
set chip [load_database $floorplan_db]
set block [$chip getBlock]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set instance_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set instance_area [expr {$instance_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$instance_area / $core_area}]
check "start utilization" [near $utilization $target_utilization 0.005] \
  [format "%.2f%% of a %.2f x %.2f um core" [expr {100 * $utilization}] [um [$core dx]] [um [$core dy]]]
set floorplan_die [rect_um $die]

# Placed design
set chip [load_database $placed_db]
set block [$chip getBlock]
set core [$block getCoreArea]
set die [$block getDieArea]
check "outline kept" [expr {[rect_um $die] eq $floorplan_die}] "die [rect_um $die]"
set core_size [list [um [$core dx]] [um [$core dy]]]
set die_size [list [um [$die dx]] [um [$die dy]]]
check "outline frozen" [expr {[near [lindex $core_size 0] [lindex $target_core 0] 0.001] &&
                              [near [lindex $core_size 1] [lindex $target_core 1] 0.001] &&
                              [near [lindex $die_size 0] [lindex $target_die 0] 0.001] &&
                              [near [lindex $die_size 1] [lindex $target_die 1] 0.001]}] \
  "core [join $core_size { x }] um, die [join $die_size { x }] um"
set core_aspect [expr {double([$core dx]) / [$core dy]}]
set die_aspect [expr {double([$die dx]) / [$die dy]}]
check "aspect" [expr {[near $core_aspect $target_aspect 0.016] && [near $die_aspect $target_aspect 0.016]}] \
  [format "core %.3f, die %.3f, long side west to east" $core_aspect $die_aspect]

# Macros by hierarchy name
proc macro {element} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${element}(\[./\]|$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

set expected {
  u_sram_a_even RM_IHPSG13_1P_512x64_c2_bm_bist R0
  u_sram_b_even RM_IHPSG13_1P_512x64_c2_bm_bist R0
  u_sram_a_odd RM_IHPSG13_1P_512x64_c2_bm_bist MX
  u_sram_b_odd RM_IHPSG13_1P_512x64_c2_bm_bist MX
  u_sram_ring_a RM_IHPSG13_1P_256x64_c2_bm_bist R0
  u_sram_ring_b RM_IHPSG13_1P_256x64_c2_bm_bist MX
}
set macros_found 1
foreach {element master orient} $expected {
  set found [macro $element]
  if {[llength $found] != 1 || [[[lindex $found 0] getMaster] getName] ne $master} {
    check "macro $element" 0 "expected one $master, found [llength $found]"
    set macros_found 0
    continue
  }
  set inst [lindex $found 0]
  set box($element) [rect_um [$inst getBBox]]
  check "orientation $element" [expr {[$inst getOrient] eq $orient}] \
    "[$inst getOrient], pins face the [expr {[$inst getOrient] eq "R0" ? "south" : "north"}]"
  check "fixed $element" [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]
}

if {$macros_found} {
  lassign $box(u_sram_a_even) ae_x0 ae_y0 ae_x1 ae_y1
  lassign $box(u_sram_a_odd) ao_x0 ao_y0 ao_x1 ao_y1
  lassign $box(u_sram_b_even) be_x0 be_y0 be_x1 be_y1
  lassign $box(u_sram_b_odd) bo_x0 bo_y0 bo_x1 bo_y1
  lassign $box(u_sram_ring_a) ra_x0 ra_y0 ra_x1 ra_y1
  lassign $box(u_sram_ring_b) rb_x0 rb_y0 rb_x1 rb_y1
  lassign [rect_um $core] core_x0 core_y0 core_x1 core_y1

  check "columns" [expr {$ae_x0 == $ao_x0 && $be_x0 == $bo_x0 && $ae_x1 < $be_x0}] \
    "pair A at x $ae_x0, pair B at x $be_x0"
  check "rows" [expr {$ae_y0 == $be_y0 && $ao_y0 == $bo_y0 && $ao_y1 < $ae_y0}] \
    [format "even row at y %.2f, odd row at y %.2f, channel %.2f um" $ae_y0 $ao_y0 [expr {$ae_y0 - $ao_y1}]]
  set street [expr {$be_x0 - $ae_x1}]
  check "street" [near $street $target_street 1.0] [format "%.2f um between the columns" $street]
  set street_middle [expr {($ae_x1 + $be_x0) / 2}]
  check "ring A" [expr {$ra_y0 > $ae_y1 && $core_y1 - $ra_y1 < 4.0 && $ra_x0 < $street_middle && $ra_x1 > $street_middle}] \
    [format "north edge, %.2f um below the core edge, over the street" [expr {$core_y1 - $ra_y1}]]
  check "ring B" [expr {$rb_y1 < $ao_y0 && $rb_y0 - $core_y0 < 4.0 && $rb_x0 < $street_middle && $rb_x1 > $street_middle}] \
    [format "south edge, %.2f um above the core edge, over the street" [expr {$rb_y0 - $core_y0}]]
  set inside 1
  foreach element [array names box] {
    lassign $box($element) x0 y0 x1 y1
    if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
      set inside 0
    }
  }
  check "macros in core" $inside "six macros"
  set channel_y0 $ao_y1
  set channel_y1 $ae_y0
}

# Keep-outs
set intruders 0
set unplaced 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  incr cells
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
    continue
  }
  lassign [rect_um [$inst getBBox]] x0 y0 x1 y1
  foreach element [array names box] {
    lassign $box($element) mx0 my0 mx1 my1
    if {$x1 > $mx0 - $keep_out_side + 1e-3 && $x0 < $mx1 + $keep_out_side - 1e-3 &&
        $y1 > $my0 - $keep_out_pin_edge + 1e-3 && $y0 < $my1 + $keep_out_pin_edge - 1e-3} {
      incr intruders
    }
  }
}
check "placed" [expr {$unplaced == 0}] "$unplaced of $cells cells unplaced"
check "keep-outs" [expr {$intruders == 0}] \
  "$intruders cells within $keep_out_side um beside or $keep_out_pin_edge um along a macro"

# Ports
proc port_side {bterm} {
  global die
  set sides {}
  foreach pin [$bterm getBPins] {
    foreach pin_box [$pin getBoxes] {
      if {[$pin_box xMin] == [$die xMin]} {
        lappend sides west
      } elseif {[$pin_box xMax] == [$die xMax]} {
        lappend sides east
      } elseif {[$pin_box yMax] == [$die yMax]} {
        lappend sides north
      } elseif {[$pin_box yMin] == [$die yMin]} {
        lappend sides south
      } else {
        lappend sides inside
      }
      lappend ::pin_layers([$bterm getName]) [[$pin_box getTechLayer] getName]
      set ::pin_y([$bterm getName]) [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    }
  }
  return [lsort -unique $sides]
}

set wrong_side {}
set off_channel {}
set wrong_layer {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob -- $name {
    vf_* - rst_n - clk - scan_en - scan_in* { set want west }
    bp_* - scan_out* { set want east }
    st_* { set want north }
    default { set want unknown }
  }
  set side [port_side $bterm]
  if {$side ne $want} {
    lappend wrong_side "$name ($side)"
    continue
  }
  if {$want in {west east} && [info exists channel_y0] &&
      ($::pin_y($name) < $channel_y0 || $::pin_y($name) > $channel_y1)} {
    lappend off_channel $name
  }
  foreach layer $::pin_layers($name) {
    if {$layer ni $signal_layers} {
      lappend wrong_layer "$name ($layer)"
    }
  }
}
check "pin sides" [expr {[llength $wrong_side] == 0}] \
  [expr {[llength $wrong_side] ? "off their side: [lrange $wrong_side 0 5]" : "inputs west, outputs east, status north"}]
check "pins at the channel" [expr {[llength $off_channel] == 0}] \
  [expr {[llength $off_channel] ? "outside the channel: [lrange $off_channel 0 5]" : "west and east pins within the channel's height"}]
check "pin layers" [expr {[llength $wrong_layer] == 0}] \
  [expr {[llength $wrong_layer] ? [lrange $wrong_layer 0 5] : "Metal1 to Metal5"}]

# Routing layers
set high_signal 0
set grid_layers {}
set bad_grid {}
# Each routed wire is walked by a decoder, since a wire gives no list of its shapes.
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          continue
        }
        set layer [[$sbox getTechLayer] getName]
        lappend grid_layers $layer
        if {$layer ni $grid_wire_layers} {
          lappend bad_grid $layer
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $decoder begin $wire
    while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {[[$decoder getLayer] getName] ni $signal_layers} {
        incr high_signal
      }
    }
  }
}
check "grid layers" [expr {[llength $bad_grid] == 0 && [llength $grid_layers] > 0}] \
  "supply wires on [lsort -unique $grid_layers]"
set supply_pin_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach pin_box [$pin getBoxes] {
        lappend supply_pin_layers [[$pin_box getTechLayer] getName]
      }
    }
  }
}
check "supply pins" [expr {[lsort -unique $supply_pin_layers] eq "TopMetal1"}] \
  "block supply pins on [lsort -unique $supply_pin_layers]"
check "signal layers" [expr {$high_signal == 0}] "$high_signal signal wire shapes above Metal5"

# Scan chains
# Spare flops are scan flops outside the chains, counted apart.
proc is_scan_flop {inst} {
  return [expr {[regexp {^sg13g2_sdf} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]}]
}

proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]]
}

# Scan pins and ports reached from a net through repeaters only
proc scan_loads {net} {
  set reached {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend reached [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SCD"} {
        lappend reached [list flop $inst]
      } elseif {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $reached
}

# True when a flop's data comes from an input port through repeaters only
proc fed_by_port {inst} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set scan_flops {}
set stitched 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    lappend scan_flops $inst
    if {[[$inst findITerm SCD] getNet] ne "NULL"} {
      incr stitched
    }
  }
}
check "scan flops" [expr {[llength $scan_flops] > 0}] "[llength $scan_flops] scan flops"

set plain 0
set spare_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_df} $master]} {
    incr plain
  } elseif {[regexp {^sg13g2_sdf} $master] && [string match spare_* [$inst getName]]} {
    incr spare_flops
  }
}
check "scan replacement" [expr {$plain == 0}] "$plain flops without scan, $spare_flops spare flops apart"

if {$stitched == 0} {
  puts "note  scan chains: not stitched in this database"
} else {
  set visited [dict create]
  set lengths {}
  set chain_faults {}
  set port_fed_ends {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last "NULL"
    while 1 {
      set reached [scan_loads $net]
      if {[llength $reached] != 1} {
        lappend chain_faults "chain $chain forks or stops after $length flops at [expr {$last eq "NULL" ? "scan_in" : [$last getName]}] ([llength $reached] reached: [lrange $reached 0 2])"
        break
      }
      lassign [lindex $reached 0] kind item
      if {$kind eq "port"} {
        if {$item ne "scan_out\[$chain\]"} {
          lappend chain_faults "chain $chain ends at $item"
        }
        if {$last ne "NULL" && [fed_by_port $last]} {
          lappend port_fed_ends [$last getName]
        }
        break
      }
      if {[dict exists $visited [$item getName]]} {
        lappend chain_faults "chain $chain loops at [$item getName]"
        break
      }
      dict set visited [$item getName] $chain
      incr length
      set last $item
      set net [[$item findITerm Q] getNet]
    }
    lappend lengths $length
  }
  check "scan chains" [expr {[llength $chain_faults] == 0}] \
    [expr {[llength $chain_faults] ? [lrange $chain_faults 0 3] : "$chain_count chains from scan_in to scan_out"}]
  check "scan coverage" [expr {[dict size $visited] == [llength $scan_flops]}] \
    "[dict size $visited] of [llength $scan_flops] flops on a chain"
  check "scan chain ends" [expr {[llength $port_fed_ends] == 0}] \
    [expr {[llength $port_fed_ends] ? "chains end on first stages behind ports: $port_fed_ends" : "no chain ends on a first stage behind a port"}]
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  check "scan balance" [expr {$longest - $shortest <= 1}] "chains of $shortest to $longest flops"

  set enable_loads 0
  set pending [list [[$block findBTerm scan_en] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SCE"} {
        incr enable_loads
      } elseif {[is_repeater $inst] && ![$iterm isOutputSignal]} {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  check "scan enable" [expr {$enable_loads == [llength $scan_flops]}] \
    "$enable_loads of [llength $scan_flops] flops take scan_en"
}

puts "check_floorplan: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
