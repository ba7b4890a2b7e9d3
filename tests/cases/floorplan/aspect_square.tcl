# fails: aspect ratio
set die [$block getDieArea]
set square [odb::Rect]
$square init [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + [$die dx]}]
$block setDieArea $square
