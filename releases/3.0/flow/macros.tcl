# SRAMs along the north edge, pins facing the store channels, CfL pair at the east end
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Wrappers by instance path
set pairs {}
set singles {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^(.*)[./]u_ram_(lo|hi)$} $name -> wrapper half]} {
    dict set pairs $wrapper $half $inst
  } elseif {[regexp {^(.*)[./]u_ram$} $name -> wrapper]} {
    dict set singles $wrapper $inst
  } else {
    utl::error FLW 711 "Macro $name is in no SRAM wrapper."
  }
}
if {[dict size $pairs] != 3 || [dict size $singles] != 2} {
  utl::error FLW 712 "Expected three 256x160 and two 64x160 wrappers, found [dict keys $pairs] and [dict keys $singles]."
}
dict for {wrapper halves} $pairs {
  if {![dict exists $halves lo] || ![dict exists $halves hi]} {
    utl::error FLW 713 "Wrapper $wrapper lacks one of its two macros."
  }
}

# West to east: above, left, line-0 luma, line-0 chroma, CfL
set order {}
foreach wrapper [lsort [dict keys $singles]] {
  if {[regexp -nocase {above} $wrapper]} {
    set order [linsert $order 0 $wrapper]
  } else {
    lappend order $wrapper
  }
}
set line0 {}
set cfl {}
foreach wrapper [lsort [dict keys $pairs]] {
  if {[regexp -nocase {cfl} $wrapper]} {
    lappend cfl $wrapper
  } elseif {[regexp -nocase {chroma} $wrapper]} {
    lappend line0 $wrapper
  } else {
    set line0 [linsert $line0 0 $wrapper]
  }
}
if {[llength $cfl] != 1} {
  utl::error FLW 714 "Exactly one 256x160 wrapper must name the CfL store: $cfl"
}
lappend order {*}$line0 {*}$cfl

# Each wrapper is a pair facing one channel: the west macro mirrored (pins east), the east one as drawn
set facing {}
foreach wrapper $order {
  if {[dict exists $pairs $wrapper]} {
    lappend facing [list $wrapper [dict get $pairs $wrapper lo] [dict get $pairs $wrapper hi]]
  }
}
set first [lindex $order 0]
set second [lindex $order 1]
set facing [linsert $facing 0 [list "$first $second" [dict get $singles $first] [dict get $singles $second]]]

set core [$block getCoreArea]
set macro_width 0
foreach group $facing {
  foreach inst [lrange $group 1 2] {
    incr macro_width [[$inst getMaster] getWidth]
  }
}
set site_width [[lindex [$block getRows] 0] getSpacing]
set channel [expr {([$core dx] - $macro_width) / [llength $facing]}]
set channel [expr {$channel / $site_width * $site_width}]
if {$channel < $::env(IPRED_CHANNEL_MIN) * $dbu} {
  utl::error FLW 715 "Store channels would be [expr {$channel / double($dbu)}] um, under $::env(IPRED_CHANNEL_MIN) um."
}

# Flush with the north edge, lower edge on the macro pin track grid
set x [$core xMin]
set track [expr {round(0.048 * $dbu)}]
foreach group $facing {
  lassign $group wrapper west east
  foreach inst [list $west $east] orient {MY R0} {
    set master [$inst getMaster]
    set y [expr {([$core yMax] - [$master getHeight]) / $track * $track}]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {$x + [$master getWidth]}]
    if {$orient eq "MY"} {
      set x [expr {$x + $channel}]
    }
  }
  utl::report "Macros: $wrapper faces a [expr {$channel / double($dbu)}] um channel"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    utl::report "Macros: [$inst getName] [[$inst getMaster] getName] [$inst getOrient] at [expr {[lindex [$inst getLocation] 0] / double($dbu)}] [expr {[lindex [$inst getLocation] 1] / double($dbu)}]"
  }
}

# Keep-out: no standard cell within the halo
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
      [expr {max([$core xMin], [$box xMin] - $halo_x)}] [expr {max([$core yMin], [$box yMin] - $halo_y)}] \
      [expr {min([$core xMax], [$box xMax] + $halo_x)}] [expr {min([$core yMax], [$box yMax] + $halo_y)}]
  }
}
