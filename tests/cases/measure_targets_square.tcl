# Bad input for measure_targets.tcl: the floorplan made square, so that its
# aspect ratio and its starting utilization both miss their targets

set db [odb::dbDatabase_create]
odb::read_db $db $::env(SQUARE_SOURCE)
set block [[$db getChip] getBlock]

set die [$block getDieArea]
set core [$block getCoreArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + [$die dx]}]]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + [$core dx]}]]

odb::write_db $db $::env(SQUARE_TARGET)
