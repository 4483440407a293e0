# Release 1.1 on the routed database of release 1.0: the REVISION register and the spare clusters
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_eco_base.odb 4_eco_base.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/eco_rel11.txt w]

proc eco_note {text} {
  puts $::report $text
  utl::report $text
}

proc eco_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 901 "ECO: no cell $name in the libraries"
  }
  return $master
}

proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

# Every new cell goes in this list, with the point it should sit near
set eco_cells {}
proc eco_cell {master name x y} {
  if {[$::block findInst $name] ne "NULL"} {
    utl::error FLW 902 "ECO: $name exists already"
  }
  set inst [odb::dbInst_create $::block [eco_master $master] $name]
  lappend ::eco_cells [list $inst [expr {round($x)}] [expr {round($y)}]]
  return $inst
}

proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 903 "ECO: [$inst getName] has no pin $pin"
  }
  $iterm connect $net
}

# Start state: every cell's place and status, to prove afterwards that none moved
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set start_count [dict size $start_cells]
set start_nets [llength [$block getNets]]

global_route -start_incremental

# REVISION register
# hrdata[i] loads read_value[i] on a read's address phase and 0 otherwise, and 1.0 reads 0 at word 10
# (byte 0x028). So the new read is an OR into each flop's D: D | (hit & revision[i]), with hit the
# address-phase read of word 10 out of reset. Each bit's AND input comes from one cell of its own tie
# pair, so that a metal change can flip it.
proc eco_input {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 904 "ECO: no port $port"
  }
  set net [$bterm getNet]
  set sinks [$net getITerms]
  # The flow buffers every input at its pin; the logic hangs on the buffer's output.
  if {[llength $sinks] == 1} {
    set inst [[lindex $sinks 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

set flops {}
set flop_x 0
set flop_y 0
for {set bit 0} {$bit < 16} {incr bit} {
  set flop [$block findInst "u_ahb.hrdata\[$bit\]\$_SDFF_PP0_"]
  if {$flop eq "NULL"} {
    utl::error FLW 905 "ECO: no register for hrdata\[$bit\]"
  }
  lappend flops $flop
  lassign [$flop getLocation] x y
  set flop_x [expr {$flop_x + $x / 16.0}]
  set flop_y [expr {$flop_y + $y / 16.0}]
}

set revision [expr {$::env(IPRED_REVISION)}]
set old_d_nets {}
set hit_inputs {}
foreach port {hresetn hsel {htrans[1]} hready {haddr[3]} {haddr[5]} hwrite
              {haddr[2]} {haddr[4]} {haddr[6]} {haddr[7]} {haddr[8]} {haddr[9]} {haddr[10]} {haddr[11]}} {
  lappend hit_inputs [eco_input $port]
}
lassign $hit_inputs resetn sel trans ready a3 a5 write a2 a4 a6 a7 a8 a9 a10 a11

set cx $flop_x
set cy $flop_y
set low_a [eco_cell OR4x1_ASAP7_75t_R eco_rev_low_a $cx $cy]
set low_b [eco_cell OR4x1_ASAP7_75t_R eco_rev_low_b $cx $cy]
set request [eco_cell AND5x1_ASAP7_75t_R eco_rev_request $cx $cy]
set zeros [eco_cell NOR3x1_ASAP7_75t_R eco_rev_zeros $cx $cy]
set hit [eco_cell AND3x2_ASAP7_75t_R eco_rev_hit $cx $cy]
foreach {pin net} [list A $a2 B $a4 C $a6 D $a7] { eco_connect $low_a $pin $net }
foreach {pin net} [list A $a8 B $a9 C $a10 D $a11] { eco_connect $low_b $pin $net }
foreach {pin net} [list A $resetn B $sel C $trans D $ready E $a3] { eco_connect $request $pin $net }
eco_connect $low_a Y [eco_net eco_rev_low_a_y]
eco_connect $low_b Y [eco_net eco_rev_low_b_y]
eco_connect $request Y [eco_net eco_rev_request_y]
foreach {pin net} [list A [eco_net eco_rev_low_a_y] B [eco_net eco_rev_low_b_y] C $write] { eco_connect $zeros $pin $net }
eco_connect $zeros Y [eco_net eco_rev_zeros_y]
foreach {pin net} [list A [eco_net eco_rev_request_y] B [eco_net eco_rev_zeros_y] C $a5] { eco_connect $hit $pin $net }
set hit_net [eco_net eco_rev_hit_y]
eco_connect $hit Y $hit_net

for {set bit 0} {$bit < 16} {incr bit} {
  set flop [lindex $flops $bit]
  lassign [$flop getLocation] x y
  if {$bit >= 8} {
    set tie "u_ahb.u_revision.u_base[expr {$bit - 8}]"
  } else {
    set tie "u_ahb.u_revision.u_metal$bit"
  }
  set high [eco_cell TIEHIx1_ASAP7_75t_R ${tie}_hi $x $y]
  set low [eco_cell TIELOx1_ASAP7_75t_R ${tie}_lo $x $y]
  set tie_net [eco_net "u_ahb.u_revision.revision\[$bit\]"]
  if {($revision >> $bit) & 1} {
    eco_connect $high H $tie_net
  } else {
    eco_connect $low L $tie_net
  }
  set gate [eco_cell AO21x1_ASAP7_75t_R "eco_rev_bit$bit" $x $y]
  set d_pin [$flop findITerm D]
  set old_d [$d_pin getNet]
  lappend old_d_nets $old_d
  $d_pin disconnect
  eco_connect $gate B $old_d
  eco_connect $gate A1 $hit_net
  eco_connect $gate A2 $tie_net
  set new_d [eco_net "eco_rev_bit${bit}_y"]
  eco_connect $gate Y $new_d
  $d_pin connect $new_d
}
eco_note "revision: value [format 0x%04X $revision], 32 tie cells, [expr {[llength $::eco_cells] - 32}] gates into the D pins of hrdata\[15:0\]"

# Spare clusters
# Points on a square grid over the core, plus one at the cell centroid of each control unit. A point
# on a macro moves to the nearest row clear of it.
set core [$block getCoreArea]
set pitch [expr {round($::env(IPRED_SPARE_PITCH) * $dbu)}]
set macro_boxes {}
set halo [expr {round($::env(IPRED_SPARE_MACRO_CLEARANCE) * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc eco_blocked {boxes x y} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# The nearest point inside the core and clear of the macros, searched on square rings of growing size
proc eco_clear {core boxes x y step} {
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
        if {[eco_blocked $boxes $px $py]} {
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
  utl::error FLW 909 "ECO: no free point near ($x, $y)"
}

set points {}
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set rows [expr {int(ceil(double([$core dy]) / $pitch))}]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + round(([$core dx] - ($columns - 1) * $pitch) / 2.0) + $column * $pitch}]
    set y [expr {[$core yMin] + round(([$core dy] - ($rows - 1) * $pitch) / 2.0) + $row * $pitch}]
    lappend points [list grid [eco_clear $core $macro_boxes $x $y $dbu]]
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
    utl::error FLW 906 "ECO: no cells in unit $unit"
  }
  lappend points [list $unit [eco_clear $core $macro_boxes [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}] $dbu]]
}

# Cluster: the cell, its kind and the input pins that are tied low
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
set spare_first [llength $::eco_cells]
set index 0
foreach point $points {
  lassign $point origin location
  lassign $location x y
  set prefix [format spare_%02d $index]
  set zero [eco_net ${prefix}_zero]
  eco_connect [eco_cell TIELOx1_ASAP7_75t_R ${prefix}_tie $x $y] L $zero
  foreach {master kind inputs} $cluster {
    set inst [eco_cell $master ${prefix}_$kind $x $y]
    foreach pin $inputs {
      eco_connect $inst $pin $zero
    }
  }
  eco_note [format "spare cluster %s at (%.2f, %.2f) um, %s" $prefix [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $origin]
  incr index
}
set spare_count [expr {[llength $::eco_cells] - $spare_first}]
eco_note "spares: $index clusters, $spare_count cells"

# Reach: the farthest point of the standard-cell area from its nearest cluster, on a 2 um grid
set step [expr {2 * $dbu}]
set farthest 0
for {set x [$core xMin]} {$x <= [$core xMax]} {incr x $step} {
  for {set y [$core yMin]} {$y <= [$core yMax]} {incr y $step} {
    if {[eco_blocked $macro_boxes $x $y]} {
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
eco_note [format "spares: every point of the standard-cell area lies within %.1f um of a cluster" [expr {$farthest / $dbu}]]

# Placement in free sites
# Every cell of 1.0 but fill and decap is an obstacle. Each new cell, largest first, takes the free run of
# sites nearest its point, and the fill and decap cells under it give way. A tie pair goes in as one
# piece, so the two cells abut.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [$row getSite]
  lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$site getWidth] [$row getOrient]]
}
set rows [lsort -integer -index 0 $rows]
set row_height [expr {[lindex $rows 0 1] - [lindex $rows 0 0]}]
set row_base [lindex $rows 0 0]

proc eco_row_index {y} {
  return [expr {($y - $::row_base) / $::row_height}]
}

array set taken {}
proc eco_take {x0 y0 x1 y1} {
  for {set y $y0} {$y < $y1} {incr y $::row_height} {
    lappend ::taken([eco_row_index $y]) [list $x0 $x1]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER" || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  set y0 [expr {max([$box yMin], $row_base)}]
  set y0 [expr {$row_base + (($y0 - $row_base) / $row_height) * $row_height}]
  eco_take [$box xMin] $y0 [$box xMax] [$box yMax]
}
foreach box $macro_boxes {
  lassign $box x0 y0 x1 y1
  set y0 [expr {max($y0, $row_base)}]
  set y0 [expr {$row_base + (($y0 - $row_base) / $row_height) * $row_height}]
  eco_take $x0 $y0 $x1 $y1
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set y0 [expr {max([$box yMin], $row_base)}]
  set y0 [expr {$row_base + (($y0 - $row_base) / $row_height) * $row_height}]
  eco_take [$box xMin] $y0 [$box xMax] [$box yMax]
}
# Each row's obstacles as disjoint runs, in order
proc eco_merge {spans} {
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x0 x1
    if {[llength $merged] && $x0 <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $x1)}]
    } else {
      lappend merged [list $x0 $x1]
    }
  }
  return $merged
}
foreach index [array names taken] {
  set taken($index) [eco_merge $taken($index)]
}

