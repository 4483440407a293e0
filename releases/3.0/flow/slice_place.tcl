# Bit slices: each lane's pipeline registers stand fixed in a column ordered by bit,
# above that lane's samples on the south edge, before the timing-driven global placement of the rest.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lanes $::env(IPRED_LANES)
set samples_per_lane [expr {16 / $lanes}]

# Lane registers by lane and bit
set registers {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp $::env(IPRED_SLICE_PATTERN) $name -> lane bit]} {
    if {$lane >= $lanes} {
      utl::error FLW 731 "Register $name names lane $lane of $lanes."
    }
    dict lappend registers $lane [list $bit $name $inst]
  }
}
if {[dict size $registers] != $lanes} {
  utl::error FLW 732 "Found lane registers for lanes [lsort -integer [dict keys $registers]], expected $lanes lanes."
}

# Rows by height, and what is already fixed in them (taps, end caps, blockages)
set rows {}
foreach row [$block getRows] {
  dict lappend rows [lindex [$row getOrigin] 1] $row
}
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc ipred_slot_free {obstacles x0 y0 x1 y1} {
  foreach box $obstacles {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 0
    }
  }
  return 1
}

set core [$block getCoreArea]
set first_y [expr {[$core yMin] + round($::env(IPRED_SLICE_MARGIN) * $dbu)}]
set heights [lsort -integer [lmap y [dict keys $rows] {expr {$y >= $first_y ? $y : [continue]}}]]

set slice_file [open $::env(RESULTS_DIR)/ipred_slices.tsv w]
puts $slice_file "lane\tllx_um\tlly_um\turx_um\tury_um\tregisters"

dict for {lane members} $registers {
  # Column centre over the lane's pred_data and wb_data pins
  set pin_xs {}
  for {set sample [expr {$lane * $samples_per_lane}]} {$sample < ($lane + 1) * $samples_per_lane} {incr sample} {
    for {set bit 0} {$bit < 10} {incr bit} {
      foreach port {pred_data wb_data} {
        set bterm [$block findBTerm "$port\[[expr {10 * $sample + $bit}]\]"]
        set box [$bterm getBBox]
        lappend pin_xs [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  set pin_xs [lsort -integer $pin_xs]
  set left [lindex $pin_xs 0]
  set right [lindex $pin_xs end]

  # One or more rows for each bit, bit 0 lowest
  set nearby {}
  foreach obstacle $obstacles {
    if {[lindex $obstacle 0] < $right && $left < [lindex $obstacle 2]} {
      lappend nearby $obstacle
    }
  }
  set members [lsort -index 1 $members]
  set members [lsort -integer -index 0 $members]
  set row_index -1
  set current_bit ""
  set box ""
  foreach member $members {
    lassign $member bit name inst
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    if {$bit ne $current_bit} {
      incr row_index
      set current_bit $bit
      set x $left
    }
    while 1 {
      if {$row_index >= [llength $heights]} {
        utl::error FLW 733 "Lane $lane registers do not fit below the macros."
      }
      set y [lindex $heights $row_index]
      set row ""
      foreach candidate [dict get $rows $y] {
        set row_box [$candidate getBBox]
        if {[$row_box xMin] <= $x && $x < [$row_box xMax]} {
          set row $candidate
        }
      }
      if {$row eq "" || $x + $width > $right} {
        incr row_index
        set x $left
        continue
      }
      set site [$row getSpacing]
      set origin [lindex [$row getOrigin] 0]
      set x [expr {$origin + (($x - $origin + $site - 1) / $site) * $site}]
      if {[ipred_slot_free $nearby $x $y [expr {$x + $width}] [expr {$y + $height}]]} {
        break
      }
      set x [expr {$x + $site}]
    }

    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend nearby [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    if {$box eq ""} {
      set box [dict create x0 $x y0 $y x1 [expr {$x + $width}] y1 [expr {$y + $height}]]
    }
    dict set box x0 [expr {min([dict get $box x0], $x)}]
    dict set box y0 [expr {min([dict get $box y0], $y)}]
    dict set box x1 [expr {max([dict get $box x1], $x + $width)}]
    dict set box y1 [expr {max([dict get $box y1], $y + $height)}]
    set x [expr {$x + $width}]
  }

  puts $slice_file [format "%d\t%.3f\t%.3f\t%.3f\t%.3f\t%d" $lane \
    [expr {[dict get $box x0] / double($dbu)}] [expr {[dict get $box y0] / double($dbu)}] \
    [expr {[dict get $box x1] / double($dbu)}] [expr {[dict get $box y1] / double($dbu)}] \
    [llength $members]]
  utl::report "Slices: lane $lane, [llength $members] registers in [expr {$row_index + 1}] rows"
}
close $slice_file
