# What the LEF abstract's antenna values are made of, one block port at a time
#
# Sourced in an OpenROAD session that holds the final database, with
# port_file naming the output. For each signal port it lists the instance
# pins on its net and every routed shape of that net in database units:
#   port NAME DIRECTION
#   pin MASTER PIN DIRECTION
#   rect LAYER XMIN YMIN XMAX YMAX

set block [ord::get_db_block]
set channel [open $port_file w]
puts $channel "units [$block getDbUnitsPerMicron]"

proc put_box {channel layer box {x 0} {y 0}} {
  puts $channel [format "rect %s %d %d %d %d" [$layer getName] \
    [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
}

set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$bterm getNet]
  puts $channel "port [$bterm getName] [$bterm getIoType]"
  incr ports

  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    puts $channel "pin [[$mterm getMaster] getName] [$mterm getName] [$mterm getIoType]"
  }

  # Pin shapes
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      put_box $channel [$box getTechLayer] $box
    }
  }

  # Routed wires and vias
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        put_box $channel [$shape getTechLayer] $shape
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set point [$path_shape cget -point]
      foreach box [$via getBoxes] {
        put_box $channel [$box getTechLayer] $box [$point getX] [$point getY]
      }
    }
  }
}
close $channel
puts "lef_ports: $ports signal ports in $port_file"
