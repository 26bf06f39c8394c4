# SDC of one mode at one corner for hand-off, with the port budgets' reference register written out
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set design $::env(DESIGN_NAME)
set mode $::env(HANDOFF_MODE)
set mode_sdc $::env(HANDOFF_MODE_SDC)

read_db $::env(HANDOFF_ODB)

# The SDC's port budgets take their reference register from the clock
# arrivals that they find, so the extraction is read first, and again after
# the SDC's loads, as sign-off reads them.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $mode_sdc
read_spef $::env(HANDOFF_SPEF)

set sdc_file $::env(HANDOFF_DIR)/${design}_${mode}_$::env(HANDOFF_CORNER).sdc
write_sdc -no_timestamp $sdc_file

# Reference registers and mean clock arrivals, as comments above write_sdc's text
set corner_name [string toupper $::env(HANDOFF_CORNER)]
set project "$::env(PROJECT_DIR)/"
set header [list "# $design $mode mode at $corner_name for integration,\
  from [string map [list $project {}] $mode_sdc] on [string map [list $project {}] $::env(HANDOFF_ODB)]"]
if { [array exists ::clock_arrival::chosen] } {
  lappend header "# Port delays count from the register nearest its clock's mean arrival at $corner_name:"
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]+),(.*)$} $key -> clock pin
  set mean [format %.1f [mean_clock_arrival $clock]]
  lappend header "#   $clock: $pin, mean arrival $mean ps"
  puts "HANDOFF $mode $corner_name $clock reference $pin mean $mean ps"
}
set stream [open $sdc_file]
set text [read $stream]
close $stream
set stream [open $sdc_file w]
puts $stream [join $header "\n"]
puts -nonewline $stream $text
close $stream
