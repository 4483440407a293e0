# Timing model of the routed block at one corner, and the block's own port timing beside it
#   HANDOFF_DB HANDOFF_SPEF HANDOFF_SDC HANDOFF_CORNER HANDOFF_LIB HANDOFF_PORTS HANDOFF_WORK

source [file dirname [info script]]/handoff_libs.tcl
source [file dirname [info script]]/handoff_ports.tcl

set corner $::env(HANDOFF_CORNER)
foreach file [handoff_liberty_files $corner] {
  read_liberty $file
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# Model constraints
# A driving cell on the inputs would be counted into every arc of the model, the clock's included, and the
# SoC times its own drivers. The model is written from the hand-off SDC without them.
set handle [open $::env(HANDOFF_SDC)]
set lines [split [read $handle] \n]
close $handle
set drivers [llength [lsearch -all -regexp $lines {^set_driving_cell }]]
if {$drivers == 0} {
  utl::error FLW 811 "$::env(HANDOFF_SDC) sets no driving cell; is it the hand-off SDC?"
}
set model_sdc $::env(HANDOFF_WORK)/ipred_func_model_$corner.sdc
set handle [open $model_sdc w]
puts $handle [join [lsearch -all -inline -not -regexp $lines {^set_driving_cell }] \n]
close $handle
read_sdc $model_sdc
utl::report "Model constraints: $model_sdc, $drivers driving cells left out"

write_timing_model -library_name ipred_[string tolower $corner] -cell_name ipred $::env(HANDOFF_LIB)

handoff_port_timing $::env(HANDOFF_PORTS)
