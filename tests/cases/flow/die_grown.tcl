# Die grown by 8.64 x 4.32 um, as a floorplan sized from the repaired RTL's area would have it
# expect: check_floorplan outline
set block [ord::get_db_block]
set die [$block getDieArea]
set right [expr {[$die xMax] + [ord::microns_to_dbu 8.64]}]
set top [expr {[$die yMax] + [ord::microns_to_dbu 4.32]}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] $right $top]
