# Flat timing of koshi_ard in one mode and corner, run by flat_timing.sh

foreach name {FLAT_LIBS FLAT_NETLISTS FLAT_SDC FLAT_MODE FLAT_CORNER FLAT_OUT FLAT_CLOCKS FLAT_SPEF} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "FLAT FAIL $name is not set"
    exit 1
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
sta::set_thread_count 3

foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design koshi_ard

# Parasitics first: the top's, then each partition instance's under its path. The SDC's port
# budgets take their reference pin from the clock arrivals that they find when it is read, and
# read before the parasitics they chose a register far from sign-off's: on run J after its two-step
# ECO the worst port paths came out 94 ps worse in setup and 55 ps worse in hold than sign-off's.
foreach {path spef} $::env(FLAT_SPEF) {
  if { $path eq "-" } {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}

# Port budgets take sign-off's reference register. Left to at_mean_arrival, a flat session would
# average the clock arrival over the partitions' registers as well, which sign-off sees only as
# macros, and pick a register inside the walk: on run J after its ECO, input ports then missed hold
# by up to 7.4 ps at FF where sign-off meets it. flat_timing.sh finds the register in a session of
# the top alone and gives the SDC [flat_reference CLOCK] in place of [at_mean_arrival CLOCK].
set references {}
if { [info exists ::env(FLAT_REFERENCES)] && $::env(FLAT_REFERENCES) ne "" } {
  set stream [open $::env(FLAT_REFERENCES)]
  while { [gets $stream line] >= 0 } {
    dict set references [lindex $line 0] [lindex $line 1]
  }
  close $stream
}
proc flat_reference { clock } {
  if { ![dict exists $::references $clock] } {
    error "no reference register for $clock"
  }
  set pin [get_pins -quiet [dict get $::references $clock]]
  if { [llength $pin] != 1 } {
    error "reference pin [dict get $::references $clock] of $clock not found in the flat netlist"
  }
  list -clock $clock -reference_pin $pin
}

# The SDC's port budgets follow the tree once it is built
if { $::env(FLAT_CLOCKS) eq "propagated" } {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)

# The memories have a typical view only. Their 10% derate stands in each
# partition's constraints, which a flat session does not read.
set memories [get_lib_cells -quiet {*/fakeram_256x64 */fakeregfile_128x64 */fakeregfile_64x64}]
if { [llength $memories] == 0 } {
  puts "FLAT FAIL no memory cells in the Liberty files"
  exit 1
}
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# A placed netlist has no tree yet, so its clocks stay ideal
if { $::env(FLAT_CLOCKS) eq "propagated" } {
  set_propagated_clock [all_clocks]
}

# Drivers without parasitics, those that drive nothing aside
set annotation $::env(FLAT_OUT)/annotation_${mode}_$corner.txt
report_parasitic_annotation -report_unannotated > $annotation
set unannotated 0
set stream [open $annotation]
while { [gets $stream line] >= 0 } {
  if { ![regexp {^ (\S+)$} $line -> name] } {
    continue
  }
  if { [llength [get_ports -quiet $name]] } {
    set net [get_nets -quiet $name]
  } elseif { [llength [get_pins -quiet $name]] } {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } else {
    incr unannotated
    puts "FLAT unannotated $name, not found again"
    continue
  }
  if { [llength $net] == 0 } {
    continue
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if { [llength $loads] } {
    incr unannotated
    puts "FLAT unannotated $name"
  }
}
close $stream
puts "FLAT $mode $corner unannotated $unannotated"

# Scan inputs in the functional mode: the SDC declares their setup false, which stands only while
# every endpoint that they reach is a scan flop's SI with SE held at 0
if { $mode eq "func" } {
  set endpoints [get_fanout -from [get_ports scan_in*] -endpoints_only -flat -trace_arcs all]
  set held 0
  foreach pin $endpoints {
    set name [get_full_name $pin]
    set enable {}
    if { [regexp {^(.*)/SI$} $name -> instance] } {
      set enable [get_pins -quiet $instance/SE]
    }
    if { [llength $enable] == 1 && [sta::pin_sim_logic_value $enable] eq "0" } {
      incr held
    } else {
      puts "FLAT scan_in reaches $name, not an SI pin held by SE = 0"
    }
  }
  puts "FLAT $mode $corner scan_in endpoints [llength $endpoints] held $held"
}

# Slack
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 \
  > $::env(FLAT_OUT)/setup_${mode}_$corner.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 \
  > $::env(FLAT_OUT)/hold_${mode}_$corner.txt

# Every failing endpoint, one line each
foreach side {max min} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set stream [open $::env(FLAT_OUT)/failing_${check}_${mode}_$corner.txt w]
  foreach path_end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 \
      -endpoint_path_count 1] {
    puts $stream [format "%8.1f %s <- %s" [get_property $path_end slack] \
      [get_full_name [get_property $path_end endpoint]] [get_full_name [get_property $path_end startpoint]]]
  }
  close $stream
}
foreach {check side} {setup max hold min} {
  set wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  puts [format "FLAT %s %s %s %.1f %.1f" $mode $corner $check $wns $tns]
}
puts "FLAT DONE"
