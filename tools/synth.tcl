# Synthesis of ipred with gatesyn, run from the project root:
#   gatesyn tools/synth.tcl OUT_DIR ?FILE_LIST?
# Sources come from the design file unless a file list is given. IPRED_SYNTH_DESIGN and IPRED_SYNTH_SDC name a
# release's own design file and functional constraints (design.json and constraints/ipred_func.sdc by default).

set out_dir [lindex $argv 0]
set file_list [lindex $argv 1]
file mkdir $out_dir
set_thread_count 4

# Slow corner in three Vt flavours, macros last
set platform $::env(FLOW_HOME)/platforms/asap7
set flavours {R RVT L LVT SL SLVT}
set libraries {}
foreach {tag flavour} $flavours {
  lappend libraries $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
  lappend libraries $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
  lappend libraries $platform/lib/NLDM/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
  lappend libraries $platform/lib/NLDM/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
  lappend libraries $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
set macros {fakeram_256x128 fakeram7_256x32 fakeram7_64x256}
foreach macro $macros {
  lappend libraries $platform/lib/NLDM/$macro.lib
}
foreach library $libraries {
  read_liberty $library
}

# Cells kept out of the netlist
# DFFHQx4 has no scan twin. Scan flops and lockup latches come in layout, and clock gates only where the RTL places them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL* ICG*}
unset_dont_use ICGx1_ASAP7_75t_R

# Wires of the kit
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach {tag flavour} $flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Sources
set design_file [expr {[info exists ::env(IPRED_SYNTH_DESIGN)] ? $::env(IPRED_SYNTH_DESIGN) : "design.json"}]
if {$file_list eq ""} {
  set channel [open $design_file]
  set design [read $channel]
  close $channel
  regexp {"files"\s*:\s*\[([^\]]*)\]} $design -> names
  set sources [regexp -all -inline {[^\s",]+} $names]
} else {
  set channel [open $file_list]
  set sources [regexp -all -inline {\S+} [read $channel]]
  close $channel
}
read_rtl -top ipred {*}$sources

# The equivalence check reads the same files
set channel [open $out_dir/sources.f w]
puts $channel [join $sources \n]
close $channel
set channel [open $out_dir/libs.f w]
puts $channel [join $libraries \n]
close $channel

# Every module groups its cells, while logic is optimised across the borders. The reset synchronizer keeps its
# border, so that rst_n reaches the core only through the test-mode multiplexer.
set_keep_hierarchy -all -across
set_keep_hierarchy ipred_reset_sync

# Registers keep their names, their polarity and their number, for the register-by-register checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set sdc_file [expr {[info exists ::env(IPRED_SYNTH_SDC)] ? $::env(IPRED_SYNTH_SDC) : "constraints/ipred_func.sdc"}]
read_sdc -read_dir /opt/signoff $sdc_file

# Late cell derate 5% above the layout's, as room for what placement and the clock tree lose
set_timing_derate -late -cell_delay 1.10

# Sums built to the last picosecond come out of placement 100 to 300 ps late on the long wires of the window
# bus and the edge filter, so the core clock is built with 100 ps of setup margin beyond its uncertainty.
set synth_margin [expr {[info exists ::env(IPRED_SYNTH_MARGIN)] ? $::env(IPRED_SYNTH_MARGIN) : 100}]
set_clock_uncertainty -setup [expr {30 + $synth_margin}] [get_clocks clk]

# Clock gates stay, also one whose enable turns out constant
set clock_gates [get_cells -hierarchical *u_icg]
set_dont_touch $clock_gates
puts "clock gates held: [llength $clock_gates]"

# Revision tie cells stay in pairs, also the cell whose output is open, so that a metal change can swap a bit
set tie_cells {}
foreach cell [get_cells -hierarchical -quiet {u_base*_hi u_base*_lo u_metal*_hi u_metal*_lo}] {
  if {[string match TIE* [get_property $cell ref_name]]} {
    lappend tie_cells $cell
  }
}
if {[llength $tie_cells] > 0} {
  set_dont_touch $tie_cells
}
puts "tie cells held: [llength $tie_cells]"

synthesize -effort high -stages $out_dir/stages

# Netlist and records
set register_names [expr {[info exists ::env(IPRED_REGISTER_NAMES)] ? $::env(IPRED_REGISTER_NAMES) : "tags"}]
if {$register_names eq "tags"} {
  write_netlist -flat -paths $out_dir/ipred.v
  write_register_record -flat $out_dir/registers.tsv
} elseif {$register_names eq "rtl"} {
  # gatesyn has no command that renames cells, so the written netlist and record are rewritten. Every register
  # takes its RTL name without the synthesis tag (u.q[3] for u.q[3]$_DFF_P_), the name sign-off pairs it by.
  write_netlist -flat -paths $out_dir/ipred.tags.v
  write_register_record -flat $out_dir/registers.tags.tsv
  source tools/register_names.tcl
  rename_registers $out_dir
} else {
  error "IPRED_REGISTER_NAMES is $register_names, not tags or rtl"
}
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage > $out_dir/cell_usage.txt

# Cells by unit and Vt mix
set flavour_count [dict create RVT 0 LVT 0 SLVT 0]
set cell_count 0
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "top"}]
  set master [get_property $cell ref_name]
  if {![info exists unit_cells($unit)]} {
    array set unit_cells [list $unit 0]
    array set unit_registers [list $unit 0]
    array set unit_macros [list $unit 0]
    array set unit_area [list $unit 0.0]
  }
  incr unit_cells($unit)
  set unit_area($unit) [expr {$unit_area($unit) + [get_property $cell area]}]
  if {[get_property $cell is_macro]} {
    incr unit_macros($unit)
    continue
  }
  if {[string match DFF* $master]} {
    incr unit_registers($unit)
  }
  incr cell_count
  regexp {_ASAP7_75t_([A-Z]+)$} $master -> tag
  dict incr flavour_count [dict get $flavours $tag]
}

set channel [open $out_dir/units.txt w]
set row_format "%-14s %8s %10s %7s %10s"
puts $channel [format $row_format unit cells registers macros area_um2]
set totals {0 0 0 0.0}
foreach unit [lsort [array names unit_cells]] {
  set row [list $unit_cells($unit) $unit_registers($unit) $unit_macros($unit) $unit_area($unit)]
  set totals [lmap total $totals value $row {expr {$total + $value}}]
  puts $channel [format $row_format $unit {*}[lrange $row 0 2] [format %.1f [lindex $row 3]]]
}
puts $channel [format $row_format total {*}[lrange $totals 0 2] [format %.1f [lindex $totals 3]]]
puts $channel ""
puts $channel [format "%-14s %8s %7s" flavour cells share]
dict for {flavour count} $flavour_count {
  puts $channel [format "%-14s %8d %6.1f%%" $flavour $count [expr {100.0 * $count / $cell_count}]]
}
close $channel

# SLVT stays at 35% of the standard cells or below, to hold leakage
set slvt_share [expr {100.0 * [dict get $flavour_count SLVT] / $cell_count}]
if {$slvt_share > 35.0} {
  error [format "SLVT is %.1f%% of the cells, above 35%%" $slvt_share]
}
