# Outline and starting utilization, measured on the layout databases

set floorplan_db [expr {[info exists ::env(MEASURE_FLOORPLAN)] ? $::env(MEASURE_FLOORPLAN) : "build/pnr/1_floorplan.odb"}]
set outline_db [expr {[info exists ::env(MEASURE_OUTLINE)] ? $::env(MEASURE_OUTLINE) : "build/pnr/7_eco.odb"}]
set sdc_files [expr {[info exists ::env(MEASURE_SDC)] ? $::env(MEASURE_SDC) :
  "constraints/kaweah_rbn_func.sdc constraints/kaweah_rbn_shift.sdc"}]

# Targets
set target_aspect 1.6
set aspect_tolerance 0.01
set target_utilization 54.0
set utilization_tolerance 1.0

set passed 0
set failed 0

proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS  $name: $detail"
  } else {
    incr failed
    puts "FAIL  $name: $detail"
  }
}

proc figure {name value} {
  puts [format "FIGURE %s %.4f" $name $value]
}

proc load_block {path} {
  if {![file exists $path]} {
    error "no database $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  if {$block eq "NULL"} {
    error "no block in $path"
  }
  return $block
}

proc um {block value} {
  return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

proc finish {} {
  global passed failed
  puts "measure_targets: $passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

# Starting utilization
# Every instance at the floorplan counts, standard cells and macros alike,
# over the core box. The rows cut beside the macros do not shrink the core.
if {[catch {load_block $floorplan_db} block]} {
  verdict "start utilization" 0 $block
} else {
  set core [$block getCoreArea]
  set core_area [expr {[um $block [$core dx]] * [um $block [$core dy]]}]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um $block [$master getWidth]] * [um $block [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  if {$core_area <= 0} {
    verdict "start utilization" 0 "$floorplan_db has no core area"
  } else {
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    figure start_cell_area_um2 $cell_area
    figure start_macro_area_um2 $macro_area
    figure start_core_area_um2 $core_area
    figure start_utilization_pct $utilization
    verdict "start utilization" [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
      [format "%.2f%% in %s, target %.0f%% within %.0f point" $utilization $floorplan_db \
        $target_utilization $utilization_tolerance]
  }
}

# Outline
# The long side runs west to east, so the width is the long side and the
# aspect ratio is width over height.
if {[catch {load_block $outline_db} block]} {
  verdict "aspect ratio" 0 $block
} else {
  foreach {kind box} [list die [$block getDieArea] core [$block getCoreArea]] {
    set width [um $block [$box dx]]
    set height [um $block [$box dy]]
    if {$width <= 0 || $height <= 0} {
      verdict "$kind aspect ratio" 0 "$outline_db has an empty $kind box"
      continue
    }
    set aspect [expr {$width / $height}]
    figure ${kind}_width_um $width
    figure ${kind}_height_um $height
    figure ${kind}_area_um2 [expr {$width * $height}]
    figure ${kind}_aspect_ratio $aspect
    verdict "$kind aspect ratio" [expr {abs($aspect / $target_aspect - 1.0) <= $aspect_tolerance}] \
      [format "%.4f (%.2f x %.2f um) in %s, target %.1f within %.0f%%" $aspect $width $height \
        $outline_db $target_aspect [expr {100 * $aspect_tolerance}]]
    verdict "$kind long side west to east" [expr {$width > $height}] \
      [format "%.2f um wide, %.2f um high" $width $height]
  }
}

# Clock slew
# Clock slew at every pin of the tree needs measuring only where an SDC sets
# a clock-path transition limit, so the SDCs are searched for one.
set limited {}
foreach sdc $sdc_files {
  if {![file exists $sdc]} {
    verdict "clock-path transition limit" 0 "no SDC $sdc"
    continue
  }
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  foreach line [split $text "\n"] {
    if {[regexp {^[^#]*set_max_transition\s.*-clock_path} $line]} {
      lappend limited "$sdc: [string trim $line]"
    }
  }
}
if {[llength $limited] > 0} {
  verdict "clock-path transition limit" 0 \
    "the SDC limits clock-path slew, which this script does not measure: [lindex $limited 0]"
} else {
  puts "note  clock slew: no SDC ($sdc_files) sets set_max_transition -clock_path, so clock slew at every clock-tree pin is not measured"
}

# Latency
puts "note  latency: the fixed latency and its spread are judged by signoff's goals on bench_max_latency_cycles and latency_spread_cycles, not here"

finish
