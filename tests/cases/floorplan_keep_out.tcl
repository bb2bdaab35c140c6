# Bad input for check_floorplan: the placed database with one cell 30 um west of u_sram_a_even

set source_db $::env(KEEP_OUT_SOURCE)
set target_db $::env(KEEP_OUT_TARGET)

set db [odb::dbDatabase_create]
odb::read_db $db $source_db
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]

foreach inst [$block getInsts] {
  if {[string match *u_sram_a_even* [$inst getName]] && [[$inst getMaster] isBlock]} {
    set macro [$inst getBBox]
  }
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
    set cell $inst
    break
  }
}

set x [expr {[$macro xMin] - 30 * $dbu - [[$cell getMaster] getWidth]}]
set y [expr {[$macro yMin] + 10 * [[$cell getMaster] getHeight]}]
$cell setLocation $x $y
puts "moved [$cell getName] to [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] um"

odb::write_db $db $target_db
