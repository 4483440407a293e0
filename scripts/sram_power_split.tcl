# SRAM power by pin at typical, on the activity of a sign-off power run
#   POWER_RUN=build/so_NAME openroad -no_splash -exit scripts/sram_power_split.tcl
# POWER_RUN is a sign-off output folder that holds layout, parasitics, activity, liberty and power.

proc cannot_run {message} {
  puts "sram_power_split: FAIL (cannot run: $message)"
  exit 1
}

if {![info exists ::env(POWER_RUN)]} {
  cannot_run "POWER_RUN is not set"
}
set run $::env(POWER_RUN)
foreach file {layout/final.odb parasitics/TT.spef activity/activity.tcl power/ports.sdc} {
  if {![file isfile $run/$file]} {
    cannot_run "no $run/$file"
  }
}

# Typical Liberty, with the sequential files as sign-off rewrote them
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_message STA 1212
foreach vt {RVT LVT SLVT} {
  foreach family [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
    OA_${vt}_TT_nldm_211120.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib] {
    set rewritten $run/liberty$nldm/asap7sc7p5t_$family
    if {[file isfile $rewritten]} {
      read_liberty $rewritten
    } else {
      read_liberty $nldm/asap7sc7p5t_$family
    }
  }
}
set macros {fakeram7_64x256 fakeram_256x128 fakeram7_256x32}
foreach macro $macros {
  read_liberty $nldm/$macro.lib
}

read_db $run/layout/final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $run/parasitics/TT.spef] 1]
read_spef $run/parasitics/TT.spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc
# The annotation file keeps its table in the ::so namespace.
namespace eval ::so {}
source $run/activity/activity.tcl

# SRAM instances and their pins
set srams {}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst ref_name] in $macros} {
    lappend srams $inst
  }
}
if {[llength $srams] != 8} {
  cannot_run "found [llength $srams] SRAMs, expected 8"
}

proc sram_power {} {
  set result {}
  foreach inst $::srams {
    dict set result [get_full_name $inst] [sta::instance_power $inst [sta::cmd_scene]]
  }
  return $result
}

proc input_pins {inst clock} {
  set pins {}
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    set is_clock [expr {[get_property $pin lib_pin_name] eq "clk"}]
    if {$is_clock == $clock} {
      lappend pins $pin
    }
  }
  return $pins
}

# As annotated
set annotated [sram_power]

# Data, address and enable pins idle
foreach inst $srams {
  foreach pin [input_pins $inst 0] {
    sta::set_power_pin_activity $pin 0 0
  }
}
set clock_only [sram_power]

# Clock pin idle as well
foreach inst $srams {
  foreach pin [input_pins $inst 1] {
    sta::set_power_pin_activity $pin 0 0
  }
}
set quiet [sram_power]

proc mw {watts} { format %.4f [expr {$watts * 1e3}] }
puts [format "%-32s %-16s %9s %9s %9s %9s %9s %9s" instance cell clock_pin other_in rd_out leakage liberty check]
foreach inst $srams {
  set name [get_full_name $inst]
  lassign [dict get $annotated $name] internal switching leakage total
  set clock_internal [expr {[lindex [dict get $clock_only $name] 0] - [lindex [dict get $quiet $name] 0]}]
  set other_internal [expr {$internal - [lindex [dict get $clock_only $name] 0]}]
  set rest [expr {[lindex [dict get $quiet $name] 0]}]
  puts [format "%-32s %-16s %9s %9s %9s %9s %9s %9s" $name [get_property $inst ref_name] \
    [mw $clock_internal] [mw $other_internal] [mw $switching] [mw $leakage] [mw $total] [mw $rest]]
}
puts "sram_power_split: done (mW at typical; check is the internal power left with every pin idle)"
