# Spare clusters and the REVISION tie pairs, placed before detailed placement legalizes them
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set macro_boxes {}
set halo [expr {round($::env(IPRED_SPARE_MACRO_CLEARANCE) * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc spare_blocked {boxes x y} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# Nearest point inside the core and clear of the macros, on square rings of growing size
proc spare_clear {core boxes x y step} {
  for {set ring 0} {$ring < 200} {incr ring} {
    set reach [expr {$ring * $step}]
    set best ""
    for {set i [expr {-$ring}]} {$i <= $ring} {incr i} {
      foreach {dx dy} [list [expr {$i * $step}] [expr {-$reach}] [expr {$i * $step}] $reach \
                            [expr {-$reach}] [expr {$i * $step}] $reach [expr {$i * $step}]] {
        set px [expr {$x + $dx}]
        set py [expr {$y + $dy}]
        if {$px < [$core xMin] || $px > [$core xMax] || $py < [$core yMin] || $py > [$core yMax]} {
          continue
        }
        if {[spare_blocked $boxes $px $py]} {
          continue
        }
        set distance [expr {hypot($dx, $dy)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $px $py]
        }
      }
    }
    if {$best ne ""} {
      return [lrange $best 1 2]
    }
  }
  utl::error FLW 921 "Spares: no free point near ($x, $y)"
}

# Cluster points: a square grid over the core, and the cell centroid of each control unit
set pitch [expr {round($::env(IPRED_SPARE_PITCH) * $dbu)}]
set points {}
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set rows [expr {int(ceil(double([$core dy]) / $pitch))}]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + round(([$core dx] - ($columns - 1) * $pitch) / 2.0) + $column * $pitch}]
    set y [expr {[$core yMin] + round(([$core dy] - ($rows - 1) * $pitch) / 2.0) + $row * $pitch}]
    lappend points [list grid [spare_clear $core $macro_boxes $x $y $dbu]]
  }
}
foreach unit $::env(IPRED_SPARE_UNITS) {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [$block getInsts] {
    if {[string match "$unit.*" [$inst getName]] && ![[$inst getMaster] isBlock]} {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 922 "Spares: no cells in unit $unit"
  }
  lappend points [list $unit [spare_clear $core $macro_boxes [expr {round($sum_x / $count)}] \
    [expr {round($sum_y / $count)}] $dbu]]
}

# Cluster: cell, kind and the inputs tied low. The flop and the clock gate get their clock from the tie,
# so they stay off the clock trees, and they are made after the scan chains, so they stay off those too.
set cluster {
  NAND2x1_ASAP7_75t_R nand2 {A B}
  NOR2x1_ASAP7_75t_R nor2 {A B}
  INVx1_ASAP7_75t_R inv_a {A}
  INVx1_ASAP7_75t_R inv_b {A}
  AOI21x1_ASAP7_75t_R aoi21 {A1 A2 B}
  OAI21x1_ASAP7_75t_R oai21 {A1 A2 B}
  AO22x1_ASAP7_75t_R mux2 {A1 A2 B1 B2}
  BUFx2_ASAP7_75t_R buf2 {A}
  BUFx4_ASAP7_75t_R buf4 {A}
  SDFHx1_ASAP7_75t_R flop {CLK D SE SI}
  ICGx1_ASAP7_75t_R clock_gate {CLK ENA SE}
  TIEHIx1_ASAP7_75t_R tie_hi {}
  TIELOx1_ASAP7_75t_R tie_lo {}
}
proc spare_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set spare_cells 0
set index 0
foreach point $points {
  lassign $point origin location
  lassign $location x y
  set prefix [format spare_%02d $index]
  set zero [odb::dbNet_create $block ${prefix}_zero]
  [[spare_cell TIELOx1_ASAP7_75t_R ${prefix}_tie $x $y] findITerm L] connect $zero
  incr spare_cells
  foreach {master kind inputs} $cluster {
    set inst [spare_cell $master ${prefix}_$kind $x $y]
    foreach pin $inputs {
      [$inst findITerm $pin] connect $zero
    }
    # Repair must leave the cells alone, but a flop or gate held so stops the tree builder.
    if {![regexp {^(SDF|ICG)} $master]} {
      $inst setDoNotTouch 1
    }
    incr spare_cells
  }
  $zero setDoNotTouch 1
  utl::report [format "Spares: cluster %s at (%.2f, %.2f) um, %s" $prefix [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] $origin]
  incr index
}
utl::report "Spares: $index clusters, $spare_cells cells"

# Reach: the farthest point of the standard-cell area from its nearest cluster, on a 2 um grid
set step [expr {2 * $dbu}]
set farthest 0
for {set x [$core xMin]} {$x <= [$core xMax]} {incr x $step} {
  for {set y [$core yMin]} {$y <= [$core yMax]} {incr y $step} {
    if {[spare_blocked $macro_boxes $x $y]} {
      continue
    }
    set nearest ""
    foreach point $points {
      lassign [lindex $point 1] px py
      set distance [expr {hypot($px - $x, $py - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    set farthest [expr {max($farthest, $nearest)}]
  }
}
utl::report [format "Spares: every point of the standard-cell area lies within %.1f um of a cluster" \
  [expr {$farthest / $dbu}]]

# REVISION tie pairs: the open cell of each pair goes beside the cell that drives the bit, so that a metal
# change can move the bit's wire a few microns.
set pairs 0
foreach inst [$block getInsts] {
  if {![regexp {^(.*u_revision\.u_(base|metal)[0-9]+)_hi$} [$inst getName] -> stem]} {
    continue
  }
  set low [$block findInst ${stem}_lo]
  if {$low eq "NULL"} {
    utl::error FLW 923 "Spares: [$inst getName] has no TIELO twin"
  }
  set high_net [[$inst findITerm H] getNet]
  if {$high_net eq "NULL"} {
    set open $inst
    set used $low
  } else {
    set open $low
    set used $inst
  }
  lassign [$used getLocation] x y
  $open setLocation [expr {$x + [[$used getMaster] getWidth]}] $y
  $open setPlacementStatus PLACED
  $inst setDoNotTouch 1
  $low setDoNotTouch 1
  incr pairs
}
utl::report "Spares: $pairs REVISION tie pairs placed side by side"

# Supply pins of the new cells, which the flow would otherwise join only at the clock tree
global_connect
