# Revision estimate of one level, one corner and one mode a session, run by revision_estimate.sh

proc fail { message } {
  puts "ESTIMATE FAIL $message"
  exit 1
}

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
  return $::env($name)
}

proc median { values } {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if { $count % 2 } {
    return [lindex $sorted [expr {$count / 2}]]
  }
  expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}
}

# Summary of a level from its sessions' files
if { [setting REVISION_PART] eq "summary" } {
  set out [setting REVISION_OUT]
  set level [setting REVISION_LEVEL]
  set margin [setting REVISION_SETUP_MARGIN]
  set sessions [setting REVISION_SESSIONS]

  proc read_table { file } {
    if { ![file exists $file] } {
      fail "no $file"
    }
    set rows {}
    set stream [open $file]
    while { [gets $stream line] >= 0 } {
      if { $line ne "" && ![string match #* $line] } {
        lappend rows [split $line \t]
      }
    }
    close $stream
    return $rows
  }

  foreach session $sessions {
    foreach row [read_table $out/$session/figures.tsv] {
      set figure($session,[lindex $row 0]) [lindex $row 1]
    }
  }
  proc figure { session name } {
    if { ![info exists ::figure($session,$name)] } {
      fail "no figure $name from the session $session"
    }
    return $::figure($session,$name)
  }

  set summary [open $out/summary.tsv w]
  proc report { name value } {
    puts $::summary "$name\t$value"
    puts "ESTIMATE $::level $name $value"
  }

  # Hold, slack and histogram by corner and mode
  foreach session $sessions {
    foreach uncertainty {base revision} {
      foreach name {wns tns failing bin_0_5 bin_5_10 bin_10_20 bin_over_20} {
        report hold_${uncertainty}_${name}_$session [figure $session hold_${uncertainty}_$name]
      }
    }
    report setup_wns_$session [figure $session setup_wns]
    report setup_failing_$session [figure $session setup_failing]
    foreach name {data_nets data_worst data_bin_110_120 data_bin_120_130 data_bin_130_150 data_bin_over_150
                  clock_nets clock_worst} {
      report slew_${name}_$session [figure $session slew_$name]
    }
  }

  # Clock branches, hold buffers by block and swap gains, where a session measured them
  foreach session $sessions {
    foreach key [lsort [array names figure $session,*]] {
      set name [lindex [split $key ,] 1]
      if { [regexp {^(clock_|hold_buffers_feeding_|swap_gain_)} $name] } {
        report ${name}_$session $figure($key)
      }
    }
  }

  # Setup room by endpoint at the slow corner, every mode
  foreach session $sessions {
    if { [string match slow_* $session] } {
      foreach row [read_table $out/$session/setup_tight.tsv] {
        lassign $row endpoint slack
        if { ![info exists setup_room($endpoint)] || $slack < $setup_room($endpoint) } {
          set setup_room($endpoint) $slack
        }
      }
      set setup_bound [figure $session setup_listed_below]
    }
  }

  # Hold buffer delay by corner, and the slow corner's over each
  foreach session $sessions {
    set delay($session) [figure $session hold_buffer_delay]
  }
  set slow_delay [figure slow_func hold_buffer_delay]
  report hold_buffer_master [figure fast_func hold_buffer_master]
  report hold_buffer_delay_fast_ps [format %.2f $delay(fast_func)]
  report hold_buffer_delay_slow_ps [format %.2f $slow_delay]
  set buffer_area [figure fast_func hold_buffer_area_each]

  # Failing hold endpoints in the revision at every corner and mode
  # Each endpoint keeps the most buffers and swaps that any corner and mode asks, and the setup that
  # its fix costs at the slow corner, scaled by the buffer's delay there over its delay where it fails.
  foreach session $sessions {
    foreach row [read_table $out/$session/hold_revision.tsv] {
      lassign $row endpoint slack deficit startpoint capacity swaps
      set count [expr {int(ceil($deficit / $delay($session)))}]
      set cost [expr {$deficit * $slow_delay / $delay($session)}]
      if { ![info exists need($endpoint)] } {
        set need($endpoint) 0
        set cost_of($endpoint) 0.0
        set deficit_of($endpoint) 0.0
        set swaps_of($endpoint) 0
      }
      set need($endpoint) [expr {max($need($endpoint), $count)}]
      set cost_of($endpoint) [expr {max($cost_of($endpoint), $cost)}]
      set deficit_of($endpoint) [expr {max($deficit_of($endpoint), $deficit)}]
      set start_of($endpoint) $startpoint
      if { $swaps eq "-" || $swaps_of($endpoint) eq "-" } {
        set swaps_of($endpoint) "-"
      } else {
        set swaps_of($endpoint) [expr {max($swaps_of($endpoint), $swaps)}]
      }
    }
  }

  # Swaps where setup leaves room, else buffers
  set swap_endpoints 0
  set swap_cells 0
  set buffer_endpoints 0
  set buffers 0
  set setup_bound_endpoints 0
  set worst_deficit 0.0
  foreach endpoint [array names need] {
    set worst_deficit [expr {max($worst_deficit, $deficit_of($endpoint))}]
    set room [expr {[info exists setup_room($endpoint)] ? $setup_room($endpoint) : $setup_bound}]
    if { $room - $cost_of($endpoint) < 0 } {
      incr setup_bound_endpoints
    }
    if { $room - $cost_of($endpoint) >= $margin && $swaps_of($endpoint) ne "-" } {
      incr swap_endpoints
      incr swap_cells $swaps_of($endpoint)
    } else {
      incr buffer_endpoints
      incr buffers $need($endpoint)
      set startpoint $start_of($endpoint)
      if { ![info exists start_need($startpoint)] || $need($endpoint) > $start_need($startpoint) } {
        set start_need($startpoint) $need($endpoint)
      }
    }
  }

  # Shared at startpoints, where one buffer ahead of the fan-out serves every failing endpoint
  set shared_buffers 0
  foreach startpoint [array names start_need] {
    incr shared_buffers $start_need($startpoint)
  }

  # Slew nets over the revision's limit, one edit each, every mode at the slow corner
  set slew_nets {}
  foreach session $sessions {
    if { [string match slow_* $session] } {
      foreach row [read_table $out/$session/slew_nets.tsv] {
        lappend slew_nets [lindex $row 0]
      }
    }
  }
  set slew_edits [llength [lsort -unique $slew_nets]]

  set cells [figure fast_func cells]
  set cell_area [figure fast_func cell_area]
  set hold_area [figure fast_func hold_buffer_area]
  set budget [expr {int(floor(0.05 * $cells))}]
  set edits [expr {$swap_cells + $buffers + $slew_edits}]
  set edits_shared [expr {$swap_cells + $shared_buffers + $slew_edits}]
  set new_area [expr {$buffers * $buffer_area}]
  set share_before [expr {100.0 * $hold_area / $cell_area}]
  set share_after [expr {100.0 * ($hold_area + $new_area) / ($cell_area + $new_area)}]
  set share_shared [expr {100.0 * ($hold_area + $shared_buffers * $buffer_area) / ($cell_area + $shared_buffers * $buffer_area)}]

  report cells $cells
  report cell_area_um2 [format %.1f $cell_area]
  report slvt_share_pct [format %.1f [expr {100.0 * [figure fast_func slvt_cells] / $cells}]]
  report hold_endpoints_revision [array size need]
  report hold_worst_deficit_ps [format %.2f $worst_deficit]
  report hold_setup_bound_endpoints $setup_bound_endpoints
  report swap_endpoints $swap_endpoints
  report swap_cells $swap_cells
  report buffer_endpoints $buffer_endpoints
  report buffers_by_endpoint $buffers
  report buffers_shared_at_startpoints $shared_buffers
  report buffer_startpoints [array size start_need]
  report slew_edits $slew_edits
  report edits $edits
  report edits_shared $edits_shared
  report edit_budget $budget
  report edit_share_pct [format %.2f [expr {100.0 * $edits / $cells}]]
  report edit_share_shared_pct [format %.2f [expr {100.0 * $edits_shared / $cells}]]
  report hold_buffer_share_before_pct [format %.2f $share_before]
  report hold_buffer_share_after_pct [format %.2f $share_after]
  report hold_buffer_share_shared_pct [format %.2f $share_shared]
  report edits_fit [expr {$edits <= $budget ? "yes" : "no"}]
  report hold_buffers_fit [expr {$share_after < 8.0 ? "yes" : "no"}]
  close $summary
  puts "ESTIMATE SUMMARY DONE"
  exit 0
}

# Session of one corner and one mode
set level [setting REVISION_LEVEL]
set corner [setting REVISION_CORNER]
set mode [setting REVISION_MODE]
set out [setting REVISION_OUT]
set step [setting REVISION_HOLD_STEP]
set slew_limit [setting REVISION_SLEW_LIMIT]
set base_slew_limit [setting REVISION_BASE_SLEW_LIMIT]
set clock_slew_limit [setting REVISION_CLOCK_SLEW_LIMIT]
set samples [setting REVISION_SWAP_SAMPLES]
foreach name {REVISION_ODB REVISION_SPEF REVISION_SDC} {
  if { ![file exists [setting $name]] } {
    fail "no [setting $name]"
  }
}
file mkdir $out
set figures [open $out/figures.tsv w]
proc figure { name value } {
  puts $::figures "$name\t$value"
  puts "ESTIMATE $::corner $::mode $name $value"
}

read_db $::env(REVISION_ODB)
foreach library [setting REVISION_LIBS] {
  read_liberty $library
}

# The extraction is read before the SDC, whose port budgets take their reference register from the
# clock arrivals that they see, and again after it, as sign-off does, since an arrival asked for
# inside the SDC keeps each net's reduced model from before the SDC's loads.
read_spef $::env(REVISION_SPEF)
set ::clock_tree_built 1
cd [setting REVISION_PROJECT]
read_sdc $::env(REVISION_SDC)
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $::env(REVISION_SPEF)

# Drivers without parasitics, those that drive nothing aside
set annotation $out/unannotated.txt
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
  if { [llength $net] == 0 } {
    continue
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if { [llength $loads] } {
    incr unannotated
  }
}
close $stream
figure unannotated $unannotated
if { $unannotated } {
  fail "$unannotated loaded drivers without parasitics (see $annotation)"
}

# Layout figures
# Fill, decap and taps are left out and hold buffers found by name or HB master, as in measure_level.tcl.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set slvt_cells 0
set hold_area 0.0
set hold_instances {}
set buffer_instances {}
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
       || [string match FILLER* $name] || [string match DECAP* $name] } {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if { [string match *_SL $name] } {
    incr slvt_cells
  }
  if { [regexp {^(eco_)?hold[0-9]+$} [$inst getName]] || [regexp {^eco_rst_[a-z_]+_delay[0-9]+$} [$inst getName]]
       || [string match HB* $name] } {
    set hold_area [expr {$hold_area + $area}]
    lappend hold_instances $cell
  } elseif { $name eq "BUFx2_ASAP7_75t_R" } {
    lappend buffer_instances $cell
  }
}
if { $cells == 0 } {
  fail "no standard cells in $::env(REVISION_ODB)"
}
figure cells $cells
figure cell_area [format %.3f $cell_area]
figure slvt_cells $slvt_cells
figure hold_buffers [llength $hold_instances]
figure hold_buffer_area [format %.3f $hold_area]

