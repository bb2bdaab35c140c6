# Side, layer and position of every block port, from the final database
#
# Writes VIEW_DIR/pins_raw.txt for scripts/integration_tables.py.

set db [odb::dbDatabase_create]
odb::read_db $db $::env(FINAL_DB)
set block [[$db getChip] getBlock]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

set out [open $::env(VIEW_DIR)/pins_raw.txt w]
puts $out "database $::env(FINAL_DB)"
puts $out [format "die %.3f %.3f" [expr {[$die dx] / $units}] [expr {[$die dy] / $units}]]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] <= [$die xMin]} {
        set side west
      } elseif {[$box xMax] >= [$die xMax]} {
        set side east
      } elseif {[$box yMax] >= [$die yMax]} {
        set side north
      } elseif {[$box yMin] <= [$die yMin]} {
        set side south
      } else {
        set side inside
      }
      puts $out [format "pin %s %s %s %s %s %.3f %.3f %.3f %.3f" [$bterm getName] [$bterm getIoType] \
        [$bterm getSigType] $side [[$box getTechLayer] getName] [expr {[$box xMin] / $units}] \
        [expr {[$box yMin] / $units}] [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
    }
  }
}
close $out
puts "pin_table: [llength [$block getBTerms]] ports in $::env(VIEW_DIR)/pins_raw.txt"
