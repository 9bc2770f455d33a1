# the die one site wider and the core one row higher, both still 1.6:1 within the tolerance
set block [ord::get_db_block]
set die [$block getDieArea]
set wider [odb::Rect]
$wider init [$die xMin] [$die yMin] [expr {[$die xMax] + 54}] [$die yMax]
$block setDieArea $wider
set core [$block getCoreArea]
set higher [odb::Rect]
$higher init [$core xMin] [expr {[$core yMin] + 270}] [$core xMax] [expr {[$core yMax] + 270}]
$block setCoreArea $higher
