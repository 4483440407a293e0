# Insertion delay and skew of each clock at each corner, every register clocked, every clock root buffered
#   CHECK_DEF=... CHECK_SDC=constraints/ipred_func.sdc CHECK_SPEF= CHECK_CORNERS="slow fast typical" \
#   openroad -no_splash -exit scripts/check_clock_tree.tcl
# Skew and insertion delay have no bound to hold them to, so they are reported only.

set ::env(CHECK_NAME) clock_tree
source [file join [file dirname [info script]] clock_setup.tcl]
set failures {}

# Latency per clock and corner, rising edges
puts [format "%-8s %-6s %12s %12s %10s" corner clock "min (ps)" "max (ps)" "skew (ps)"]
foreach corner $corners {
  with_output_to_variable latency_report [list report_clock_latency -scenes $corner -digits 2]
  set clock ""
  set edge ""
  set found 0
  foreach line [split $latency_report \n] {
    if {[regexp {^Clock (\S+)} $line -> clock]} {
      continue
    }
    if {[regexp {^(rise|fall) -> (rise|fall)} $line -> edge]} {
      continue
    }
    if {$edge ne "rise"} {
      continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> min_latency max_latency]} {
      continue
    }
    if {[regexp {^\s*(-?[0-9.]+) skew$} $line -> skew]} {
      puts [format "%-8s %-6s %12.2f %12.2f %10.2f" $corner $clock $min_latency $max_latency $skew]
      incr found
    }
  }
  if {$found != [llength [all_clocks]]} {
    cannot_run "latency of $found of [llength [all_clocks]] clocks read at corner $corner"
  }
}

# Every register and macro clock pin sees a clock
# A spare flop's clock pin is tied low by plan, so it is counted apart and not taken as unclocked.
set register_pins [all_registers -clock_pins]
if {[llength $register_pins] == 0} {
  cannot_run "no register in $layout_def"
}
set unclocked 0
set spare_tied 0
foreach pin $register_pins {
  if {[llength [get_property $pin clocks]] == 0} {
    set name [get_full_name $pin]
    set tie [tie_low_driver $pin]
    if {$tie ne "" && [string match spare_* $name]} {
      incr spare_tied
      continue
    }
    if {$unclocked < 10} {
      lappend failures [expr {$tie eq "" ? "$name has no clock" : "$name is tied low by $tie and is no spare"}]
    }
    incr unclocked
  }
}
puts "register clock pins: [llength $register_pins], without a clock: $unclocked"
puts "spare flops with tied clock: $spare_tied"

# A clock port or clock gate driving many clock pins straight from its output has no tree.
set max_direct 10
if {[info exists ::env(CHECK_MAX_DIRECT)]} {
  set max_direct $::env(CHECK_MAX_DIRECT)
}
set roots 0
set bare 0
set worst_name ""
set worst_loads 0
foreach net [sta::find_all_clk_nets] {
  set root [llength [$net getBTerms]]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      incr loads
    } elseif {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set root 1
    }
  }
  if {!$root} {
    continue
  }
  incr roots
  if {$loads > $worst_loads} {
    set worst_loads $loads
    set worst_name [$net getName]
  }
  if {$loads > $max_direct} {
    if {$bare < 10} {
      lappend failures "clock net [$net getName] drives $loads clock pins with no tree"
    }
    incr bare
  }
}
if {$roots == 0} {
  cannot_run "no clock net"
}
puts "clock roots (ports and gates): $roots, without a tree: $bare, largest direct fanout $worst_loads ($worst_name)"
if {$bare > 10} {
  lappend failures "... $bare clock nets in all have no tree"
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "  $failure"
  }
  puts "clock_tree: FAIL ($unclocked unclocked registers, $bare clock nets without a tree)"
  exit 1
}
puts "clock_tree: PASS ([expr {[llength $register_pins] - $spare_tied}] register clock pins clocked,\
  $spare_tied spare flops with tied clock, $roots clock roots with trees)"