# Hold buffer delay at this corner
# The early delay of the level's own hold buffers, input to output, in this session's timing. A
# level with fewer than ten of them is measured on its BUFx2_ASAP7_75t_R cells instead.
set hold_cells $hold_instances
if { [llength $hold_instances] < 10 } {
  set hold_instances $buffer_instances
}
set delays {}
set masters [dict create]
foreach cell $hold_instances {
  set input [get_pins -quiet -of_objects $cell -filter "direction == input"]
  set output [get_pins -quiet -of_objects $cell -filter "direction == output"]
  if { [llength $input] != 1 || [llength $output] != 1 } {
    continue
  }
  set times {}
  foreach pin [list $output $input] {
    foreach property {arrival_min_rise arrival_min_fall} {
      lappend times [get_property $pin $property]
    }
  }
  if { [lsearch -not -regexp $times {^-?[0-9]+(\.[0-9]*)?([eE][-+]?[0-9]+)?$}] >= 0
       || [tcl::mathfunc::max {*}[lmap time $times {expr {abs($time)}}]] > 1e6 } {
    continue
  }
  lassign $times output_rise output_fall input_rise input_fall
  set rise [expr {$output_rise - $input_rise}]
  set fall [expr {$output_fall - $input_fall}]
  if { $rise <= 0 || $fall <= 0 } {
    continue
  }
  lappend delays [expr {min($rise, $fall)}]
  dict incr masters [get_property $cell ref_name]
}
if { [llength $delays] == 0 } {
  fail "no timed hold buffer or BUFx2_ASAP7_75t_R to measure"
}
set common [lindex [lsort -stride 2 -index 1 -integer -decreasing $masters] 0]
set master [[ord::get_db] findMaster $common]
figure hold_buffer_master $common
figure hold_buffer_sampled [llength $delays]
figure hold_buffer_delay [format %.3f [median $delays]]
figure hold_buffer_area_each [format %.4f [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]]