# The nearest legal x in a row for a piece of the given width, or "" if the row has no room within reach
proc eco_fit {row width target reach} {
  lassign $row y0 y1 row_x0 row_x1 site
  set index [eco_row_index $y0]
  set best ""
  set spans [expr {[info exists ::taken($index)] ? $::taken($index) : {}}]
  lappend spans [list $row_x1 $row_x1]
  set first [expr {max(0, [lsearch -sorted -integer -index 0 -bisect $spans [expr {$target - $reach}]])}]
  set free_from [expr {$first > 0 ? max($row_x0, [lindex $spans [expr {$first - 1}] 1]) : $row_x0}]
  foreach span [lrange $spans $first end] {
    lassign $span x0 x1
    if {$x1 < $target - $reach} {
      set free_from [expr {max($free_from, $x1)}]
      continue
    }
    set low [expr {$row_x0 + (($free_from - $row_x0 + $site - 1) / $site) * $site}]
    set high [expr {$row_x0 + (($x0 - $width - $row_x0) / $site) * $site}]
    if {$high >= $low} {
      set x [expr {min(max($target, $low), $high)}]
      set x [expr {$row_x0 + (($x - $row_x0) / $site) * $site}]
      if {$x < $low} {
        incr x $site
      }
      if {$x <= $high && ($best eq "" || abs($x - $target) < abs($best - $target))} {
        set best $x
      }
    }
    set free_from [expr {max($free_from, $x1)}]
    if {$x0 > $target + $reach} {
      break
    }
  }
  return $best
}

