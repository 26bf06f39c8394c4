# Timing of a database with one mode's revision SDC at one corner (CORNERS): hold endpoints for the
# revision ECO, and the figures of its result
source $::env(SCRIPTS_DIR)/load.tcl

foreach name {REVISION_ODB REVISION_SPEF REVISION_SDC REVISION_MODE REVISION_OUT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "REVISION MEASURE FAIL $name is not set"
    exit 1
  }
}
foreach name {REVISION_ODB REVISION_SPEF REVISION_SDC} {
  if { ![file exists $::env($name)] } {
    puts "REVISION MEASURE FAIL no $::env($name)"
    exit 1
  }
}
if { [llength $::env(CORNERS)] != 1 } {
  puts "REVISION MEASURE FAIL one corner a session, not $::env(CORNERS)"
  exit 1
}

# read_liberty.tcl unsets a variable named corner
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REVISION_ODB)
set corner $::env(CORNERS)
set mode $::env(REVISION_MODE)
set out $::env(REVISION_OUT)
file mkdir $out
set session ${mode}_$corner

# Extraction before the SDC and again after it, as sign-off reads them
read_spef $::env(REVISION_SPEF)
set ::clock_tree_built 1
read_sdc $::env(REVISION_SDC)
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $::env(REVISION_SPEF)

# Drivers without parasitics, those that drive nothing aside
set annotation $out/${session}_unannotated.txt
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
    continue
  }
  if { [llength $net] == 1 && $net ne "NULL" && [llength [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                                          [get_ports -quiet -of_objects $net -filter "direction == output"]]] } {
    incr unannotated
  }
}
close $stream
if { $unannotated } {
  puts "REVISION MEASURE FAIL $session: $unannotated loaded drivers without parasitics (see $annotation)"
  exit 1
}

set figures [open $out/$session.txt w]
proc figure { name value } {
  puts $::figures "$name\t$value"
  puts "REVISION MEASURE $::session $name $value"
}

report_worst_slack -max
report_worst_slack -min
figure setup_wns_ps [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
figure setup_tns_ps [format %.2f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
figure hold_wns_ps [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
figure hold_tns_ps [format %.2f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

# Hold endpoints under 10 ps, the worst path each; a path end is read at once, since the timer frees
# it at its next search
set hold [dict create]
foreach path_end [find_timing_paths -path_delay min -slack_max 10 -group_path_count 10000000 -endpoint_path_count 1] {
  set endpoint [get_full_name [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  if { ![dict exists $hold $endpoint] || [dict get $hold $endpoint] > $slack } {
    dict set hold $endpoint $slack
  }
}
set table [open $out/${session}_hold.tsv w]
puts $table "# endpoint\thold_slack_ps, endpoints under 10 ps in $mode mode at $corner"
set failing 0
dict for {endpoint slack} $hold {
  puts $table [format "%s\t%.3f" $endpoint $slack]
  if { $slack < 0 } {
    incr failing
  }
}
close $table
figure hold_failing $failing
figure hold_under_10_ps [dict size $hold]

# Slews against the SDC's limits, the timer's own check
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 10000000 -no_line_splits > $out/${session}_electrical.txt
set violators 0
set worst_slack ""
set stream [open $out/${session}_electrical.txt]
set section ""
while { [gets $stream line] >= 0 } {
  if { [regexp {^max (slew|capacitance|fanout)} $line -> section] } {
    continue
  }
  if { $section eq "slew" && [regexp {^\S+\s+(\S+)\s+(\S+)\s+(\S+) \(VIOLATED\)} $line -> limit slew slack] } {
    incr violators
  }
}
close $stream
report_check_types -max_slew -max_count 1 -no_line_splits > $out/${session}_slew_worst.txt
set worst_slew ""
set stream [open $out/${session}_slew_worst.txt]
while { [gets $stream line] >= 0 } {
  if { [regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> pin limit slew slack] } {
    set worst_slew "$slew ps at $pin (limit $limit)"
    break
  }
}
close $stream
if { $worst_slew eq "" } {
  puts "REVISION MEASURE FAIL $session: no slew line in $out/${session}_slew_worst.txt"
  exit 1
}
figure slew_violators $violators
figure slew_worst $worst_slew
close $figures
puts "REVISION MEASURE DONE $session"