# Hold endpoints under the given slack as endpoint {slack startpoint cells}, the worst path each
# A path end is read at once, since the timer frees it at its next search.
set registers [dict create]
foreach inst [all_registers] {
  dict set registers [get_full_name $inst] 1
}

proc hold_ends { below with_cells } {
  set ends [dict create]
  foreach path_end [find_timing_paths -path_delay min -slack_max $below -group_path_count 10000000 \
                      -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if { [dict exists $ends $endpoint] && [lindex [dict get $ends $endpoint] 0] <= $slack } {
      continue
    }
    set cells {}
    if { $with_cells } {
      set cells [path_cells $path_end]
    }
    dict set ends $endpoint [list $slack [get_full_name [get_property $path_end startpoint]] $cells]
  }
  return $ends
}

# Cells of an early path with their delay on it, registers and ports aside
proc path_cells { path_end } {
  set cells {}
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if { ![get_property $pin is_port] && [get_property $pin direction] eq "output" && $previous ne "" } {
      set inst [get_cells -of_objects $pin]
      if { ![dict exists $::registers [get_full_name $inst]] } {
        lappend cells [list [get_full_name $inst] [get_property $inst ref_name] [expr {$arrival - $previous}]]
      }
    }
    set previous $arrival
  }
  return $cells
}