# Pieces: a tie pair is one, every other cell one of its own
set pieces {}
set paired {}
foreach entry $::eco_cells {
  lassign $entry inst x y
  set name [$inst getName]
  if {[regexp {^(.*)_hi$} $name -> stem] && [$block findInst ${stem}_lo] ne "NULL"} {
    set low [$block findInst ${stem}_lo]
    lappend pieces [list [list $inst $low] $x $y]
    lappend paired [$low getName]
  }
}
foreach entry $::eco_cells {
  lassign $entry inst x y
  if {[regexp {_hi$} [$inst getName]] && [$block findInst [regsub {_hi$} [$inst getName] _lo]] ne "NULL"} {
    continue
  }
  if {[lsearch -exact $paired [$inst getName]] >= 0} {
    continue
  }
  lappend pieces [list [list $inst] $x $y]
}
set sized {}
foreach piece $pieces {
  set width 0
  foreach inst [lindex $piece 0] {
    incr width [[$inst getMaster] getWidth]
  }
  lappend sized [list $width {*}$piece]
}
set sized [lsort -integer -decreasing -index 0 $sized]

set reach [expr {round($::env(IPRED_ECO_REACH) * $dbu)}]
set moved_most 0
foreach piece $sized {
  lassign $piece width insts tx ty
  set best ""
  foreach row $rows {
    set dy [expr {abs([lindex $row 0] - $ty)}]
    if {$dy > $reach || ($best ne "" && $dy >= [lindex $best 0])} {
      continue
    }
    set x [eco_fit $row $width $tx $reach]
    if {$x eq ""} {
      continue
    }
    set cost [expr {$dy + abs($x - $tx)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $x $row]
    }
  }
  if {$best eq ""} {
    utl::error FLW 910 "ECO: no free sites within reach of [[lindex $insts 0] getName]"
  }
  lassign $best cost x row
  set moved_most [expr {max($moved_most, $cost)}]
  set y [lindex $row 0]
  eco_take $x $y [expr {$x + $width}] [expr {$y + $row_height}]
  set index [eco_row_index $y]
  set taken($index) [eco_merge $taken($index)]
  foreach inst $insts {
    $inst setOrient [lindex $row 5]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
  }
}
eco_note [format "new cells placed at most %.2f um (x plus y) from their points" [expr {double($moved_most) / $dbu}]]

