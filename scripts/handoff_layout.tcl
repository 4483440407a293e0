# Abstract and netlists of the routed block for SoC integration
#   HANDOFF_DB=6_final.odb HANDOFF_DIR=build/handoff

set out $::env(HANDOFF_DIR)
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Abstract
# Every layer we use is blocked over the whole outline, which on M8 and M9 would also take the gaps between our
# straps from the SoC. There only the straps themselves are kept as obstructions.
write_abstract_lef -bloat_occupied_layers $out/ipred.lef

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

set pin_boxes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pin_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

proc inside_pin {layer x0 y0 x1 y1} {
  foreach pin $::pin_boxes {
    lassign $pin pin_layer px0 py0 px1 py1
    if {$pin_layer eq $layer && $x0 >= $px0 && $y0 >= $py0 && $x1 <= $px1 && $y1 <= $py1} {
      return 1
    }
  }
  return 0
}

set straps [dict create M8 {} M9 {}]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {![dict exists $straps $layer]} {
        continue
      }
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {![inside_pin $layer {*}$corners]} {
        dict lappend straps $layer [lmap value $corners {um $value}]
      }
    }
  }
}

set handle [open $out/ipred.lef]
set lef [read $handle]
close $handle
set grid_obstructions ""
foreach layer {M8 M9} {
  if {![regsub -line "^    LAYER $layer ;\n     RECT  \[^\n\]* ;\n" $lef "" lef]} {
    utl::error FLW 801 "The abstract has no obstruction on $layer to replace."
  }
  set rects [lsort -real -index 1 [lsort -unique [dict get $straps $layer]]]
  if {[llength $rects]} {
    append grid_obstructions "    LAYER $layer ;\n"
    foreach rect $rects {
      append grid_obstructions "     RECT  [join $rect { }] ;\n"
    }
  }
  utl::report "Abstract: $layer obstructions are [llength $rects] straps outside the supply pins"
}
set obstruction_end "  END\nEND ipred"
if {[string first $obstruction_end $lef] < 0} {
  utl::error FLW 802 "The abstract does not end its obstructions where expected."
}
set lef [string map [list $obstruction_end "$grid_obstructions$obstruction_end"] $lef]
set handle [open $out/ipred.lef w]
puts -nonewline $handle $lef
close $handle

# Netlists
# LVS takes every instance, physical-only cells included, with its supply pins. Simulation and timing take
# the cells that have a function.
write_verilog -include_pwr_gnd $out/ipred_lvs.v
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/ipred.v
