# After detailed routing: a buffer of its own for each output port that shares its net with logic
# The scan stitch connects scan_out to the last flop of its chain after the ports were buffered, so
# where that flop's QN also feeds logic and no repair buffer came between, the port meets the logic
# directly (sign-off's electrical check, port_buffers). Only those nets change.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_buffer BUFx2_ASAP7_75t_R

set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set logic_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr logic_loads
    }
  }
  if {$logic_loads > 0} {
    lappend ports $bterm
  }
}
utl::report "Route ECO: [llength $ports] output ports share their net with logic: [lmap port $ports {$port getName}]"

if {[llength $ports] > 0} {
  global_route -start_incremental

  # Every placed cell stays where it is while the new buffers are legalized
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  set core [$block getCoreArea]
  set index 0
  set touched {}
  foreach port $ports {
    set box [$port getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set y [expr {min(max($y, [$core yMin] / double($dbu) + 1.0), [$core yMax] / double($dbu) - 1.0)}]
    set old_net [$port getNet]
    insert_buffer -load_pins [get_ports [$port getName]] -buffer_cell $port_buffer \
      -location [list $x $y] -buffer_name ipred_port_eco_$index -net_name ipred_port_eco_$index
    lappend touched $old_net [$port getNet]
    utl::report "Route ECO: [$port getName] buffered at ($x, $y), now on [[$port getNet] getName]"
    incr index
  }

  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
}
