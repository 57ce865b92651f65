# The die widened by a tenth, to an aspect of 1.65
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr { [$die xMin] + round(1.1 * [$die dx]) }] [$die yMax]]
