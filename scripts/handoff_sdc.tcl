# One mode's constraints as the timer holds them on the routed block, written out self-contained
#   HANDOFF_NETLIST HANDOFF_SPEF (a pattern with %s for the corner) HANDOFF_MODE HANDOFF_CORNERS HANDOFF_SDC IPRED_ROOT,
#   and HANDOFF_SOURCE, the release's SDC of the mode (constraints/ipred_MODE.sdc by default)

source [file dirname [info script]]/handoff_libs.tcl

# Every sign-off corner is loaded, so the port budgets' reference registers are the ones nearest the mean
# clock arrival at all of them, not at one.
set corners $::env(HANDOFF_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach file [handoff_liberty_files $corner] {
    read_liberty -corner $corner $file
  }
}
read_verilog $::env(HANDOFF_NETLIST)
link_design ipred
# The hand-off's own parasitics of each corner, so this session also reads them back
foreach corner $corners {
  read_spef -corner $corner [format $::env(HANDOFF_SPEF) [string tolower $corner]]
}
report_parasitic_annotation

# The project's SDC sources its parts from the project root.
set sdc constraints/ipred_$::env(HANDOFF_MODE).sdc
if {[info exists ::env(HANDOFF_SOURCE)]} {
  set sdc $::env(HANDOFF_SOURCE)
}
set ::clock_tree_built 1
set here [pwd]
cd $::env(IPRED_ROOT)
source $sdc
cd $here

set written $::env(HANDOFF_SDC).tmp
write_sdc -no_timestamp -digits 3 $written
set handle [open $written]
set body [read $handle]
close $handle
file delete $written
set handle [open $::env(HANDOFF_SDC) w]
puts $handle "# ipred, $::env(HANDOFF_MODE) mode: $sdc as read on the routed netlist with its parasitics at [join $corners {, }] (ps, fF)"
puts -nonewline $handle $body
close $handle
puts "constraints written: $::env(HANDOFF_SDC)"
