# The platform gives M8 and M9 no resistance, which stops the drop analysis; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Fill edges across the routing direction of M4 to M7 must lie on the layer's grid (24 and 32 nm),
# which the fill step does not keep. Each shape is shrunk inward to the grid, so spacing only grows.
set block [ord::get_db_block]
set nm [expr {[$block getDbUnitsPerMicron] / 1000}]
set grids [dict create M4 [list 0 24] M5 [list 24 0] M6 [list 0 32] M7 [list 32 0]]
set snapped 0
set dropped 0
foreach fill [$block getFills] {
  set layer [$fill getTechLayer]
  if {![dict exists $grids [$layer getName]]} {
    continue
  }
  lassign [dict get $grids [$layer getName]] grid_x grid_y
  set box [$fill getRect]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  foreach {grid low high} [list [expr {$grid_x * $nm}] x0 x1 [expr {$grid_y * $nm}] y0 y1] {
    if {$grid > 0} {
      set $low [expr {(([set $low] + $grid - 1) / $grid) * $grid}]
      set $high [expr {([set $high] / $grid) * $grid}]
    }
  }
  if {$x0 == [$box xMin] && $y0 == [$box yMin] && $x1 == [$box xMax] && $y1 == [$box yMax]} {
    continue
  }
  set opc [$fill needsOPC]
  set mask [$fill maskNumber]
  odb::dbFill_destroy $fill
  if {$x1 - $x0 >= [$layer getWidth] && $y1 - $y0 >= [$layer getWidth]} {
    odb::dbFill_create $block $opc $mask $layer $x0 $y0 $x1 $y1
    incr snapped
  } else {
    incr dropped
  }
}
utl::report "Fill: $snapped shapes moved onto the M4 to M7 grids, $dropped too small to keep"
