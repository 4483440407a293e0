# Static drop on the placed design: SRAMs at their power budget, cells at a flat input activity,
# fed from the M9 supply pins
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# The platform gives M8 and M9 no resistance; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set supply $::env(IPRED_IR_SUPPLY)
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set_power_activity -input -activity $::env(IPRED_IR_ACTIVITY)

set budgets {fakeram_256x128 2.0e-3 fakeram7_64x256 2.0e-3 fakeram7_256x32 0.8e-3}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $budgets $master]} {
    foreach corner $::env(CORNERS) {
      set_pdnsim_inst_power -inst [$inst getName] -power [dict get $budgets $master] -corner $corner
    }
  }
}

foreach corner $::env(CORNERS) {
  report_power -corner $corner
  foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner $corner -source_type FULL \
      -voltage_file $::env(REPORTS_DIR)/ir_${net}_$corner.csv
  }
}
