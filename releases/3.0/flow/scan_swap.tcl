# Scan flops: every DFFHQN becomes the SDFH of the same drive and keeps its name.
# SDFH has only QN, so a DFFHQx4 gets an inverter behind it.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 721 "Port scan_en has no net."
}

set swapped 0
set inverted 0
set missing {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFH(QN?)(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $name -> output drive flavour]} {
    if {[regexp {^(DFF|SDF[LH])} $name] && ![regexp {^SDFH} $name]} {
      lappend missing "[$inst getName] ($name)"
    }
    continue
  }
  set twin [$db findMaster "SDFH${drive}_$flavour"]
  if {$twin eq "NULL"} {
    lappend missing "[$inst getName] ($name)"
    continue
  }

  # Q output: move its loads behind an inverter on the new QN
  if {$output eq "Q"} {
    set q_net [[$inst findITerm Q] getNet]
    [$inst findITerm Q] disconnect
    set qn_net [odb::dbNet_create $block "[$inst getName]_qn"]
    set inverter [odb::dbInst_create $block [$db findMaster "INVx2_$flavour"] "[$inst getName]_qn_inv"]
    [$inverter findITerm A] connect $qn_net
    [$inverter findITerm Y] connect $q_net
    set location [$inst getLocation]
    $inverter setLocation [lindex $location 0] [lindex $location 1]
    incr inverted
  }

  # Same pins, so the master can be swapped in place
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set qn_net [expr {$output eq "Q" ? $qn_net : [[$inst findITerm QN] getNet]}]
  set new_name [$inst getName]
  set location [$inst getLocation]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $new_name]
  $inst setLocation [lindex $location 0] [lindex $location 1]
  [$inst findITerm CLK] connect $clock_net
  [$inst findITerm D] connect $data_net
  [$inst findITerm QN] connect $qn_net
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}

if {[llength $missing] > 0} {
  utl::error FLW 722 "No scan twin for [llength $missing] flops: [lrange $missing 0 9]"
}
utl::report "Scan: $swapped flops swapped to SDFH, $inverted behind an inverter"

# Destroying a flop drops every exception that named its pins, so the crossing bounds would be lost.
# Read the constraints again to bind them to the scan flops, which keep the old names.
source $::env(IPRED_FLOW)/constraints.tcl
