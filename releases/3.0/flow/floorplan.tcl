# Core outline from the netlist as it will be placed: scan flops, taps and macros
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# REVISION tie pairs stay as synthesized: the flow would remove the open cell of each pair as dead
# logic and give the other's load a new tie cell of its own.
set revision_ties 0
foreach inst [$block getInsts] {
  if {[regexp {u_revision\.u_(base|metal)[0-9]+_(hi|lo)$} [$inst getName]]} {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
    incr revision_ties
  }
}
utl::report "Outline: $revision_ties REVISION tie cells held"

# Cell area, with each flop counted as the scan flop that replaces it.
# The flow removes dead logic after this hook, so do it first.
eliminate_dead_logic
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [regsub {^DFFHQN?(x[0-9]+)_} [$master getName] {SDFH\1_}]
  if {$twin ne [$master getName] && [$db findMaster $twin] ne "NULL"} {
    set master [$db findMaster $twin]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Taps: two end caps a row and one every tap distance
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]
set utilization [expr {$::env(IPRED_UTILIZATION) / 100.0}]
set aspect $::env(IPRED_ASPECT)
set tap_total 0.0
for {set pass 0} {$pass < 3} {incr pass} {
  set core_area [expr {($cell_area + $macro_area + $tap_total) / $utilization}]
  set core_width [expr {sqrt($core_area * $aspect)}]
  set core_height [expr {$core_area / $core_width}]
  set rows [expr {$core_height / $row_height}]
  set tap_total [expr {$rows * (2 + $core_width / $::env(IPRED_TAP_DISTANCE)) * $tap_area}]
}

# Whole sites and rows, rounded up, or the outline of the release whose place the block takes
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set margin $::env(IPRED_CORE_MARGIN)
if {[info exists ::env(IPRED_DIE)] && $::env(IPRED_DIE) ne ""} {
  lassign $::env(IPRED_DIE) die_width die_height
  set core_width [expr {$die_width - 2 * $margin}]
  set core_height [expr {$die_height - 2 * $margin}]
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

utl::report [format "Outline: cells %.1f um2, macros %.1f um2, taps %.1f um2" \
  $cell_area $macro_area $tap_total]
utl::report [format "Outline: core %.3f x %.3f um (aspect %.3f), die %.3f x %.3f um" \
  $core_width $core_height [expr {$core_width / $core_height}] $die_width $die_height]
utl::report [format "Outline: utilization at placement start %.1f%%" \
  [expr {100.0 * ($cell_area + $macro_area + $tap_total) / ($core_width * $core_height)}]]
