# Clock tree setup of the top, run as PRE_CTS_TCL: the partitions' common setup, then the clock
# mux's test input out of the tree

source $::env(PROJECT_DIR)/flow/scripts/cts_memory_clocks.tcl

# The clock mux of the divider (the driver of u_clock_div.selected) takes clk_core on its test
# input, which the tree builder took for one more macro sink and hung behind 16 BUFx24 (680 ps,
# run H), so that in shift mode the register domain came 640 ps after the core domain. The pin
# is disconnected here, and top_post_cts.tcl puts it where the divider flop takes its clock.
set selected [[ord::get_db_block] findNet u_clock_div.selected]
if { $selected eq "NULL" } {
  utl::error FLW 940 "No net u_clock_div.selected: the clock mux is not found."
}
set ::clock_mux_test_pin {}
foreach iterm [[[$selected getFirstOutput] getInst] getITerms] {
  set net [$iterm getNet]
  if { [$iterm isInputSignal] && $net ne "NULL" && [$net getName] eq "clk_core" } {
    set ::clock_mux_test_pin [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
if { [llength $::clock_mux_test_pin] != 2 } {
  utl::error FLW 941 "The clock mux has no input on clk_core."
}
utl::info FLW 942 "Clock mux test input [join $::clock_mux_test_pin /] left out of the tree."
