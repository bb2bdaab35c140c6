# Bad input for check_floorplan: the routed database with one signal wire on TopMetal1

set source_db $::env(TOP_WIRE_SOURCE)
set target_db $::env(TOP_WIRE_TARGET)

set db [odb::dbDatabase_create]
odb::read_db $db $source_db
set block [[$db getChip] getBlock]

set net [odb::dbNet_create $block bad_top_wire]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [[$db getTech] findLayer TopMetal1] ROUTED
$encoder addPoint 100000 600000
$encoder addPoint 120000 600000
$encoder end

odb::write_db $db $target_db
