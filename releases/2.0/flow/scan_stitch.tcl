# Scan chains by location, one vertical strip of the core per chain
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(IPRED_SCAN_CHAINS)

# Clock root of a net, through clock gates, buffers and inverters
proc ipred_clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set net [$clock_pin getNet]
      continue
    }
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc ipred_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Scan flops with their clock domain and centre
set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
    continue
  }
  set root [ipred_clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq ""} {
    utl::error FLW 741 "No clock port found behind [$inst getName]."
  }
  lappend flops [list $inst $root {*}[ipred_centre [$inst getBBox]]]
}
set total [llength $flops]
if {$total < $chain_count} {
  utl::error FLW 742 "Only $total scan flops for $chain_count chains."
}

# A chain may not end on a synchronizer's first stage, on a flop that drives a port, or off the scan clock
proc ipred_can_end {flop} {
  set inst [lindex $flop 0]
  if {![ipred_on_scan_clock $flop]} {
    return 0
  }
  if {[regexp $::env(IPRED_SYNC_FIRST_STAGE) [$inst getName]]} {
    return 0
  }
  set net [[$inst findITerm QN] getNet]
  return [expr {$net eq "NULL" || [llength [$net getBTerms]] == 0}]
}

# Where IPRED_SCAN_CLOCK names a clock port, every chain starts and ends on a flop of that clock, so that
# each scan_in and scan_out is timed against the same clock in every layout of the release.
proc ipred_on_scan_clock {flop} {
  if {![info exists ::env(IPRED_SCAN_CLOCK)] || $::env(IPRED_SCAN_CLOCK) eq ""} {
    return 1
  }
  expr {[lindex $flop 1] eq $::env(IPRED_SCAN_CLOCK)}
}

proc ipred_output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_[string tolower $pin]"]
    $iterm connect $net
  }
  return $net
}

proc ipred_distance {flop point} {
  expr {abs([lindex $flop 2] - [lindex $point 0]) + abs([lindex $flop 3] - [lindex $point 1])}
}