proc hold_figures { prefix ends } {
  set tns 0.0
  set failing 0
  array set bins {0_5 0 5_10 0 10_20 0 over_20 0}
  dict for {endpoint entry} $ends {
    set slack [lindex $entry 0]
    if { $slack >= 0 } {
      continue
    }
    incr failing
    set tns [expr {$tns + $slack}]
    if { $slack >= -5 } {
      incr bins(0_5)
    } elseif { $slack >= -10 } {
      incr bins(5_10)
    } elseif { $slack >= -20 } {
      incr bins(10_20)
    } else {
      incr bins(over_20)
    }
  }
  figure ${prefix}_wns [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  set timer_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
  figure ${prefix}_tns [format %.2f $tns]
  figure ${prefix}_tns_timer [format %.2f $timer_tns]
  if { abs($tns - $timer_tns) > 0.05 } {
    fail "$prefix TNS by endpoint [format %.2f $tns] ps, by the timer [format %.2f $timer_tns] ps"
  }
  figure ${prefix}_failing $failing
  foreach bin {0_5 5_10 10_20 over_20} {
    figure ${prefix}_bin_$bin $bins($bin)
  }
}

# Hold at the base uncertainty
set base_ends [hold_ends $step 0]
hold_figures hold_base $base_ends

# Hold uncertainty raised by the step on every clock, from what the timer holds after the SDC
write_sdc -no_timestamp $out/base.sdc
set raised {}
set stream [open $out/base.sdc]
while { [gets $stream line] >= 0 } {
  if { [regexp {^set_clock_uncertainty .*-from} $line] || [regexp {^set_clock_uncertainty .*-to} $line] } {
    fail "an inter-clock uncertainty, which this estimate does not raise: $line"
  }
  if { [regexp {^set_clock_uncertainty -hold (\S+) (.*)$} $line -> value objects] } {
    regsub -all {\[get_clocks |\]|[{}]} $objects "" objects
    foreach clock $objects {
      dict set raised $clock [expr {$value + $step}]
    }
  }
}
close $stream
foreach clock [all_clocks] {
  set name [get_name $clock]
  if { ![dict exists $raised $name] } {
    fail "clock $name has no hold uncertainty in the SDC"
  }
  set_clock_uncertainty -hold [dict get $raised $name] $clock
  figure hold_uncertainty_$name [dict get $raised $name]
}

# Hold in the revision, with each failing endpoint's early path
set revision_ends [hold_ends 0 1]
hold_figures hold_revision $revision_ends
set moved 0
dict for {endpoint entry} $revision_ends {
  if { ![dict exists $base_ends $endpoint]
       || abs([lindex [dict get $base_ends $endpoint] 0] - $step - [lindex $entry 0]) > 0.01 } {
    incr moved
  }
}
figure hold_revision_not_base_less_step $moved

proc slower_twin { master } {
  if { [regsub {_SL$} $master {_L} twin] || [regsub {_L$} $master {_R} twin] } {
    if { [llength [get_lib_cells -quiet */$twin]] } {
      return $twin
    }
  }
  return ""
}

set paths [dict create]
dict for {endpoint entry} $revision_ends {
  dict set paths $endpoint [lindex $entry 2]
}

# Setup
set setup_ends [find_timing_paths -path_delay max -slack_max 0 -group_path_count 10000000 -endpoint_path_count 1]
set failing {}
foreach path_end $setup_ends {
  lappend failing [get_full_name [get_property $path_end endpoint]]
}
figure setup_wns [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
figure setup_tns [format %.2f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
figure setup_failing [llength [lsort -unique $failing]]

# Endpoints with less setup slack than the listing bound, for the swap estimate
set bound 100
set table [open $out/setup_tight.tsv w]
puts $table "# endpoint\tsetup_slack_ps, endpoints under $bound ps"
set listed [dict create]
foreach path_end [find_timing_paths -path_delay max -slack_max $bound -group_path_count 10000000 -endpoint_path_count 1] {
  set endpoint [get_full_name [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  if { ![dict exists $listed $endpoint] || $slack < [dict get $listed $endpoint] } {
    dict set listed $endpoint $slack
  }
}
dict for {endpoint slack} $listed {
  puts $table [format "%s\t%.2f" $endpoint $slack]
}
close $table
figure setup_listed_below $bound
figure setup_listed [dict size $listed]

# Slew by net, the worst pin of each
set worst [dict create]
set over_pins 0
# A port's own slew_max property gave its falling slew alone, so every pin is read by transition.
proc worst_slew { pin } {
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  if { ![string is double -strict $rise] || ![string is double -strict $fall] } {
    return ""
  }
  expr {max($rise, $fall)}
}

foreach pin [get_pins -hierarchical *] {
  set slew [worst_slew $pin]
  if { [string is double -strict $slew] && $slew > $slew_limit } {
    incr over_pins
    set net [get_nets -quiet -of_objects $pin]
    if { [llength $net] != 1 } {
      fail "no single net at [get_full_name $pin], slew $slew ps"
    }
    dict lappend worst [get_full_name $net] $slew
  }
}
foreach port [get_ports *] {
  set slew [worst_slew [sta::get_port_pin_error port $port]]
  if { [string is double -strict $slew] && $slew > $slew_limit } {
    incr over_pins
    set net [get_nets -quiet [get_full_name $port]]
    if { [llength $net] != 1 } {
      fail "no single net at the port [get_full_name $port], slew $slew ps"
    }
    dict lappend worst [get_full_name $net] $slew
  }
}
# Clock nets, from each clock's sources through every cell but registers and macros to the
# register clock pins. The timer's own is_clock flag leaves the tree's buffers out.
set clock_net [dict create]
set waiting {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if { [get_property $source is_port] } {
      lappend waiting [get_nets -quiet [get_full_name $source]]
    } else {
      lappend waiting [get_nets -quiet -of_objects $source]
    }
  }
}
while { [llength $waiting] } {
  set net [lindex $waiting 0]
  set waiting [lrange $waiting 1 end]
  if { [llength $net] != 1 || $net eq "NULL" || [dict exists $clock_net [get_full_name $net]] } {
    continue
  }
  dict set clock_net [get_full_name $net] 1
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -quiet -of_objects $load]
    if { [llength $cell] != 1 || $cell eq "NULL" || [get_property $cell is_macro] || (![get_property $cell is_clock_gate]
         && ([get_property $load is_register_clock] || [dict exists $registers [get_full_name $cell]])) } {
      continue
    }
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      lappend waiting [get_nets -quiet -of_objects $output]
    }
  }
}
figure clock_network_nets [dict size $clock_net]
dict for {name slews} $worst {
  dict set worst $name [tcl::mathfunc::max {*}$slews]
}
set table [open $out/slew_nets.tsv w]
puts $table "# net\tworst_slew_ps\tkind, nets over $slew_limit ps"
array set bins {110_120 0 120_130 0 130_150 0 over_150 0}
set data_nets 0
set data_worst 0.0
set clock_nets 0
set clock_worst 0.0
set base_over 0
dict for {name slew} $worst {
  if { [dict exists $clock_net $name] } {
    incr clock_nets
    set clock_worst [expr {max($clock_worst, $slew)}]
    puts $table [format "%s\t%.1f\tclock" $name $slew]
    if { $slew > $clock_slew_limit } {
      incr base_over
    }
    continue
  }
  incr data_nets
  set data_worst [expr {max($data_worst, $slew)}]
  puts $table [format "%s\t%.1f\tdata" $name $slew]
  if { $slew > $base_slew_limit } {
    incr base_over
  }
  if { $slew <= 120 } {
    incr bins(110_120)
  } elseif { $slew <= 130 } {
    incr bins(120_130)
  } elseif { $slew <= 150 } {
    incr bins(130_150)
  } else {
    incr bins(over_150)
  }
}
close $table
figure slew_data_nets $data_nets
figure slew_data_worst [format %.1f $data_worst]
foreach bin {110_120 120_130 130_150 over_150} {
  figure slew_data_bin_$bin $bins($bin)
}
figure slew_clock_nets $clock_nets
figure slew_clock_worst [format %.1f $clock_worst]
figure slew_over_base_limits $base_over

# The timer's own check at the revision's limit must find the same pins
set_max_transition $slew_limit [current_design]
report_check_types -max_slew -violators -max_count 10000000 > $out/slew_check.txt
set timer_pins 0
set stream [open $out/slew_check.txt]
while { [gets $stream line] >= 0 } {
  if { [string match *(VIOLATED)* $line] } {
    incr timer_pins
  }
}
close $stream
figure slew_pins $over_pins
figure slew_pins_timer $timer_pins
if { $timer_pins != $over_pins } {
  fail "$over_pins pins over $slew_limit ps by net, $timer_pins by the timer's check (see $out/slew_check.txt)"
}

# Clock figures of the top in the functional mode
proc arrivals { registers clock } {
  set values {}
  foreach inst $registers {
    foreach pin [get_pins -quiet -of_objects $inst] {
      if { [get_property $pin is_register_clock] && [lsearch -exact [lmap found [get_property $pin clocks] {get_name $found}] $clock] >= 0 } {
        lappend values [get_property $pin arrival_max_rise]
      }
    }
  }
  return $values
}

proc spread { name values } {
  if { [llength $values] == 0 } {
    fail "no registers in the group $name"
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  figure clock_${name}_registers [llength $values]
  figure clock_${name}_min_mean_max [format "%.1f/%.1f/%.1f" $low $mean $high]
  figure clock_${name}_skew [format %.1f [expr {$high - $low}]]
  return $mean
}

if { $level eq "koshi_ard" && $mode eq "func" } {

  # Port registers, as measure_level.tcl takes them
  source [file join [file dirname [file normalize [info script]]] .. flow scripts port_registers.tcl]
  set port_registers [port_register_instances]
  set port_registers [lmap inst $port_registers {
    expr {[get_property $inst ref_name] in {ard_lane ard_walk} ? [continue] : $inst}
  }]
  foreach clock {clk_core clk_reg} {
    spread port_$clock [arrivals $port_registers $clock]
  }

  # The packer's flops behind its clock gate, and its input registers on the free clock
  set gated {}
  set waiting [list [get_pins u_packer.u_clock_gate.u_icg/GCLK]]
  set seen [dict create]
  while { [llength $waiting] } {
    set pin [lindex $waiting 0]
    set waiting [lrange $waiting 1 end]
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      set inst [get_cells -of_objects $load]
      if { [dict exists $seen [get_full_name $inst]] } {
        continue
      }
      dict set seen [get_full_name $inst] 1
      if { [get_property $load is_register_clock] } {
        lappend gated $inst
      } elseif { [get_property $inst is_buffer] || [get_property $inst is_inverter] } {
        lappend waiting {*}[get_pins -quiet -of_objects $inst -filter "direction == output"]
      }
    }
  }
  set inputs [get_cells -quiet {u_packer.input_*}]
  set gated_mean [spread packer_gated [arrivals $gated clk_core]]
  set input_mean [spread packer_inputs [arrivals $inputs clk_core]]
  figure clock_packer_gated_less_inputs [format %.1f [expr {$gated_mean - $input_mean}]]
  set others [lmap inst [all_registers -edge_triggered] {
    expr {[dict exists $seen [get_full_name $inst]] ? [continue] : $inst}
  }]
  spread other_clk_core [arrivals $others clk_core]

  # Registers by block of the top, the packer's gated flops apart
  set blocks [dict create]
  foreach inst [all_registers -edge_triggered] {
    set name [get_full_name $inst]
    if { [get_property $inst ref_name] in {ard_lane ard_walk} } {
      continue
    }
    if { [dict exists $seen $name] } {
      set group u_packer_gated
    } elseif { ![regexp {^([^.]+)\.} $name -> group] } {
      set group top
    }
    dict lappend blocks $group $inst
  }
  dict for {group instances} $blocks {
    foreach clock {clk_core clk_reg} {
      set values [arrivals $instances $clock]
      if { [llength $values] } {
        spread branch_${group}_$clock $values
      }
    }
  }

  # Hold buffers by the block of the registers that they feed, the packer's entries apart
  if { $corner eq "fast" } {
    set fed [dict create]
    foreach cell $hold_cells {
      set output [get_pins -of_objects $cell -filter "direction == output"]
      set ends [lmap end [get_fanout -from $output -flat -endpoints_only -only_cells] {get_full_name $end}]
      if { [lsearch -glob $ends u_packer.u_buffer.entries*] >= 0 } {
        set group u_packer_entries
      } elseif { ![llength $ends] || ![regexp {^([^.]+)\.} [lindex $ends 0] -> group] } {
        set group top
      }
      dict incr fed $group
    }
    dict for {group count} $fed {
      figure hold_buffers_feeding_$group $count
    }
  }
}

# Swap gain
# A sample of the failing paths' cells goes one Vt slower, one at a time, and the endpoint's hold
# slack is read again. The gain is the slack gained over the cell's delay on the path.
set gains [dict create SL {} L {}]
set tried {}
dict for {endpoint cells} $paths {
  foreach cell $cells {
    lassign $cell inst master delay
    set twin [slower_twin $master]
    if { $twin eq "" || $inst in $tried || $delay <= 0.5 || [llength $tried] >= $samples } {
      continue
    }
    lappend tried $inst
    set end_object [get_ports -quiet $endpoint]
    if { [llength $end_object] == 0 } {
      set end_object [get_pins $endpoint]
    }
    set before [get_property $end_object slack_min]
    replace_cell [get_cells $inst] [lindex [get_lib_cells */$twin] 0]
    set after [get_property $end_object slack_min]
    replace_cell [get_cells $inst] [lindex [get_lib_cells */$master] 0]
    regexp {_(SL|L)$} $master -> vt
    dict lappend gains $vt [expr {($after - $before) / $delay}]
  }
}
foreach vt {SL L} {
  set values [dict get $gains $vt]
  figure swap_gain_${vt}_sampled [llength $values]
  if { [llength $values] } {
    set fraction($vt) [median $values]
    figure swap_gain_${vt}_fraction [format %.3f $fraction($vt)]
  } else {
    set fraction($vt) 0.0
    figure swap_gain_${vt}_fraction none
  }
}

# Hold that swaps can add by endpoint, and the fewest swaps that cover its deficit
set table [open $out/hold_revision.tsv w]
puts $table "# endpoint\tslack_ps\tdeficit_ps\tstartpoint\tswap_capacity_ps\tswaps"
dict for {endpoint entry} $revision_ends {
  lassign $entry slack startpoint
  set deficit [expr {-$slack}]
  set offers {}
  foreach cell [dict get $paths $endpoint] {
    lassign $cell inst master delay
    if { [regexp {_(SL|L)$} $master -> vt] && [slower_twin $master] ne "" } {
      lappend offers [expr {$delay * $fraction($vt)}]
    }
  }
  set capacity 0.0
  set swaps "-"
  set count 0
  foreach offer [lsort -real -decreasing $offers] {
    set capacity [expr {$capacity + $offer}]
    incr count
    if { $swaps eq "-" && $capacity >= $deficit } {
      set swaps $count
    }
  }
  puts $table [format "%s\t%.2f\t%.2f\t%s\t%.2f\t%s" $endpoint $slack $deficit $startpoint $capacity $swaps]
}
close $table

close $figures
puts "ESTIMATE SESSION DONE"
