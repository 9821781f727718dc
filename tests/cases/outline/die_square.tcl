# The die set to its bounding box, so the notch is lost while the die box stays the same
# expect: FAIL database die polygon
set box [$block getDieArea]
$block setDieArea [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
