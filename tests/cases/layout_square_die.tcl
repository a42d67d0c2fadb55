# Square die for the layout check

set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect 0 0 [$die dy] [$die dy]]