# Fill and decap cells under the new cells give way.
set new_boxes {}
foreach entry $::eco_cells {
  set box [[lindex $entry 0] getBBox]
  lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set removed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  foreach new $new_boxes {
    lassign $new x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
      break
    }
  }
}
set removed [lsort $removed]
eco_note "fill and decap cells removed for room: [llength $removed]"
set channel [open $::env(REPORTS_DIR)/eco_rel11_fill_removed.txt w]
puts $channel [join $removed \n]
close $channel

# Proof that 1.0 stands: every start cell is where it was, but the fill that gave way
set moved 0
set missing 0
dict for {name start} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {[lsearch -exact -sorted $removed $name] < 0} {
      incr missing
    }
    continue
  }
  lassign $start x y orient
  if {[lindex [$inst getLocation] 0] != $x || [lindex [$inst getLocation] 1] != $y || [$inst getOrient] ne $orient} {
    incr moved
  }
}
if {$moved || $missing} {
  utl::error FLW 907 "ECO: $moved cells of 1.0 moved and $missing went missing"
}
eco_note "cells of 1.0 moved: 0, removed: 0 (fill and decap aside)"

filler_placement -prefix eco_fill_ $::env(FILL_CELLS)
check_placement
set refilled 0
foreach inst [$block getInsts] {
  if {[string match eco_fill_* [$inst getName]]} {
    incr refilled
  }
}
eco_note "fill and decap cells placed again in the gaps: $refilled"
global_connect

# Routing: the touched nets, incrementally
# A net of 1.0 that lost or gained a pin loses its wires, or the old wire would still reach a moved D pin.
set touched [lsort -unique [concat $hit_inputs $old_d_nets]]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
eco_note "nets of 1.0 rewired: [llength $touched]"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_rel11_route_drc.rpt -or_seed 1 -verbose 1
if {![design_is_routed]} {
  utl::error FLW 908 "ECO: nets left unrouted"
}

eco_note "cells added: [llength $::eco_cells] (and $refilled fill), nets added: [expr {[llength [$block getNets]] - $start_nets}]"
close $report
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
