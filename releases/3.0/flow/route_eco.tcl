# After detailed routing: setup repair on the routed database, timed on the extracted wires
# At 833 ps a layout can end a few ps short of setup on paths that met at global route, so the routed nets
# are extracted, setup is repaired at the slow corner with a margin for sign-off's own extraction, only
# new, resized and moved cells are legalized, and the nets of every changed cell are routed again.
# Hold is reported before and after.
set block [ord::get_db_block]
set margin $::env(IPRED_ROUTE_SETUP_MARGIN)
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef

proc ipred_route_extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc ipred_route_slack {label} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  utl::report [format "Route ECO %s: setup WNS %.2f ps, TNS %.1f ps, hold WNS %.2f ps" $label \
    [expr {$setup * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] [expr {$hold * 1e12}]]
  return $setup
}

ipred_route_extract $spef
set before_setup [ipred_route_slack "before"]
if {$before_setup * 1e12 >= $margin} {
  utl::report "Route ECO: setup already holds the margin of $margin ps; nothing changed."
  return
}

# Each cell's master and place before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental
# Pins and logic stay, so that only the repaired cells' own nets change
repair_timing -setup -setup_margin $margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal

# Unchanged cells stay where they are while the new, resized and moved ones are legalized
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] ||
      [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::report "Route ECO: [llength $changed] cells new, resized or moved, [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route {*}$::all_args

ipred_route_extract $spef
ipred_route_slack "after"
