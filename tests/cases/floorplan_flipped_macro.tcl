# Bad input for check_floorplan: the placed database with one odd-row macro turned to R0

set source_db $::env(FLIP_SOURCE)
set flipped_db $::env(FLIP_TARGET)

set db [odb::dbDatabase_create]
odb::read_db $db $source_db
set block [[$db getChip] getBlock]

foreach inst [$block getInsts] {
  if {[string match *u_sram_a_odd* [$inst getName]] && [[$inst getMaster] isBlock]} {
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation {*}$location
    $inst setPlacementStatus FIRM
  }
}

odb::write_db $db $flipped_db
