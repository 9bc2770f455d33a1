# the core cut to two thirds of its height, which turns it square and raises its utilisation
set block [ord::get_db_block]
set core [$block getCoreArea]
set smaller [odb::Rect]
$smaller init [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + 2 * [$core dy] / 3}]
$block setCoreArea $smaller