# Index of the flop nearest a point, among those that pass a test
proc ipred_nearest {path point {test ""}} {
  set best -1
  set best_distance 0
  set index 0
  foreach flop $path {
    if {$test eq "" || [$test $flop]} {
      set distance [ipred_distance $flop $point]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    incr index
  }
  return $best
}

set flops [lsort -integer -index 2 $flops]
set short [expr {$total / $chain_count}]
set long_chains [expr {$total % $chain_count}]
set start 0
set lockups 0
set report [open $::env(RESULTS_DIR)/ipred_scan_chains.tsv w]
puts $report "chain\tflops\tlockups\tfirst\tlast\tin_um\tout_um"

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 744 "Ports scan_in\[$chain\] and scan_out\[$chain\] are needed."
  }
  set in_point [ipred_centre [$scan_in getBBox]]
  set out_point [ipred_centre [$scan_out getBBox]]

  set length [expr {$short + ($chain < $long_chains ? 1 : 0)}]
  set strip [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length

  # Down the half of the strip on the scan_in side, back up the other half
  set half [expr {$length / 2}]
  set first_half [lsort -integer -decreasing -index 3 [lrange $strip 0 [expr {$half - 1}]]]
  set second_half [lsort -integer -index 3 [lrange $strip $half end]]
  if {[lindex $in_point 0] <= [lindex $out_point 0]} {
    set path [concat $first_half $second_half]
  } else {
    set path [concat [lreverse $second_half] [lreverse $first_half]]
  }

  if {[ipred_nearest $path $in_point ipred_on_scan_clock] < 0} {
    utl::error FLW 745 "Chain $chain has no flop of clock $::env(IPRED_SCAN_CLOCK) to start it."
  }

  # One stretch per clock domain, so that one lockup latch serves each change. The domain of the flop
  # nearest scan_in comes first and that of the flop nearest scan_out last; where both are the same,
  # its flops that the path meets after the other domain go to the end.
  set start_root [lindex $path [ipred_nearest $path $in_point ipred_on_scan_clock] 1]
  set end_root [lindex $path [ipred_nearest $path $out_point ipred_can_end] 1]
  set other_seen 0
  set ranked {}
  foreach flop $path {
    set root [lindex $flop 1]
    if {$root ne $start_root && $root ne $end_root} {
      set other_seen 1
      set rank 1
    } elseif {$root eq $start_root && $root ne $end_root} {
      set rank 0
    } elseif {$root ne $start_root} {
      set rank 2
    } else {
      set rank [expr {$other_seen ? 2 : 0}]
    }
    lappend ranked [list $rank $flop]
  }
  set path [lmap item [lsort -integer -index 0 $ranked] {lindex $item 1}]

  # First the flop nearest scan_in, last the flop nearest scan_out that may end a chain
  set first [ipred_nearest $path $in_point ipred_on_scan_clock]
  set path [linsert [lreplace $path $first $first] 0 [lindex $path $first]]
  set last [ipred_nearest [lrange $path 1 end] $out_point ipred_can_end]
  if {$last < 0} {
    utl::error FLW 743 "Chain $chain has no flop that may end it."
  }
  incr last
  set path [concat [lreplace $path $last $last] [list [lindex $path $last]]]

  # A clock's stretch may not end on a synchronizer's first stage either, since the lockup latch after it
  # would be a second load of that stage: the stage changes places with the nearest flop before it in its
  # stretch that is no first stage (the chain's first flop stays).
  for {set index 1} {$index < [llength $path] - 1} {incr index} {
    set flop [lindex $path $index]
    if {[lindex $flop 1] eq [lindex $path [expr {$index + 1}] 1] ||
        ![regexp $::env(IPRED_SYNC_FIRST_STAGE) [[lindex $flop 0] getName]]} {
      continue
    }
    set swap -1
    for {set back [expr {$index - 1}]} {$back >= 1 && [lindex $path $back 1] eq [lindex $flop 1]} {incr back -1} {
      if {![regexp $::env(IPRED_SYNC_FIRST_STAGE) [[lindex $path $back 0] getName]]} {
        set swap $back
        break
      }
    }
    if {$swap < 0} {
      utl::error FLW 746 "Chain $chain: the stretch of [lindex $flop 1] ends on [[lindex $flop 0] getName] and has no other flop to end it."
    }
    lset path $index [lindex $path $swap]
    lset path $swap $flop
  }

  # Stitch: scan_in, SI to QN, lockup latches between domains, scan_out
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set previous ""
  set chain_lockups 0
  foreach flop $path {
    lassign $flop inst root x y
    if {$previous ne "" && [lindex $previous 1] ne $root} {
      # The latch is clocked with the flop before it and stands beside the flop after it.
      set launch [lindex $previous 0]
      set flavour [regsub {^.*_(ASAP7_75t_[A-Z]+)$} [[$launch getMaster] getName] {\1}]
      set latch [odb::dbInst_create $block [$db findMaster "$::env(IPRED_LOCKUP_CELL)_$flavour"] \
        "scan_lockup_${chain}_$chain_lockups"]
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      set net [odb::dbNet_create $block "scan_lockup_${chain}_${chain_lockups}_q"]
      [$latch findITerm Q] connect $net
      set location [$inst getLocation]
      $latch setLocation [lindex $location 0] [lindex $location 1]
      $latch setPlacementStatus PLACED
      incr chain_lockups
    }
    [$inst findITerm SI] connect $net
    set net [ipred_output_net $block $inst QN]
    set previous $flop
  }

  # scan_out was tied low in the netlist
  set tie_net [$scan_out getNet]
  if {$tie_net ne "NULL"} {
    $scan_out disconnect
    if {[llength [$tie_net getBTerms]] == 0} {
      set loads [lmap iterm [$tie_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] == 0} {
        foreach iterm [$tie_net getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tie_net
      }
    }
  }
  $scan_out connect $net

  # A net left with the port's name, such as the old tie net with its other loads, would read as the
  # port itself in the written netlist, so it is renamed.
  set namesake [$block findNet [$scan_out getName]]
  if {$namesake ne "NULL" && $namesake ne $net} {
    $namesake rename "scan_tie_$chain"
  }

  incr lockups $chain_lockups
  set dbu [$block getDbUnitsPerMicron]
  puts $report [format "%d\t%d\t%d\t%s\t%s\t%.1f\t%.1f" $chain [llength $path] $chain_lockups \
    [[lindex $path 0 0] getName] [[lindex $path end 0] getName] \
    [expr {[ipred_distance [lindex $path 0] $in_point] / double($dbu)}] \
    [expr {[ipred_distance [lindex $path end] $out_point] / double($dbu)}]]
}
close $report
global_connect
utl::report "Scan: $total flops in $chain_count chains of $short to [expr {$short + ($long_chains > 0)}], $lockups lockup latches"

# The port budgets time each chain pin against the clock of the flop beside it, and the crossing bounds
# cover the lockup latches, so both need the constraints read again on the stitched netlist.
source $::env(IPRED_FLOW)/constraints.tcl
