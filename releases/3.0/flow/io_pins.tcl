# Port pins: data on the south edge in lane order, AHB, clocks and scan on the north edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer_name $::env(IPRED_PIN_LAYER)
set layer [[ord::get_db_tech] findLayer $layer_name]
if {[$layer getDirection] ne "VERTICAL"} {
  utl::error FLW 701 "Pin layer $layer_name must be vertical."
}

# Pin lists
set south {desc_valid desc_ready}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend south "desc_data\[$bit\]"
}
lappend south pred_valid pred_ready wb_valid wb_ready
for {set sample 0} {$sample < 16} {incr sample} {
  for {set bit 0} {$bit < 10} {incr bit} {
    set index [expr {10 * $sample + $bit}]
    lappend south "pred_data\[$index\]" "wb_data\[$index\]"
  }
}

set ahb {}
set scan {}
# hclk stands with clk in the channel at the middle. Sorted among the AHB pins it fell over an SRAM,
# and the macro's keep-out put its first buffer 12 um away, past the clock-path slew limit.
set centre {hclk clk rst_n}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {$name in $centre} {
    continue
  } elseif {[regexp {^h[a-z]+} $name]} {
    lappend ahb $name
  } elseif {[regexp {^scan_} $name]} {
    lappend scan $name
  } elseif {$name ni $south && $name ni $centre} {
    utl::error FLW 702 "Port $name has no place on the outline."
  }
}
set ahb [lsort -dictionary $ahb]
set scan [lsort -dictionary $scan]

# Each chain's scan_in and scan_out side by side, so a chain starts and ends in one place
set paired [lmap name $scan {expr {[regexp {^scan_(in|out)\[} $name] ? [continue] : $name}}]
foreach name $scan {
  if {[regexp {^scan_in\[([0-9]+)\]$} $name -> chain]} {
    lappend paired $name "scan_out\[$chain\]"
  }
}
if {[llength $paired] != [llength $scan]} {
  utl::error FLW 703 "Scan ports do not pair up: $scan"
}
set scan $paired

# Track positions of the pin layer
set grid [$block findTrackGrid $layer]
set tracks [lsort -integer [$grid getGridX]]
set pin_width [expr {[$layer getWidth] / double($dbu)}]
set pin_length 0.4

proc ipred_snap_track {tracks dbu x} {
  set target [expr {round($x * $dbu)}]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  return [expr {$best / double($dbu)}]
}

proc ipred_place_row {names from to y tracks dbu layer_name pin_width pin_length} {
  set count [llength $names]
  set pitch [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
  set index 0
  foreach name $names {
    set x [ipred_snap_track $tracks $dbu [expr {$from + $index * $pitch}]]
    place_pin -pin_name $name -layer $layer_name -location [list $x $y] \
      -pin_size [list $pin_width $pin_length] -force_to_die_boundary
    incr index
  }
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set middle [expr {($core_left + $core_right) / 2.0}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set inset 2.0

ipred_place_row $south [expr {$core_left + $inset}] [expr {$core_right - $inset}] \
  $die_bottom $tracks $dbu $layer_name $pin_width $pin_length
ipred_place_row $ahb [expr {$core_left + $inset}] [expr {$middle - 8.0}] \
  $die_top $tracks $dbu $layer_name $pin_width $pin_length
ipred_place_row $centre [expr {$middle - 2.0}] [expr {$middle + 2.0}] \
  $die_top $tracks $dbu $layer_name $pin_width $pin_length
ipred_place_row $scan [expr {$middle + 8.0}] [expr {$core_right - $inset}] \
  $die_top $tracks $dbu $layer_name $pin_width $pin_length

utl::report "Pins: [llength $south] south, [llength $ahb] AHB, [llength $scan] scan, hclk, clk and rst_n at x $middle"
