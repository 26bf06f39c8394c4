# Hold step of the top's ECO, on the clock step's extracted database (ECO_STEP=hold): data nets
# over 130 ps of slew, clk_reg against clk_core, port registers far from their clock's mean,
# shift-mode removal from the reset pins, and hold endpoint by endpoint. Clock nets are not split
# here: the figures were timed on them. The shared procedures are in koshi_ard_eco_common.tcl.
source $::env(PROJECT_DIR)/flow/scripts/koshi_ard_eco_common.tcl

# The clock step places a data net's split half-way to the centre of its far loads' instances,
# which for a partition's pin is the middle of the partition: on run J its split of the net into
# the walk's scan_in[3] pin went to (75.7, 121.8), legalized beside the walk, 152 um short of the
# pin at its north-west corner (the setup miss of that port path). The hold step measures to the
# pins themselves. The clock step keeps its own placement, with which its database was built.
proc eco_pin_location { pin } {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc eco_split { net cell share where } {
  if { [dict exists $::eco_setup_nets [get_full_name $net]] } {
    set cell BUFx12f_ASAP7_75t_SL
  }
  lassign [eco_far_loads $net $share] worst far
  if { [llength $far] == 0 } {
    return
  }
  set x 0.0
  set y 0.0
  foreach pin $far {
    lassign [eco_pin_location $pin] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set x [expr {$x / [llength $far]}]
  set y [expr {$y / [llength $far]}]
  if { $where eq "half-way" } {
    lassign [eco_pin_location [get_pins -of_objects $net -filter "direction == output"]] dx dy
    set x [expr {($x + $dx) / 2.0}]
    set y [expr {($y + $dy) / 2.0}]
  }
  set x [microns $x]
  set y [microns $y]
  set name eco_split_$::eco_step$::eco_split_count
  incr ::eco_split_count
  insert_buffer -buffer_cell $cell -load_pins $far -location [list $x $y] -buffer_name $name -net_name $name
  utl::info FLW 981 [format "ECO: %s (%s) at (%.1f, %.1f) ahead of %d loads of %s, worst slew %.1f ps." \
    $name $cell $x $y [llength $far] [get_full_name $net] $worst]
}

# Setup into a partition's pin. The measure lists the slow corner's setup endpoints under 0 ps with
# the cells that drive each one's worst path. Its port paths are timed from the SDC's clock edge,
# where sign-off counts from the port registers' mean, so its slacks on them differ from sign-off's
# (on run J's clock step, scan_in[11] into the walk's scan_in[3] pin: -0.8 ps here, -29.8 ps at
# sign-off after the hold step), but the paths are the same. On each path that ends at a
# partition's input pin, every buffer goes to SLVT one drive up, and a split of one of its nets is
# a BUFx12f SLVT. On run J that path runs 330 um, from the scan_in[11] port on the south edge to the
# walk's north-west corner.
if { ![info exists ::eco_setup(slow,func)] } {
  utl::error FLW 977 "ECO: $::env(ECO_MEASURE) gives no eco_setup(slow,func)."
}
set block_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if { [$master isBlock] } {
      lappend block_masters [$master getName]
    }
  }
}
set upsize {BUFx2 BUFx4 BUFx3 BUFx4 BUFx4 BUFx6f BUFx4f BUFx6f BUFx5 BUFx6f BUFx6f BUFx12f BUFx8 BUFx12f
            BUFx10 BUFx12f BUFx12 BUFx16f BUFx12f BUFx16f BUFx16f BUFx24 BUFx24 BUFx24}
set eco_setup_nets [dict create]
set setup_resized 0
foreach end $::eco_setup(slow,func) {
  lassign $end pin slack cells
  set load [get_pins -quiet $pin]
  if { [llength $load] != 1 || [get_property [get_cells -of_objects $load] ref_name] ni $block_masters } {
    continue
  }
  foreach name $cells {
    if { [string first {[} $name] >= 0 } {
      continue
    }
    set inst [get_cells -quiet $name]
    if { [llength $inst] != 1 || ![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(R|L|SL)$} [get_property $inst ref_name] -> size vt] } {
      continue
    }
    dict set eco_setup_nets [get_full_name [get_nets -of_objects [get_pins $name/Y]]] 1
    set target [dict get $upsize $size]_ASAP7_75t_SL
    replace_cell $inst $target
    incr setup_resized
  }
  utl::info FLW 976 [format "ECO: setup into %s at %.2f ps in the measure; buffers of its path to SLVT one drive up." $pin $slack]
}
utl::info FLW 975 "ECO: $setup_resized buffers resized on setup paths into partition pins."

eco_long_nets

# 4. clk_reg against clk_core at the port registers (the plan's bar: the mean arrivals within 30 ps
# at each corner, as scripts/measure_level.sh reads them), from scripts/top_eco_measure.sh's figures
# on this step's input, which count the same registers (flow/scripts/port_registers.tcl). The tree's
# script sets the number of BUFx4 at the clk_reg root from placement estimates
# (clkbuf_register_delay_*). Here BUFx4 are added at the root, nearest its loads, and BUFx2 ahead of
# them, or the tree's buffers taken out, in the mix that brings the worse of the two corners closest
# to zero; a change must gain at least 5 ps on the worse corner. The steps are the measure's, tried
# on the same database in the same order: the first BUFx4, each further BUFx4, each BUFx2. A buffer
# taken out is counted as a further BUFx4.
lassign [clk_reg_root] root_net root_buffers
# The tree's script may also have put BUFx4 ahead of the divider flop, for its shift-mode skew
# (clkbuf_divider_delay_*); they delay clk_reg as much, and come out after the root's
set divider_buffers {}
set divider_net [get_nets -of_objects [get_pins {u_clock_div.divided$_DFF_P_/CLK}]]
while { 1 } {
  set driver [get_pins -quiet -of_objects $divider_net -filter "direction == output"]
  if { [llength $driver] != 1 || ![string match clkbuf_divider_delay_* [get_full_name [get_cells -of_objects $driver]]] } {
    break
  }
  set buffer [get_cells -of_objects $driver]
  lappend divider_buffers [get_full_name $buffer]
  set divider_net [get_nets -of_objects [get_pins [get_full_name $buffer]/A]]
}
set removable [concat $root_buffers $divider_buffers]
proc root_added { corner count small } {
  lassign [set ::eco_root_steps($corner)] first further trim
  if { $count <= 0 } {
    return [expr {$count * $further}]
  }
  expr {$first + ($count - 1) * $further + $small * $trim}
}
set best_count 0
set best_small 0
set best_offset [expr {max(abs($::eco_offset(slow)), abs($::eco_offset(fast)))}]
for { set count [expr {-[llength $removable]}] } { $count <= 6 } { incr count } {
  foreach small {0 1 2} {
    if { $count <= 0 && $small > 0 } {
      continue
    }
    set slow [expr {$::eco_offset(slow) + [root_added slow $count $small]}]
    set fast [expr {$::eco_offset(fast) + [root_added fast $count $small]}]
    set worse [expr {max(abs($slow), abs($fast))}]
    if { $worse < $best_offset - 5.0 } {
      set best_count $count
      set best_small $small
      set best_offset $worse
    }
  }
}
utl::info FLW 983 [format "ECO: clk_reg %+.1f ps at SS and %+.1f ps at FF from clk_core at the port registers, %d root and %d divider buffers; %+d BUFx4 and %d BUFx2 expected to give %+.1f ps at SS and %+.1f ps at FF." \
  $::eco_offset(slow) $::eco_offset(fast) [llength $root_buffers] [llength $divider_buffers] $best_count $best_small \
  [expr {$::eco_offset(slow) + [root_added slow $best_count $best_small]}] \
  [expr {$::eco_offset(fast) + [root_added fast $best_count $best_small]}]]
set loads [get_pins -of_objects $root_net -filter "direction == input"]
for { set index 0 } { $index < $best_count } { incr index } {
  set loads [get_pins [eco_buffer BUFx4_ASAP7_75t_R $loads -buffer_name eco_register_delay -net_name eco_register_delay]/A]
}
for { set index 0 } { $index < $best_small } { incr index } {
  set loads [get_pins [eco_buffer BUFx2_ASAP7_75t_R $loads -buffer_name eco_register_trim -net_name eco_register_trim]/A]
}
if { $best_count < 0 } {
  foreach name [lrange $removable 0 [expr {-$best_count - 1}]] {
    eco_remove_buffer [eco_inst $name]
  }
}

# Hold figures of both modes at the fast and typical corners, by endpoint: the largest lack
# against each session's margin, and the reset pin that starts it, if any
set margins {fast 5.0 typ 3.0}
set lacks [dict create]
set starts [dict create]
set reset_lacks [dict create rst_core_n 0.0 rst_reg_n 0.0]
# Shift-mode endpoints are read for paths from input ports only (the reset pins among them): on
# run I the measure's shift sessions found far more and far worse misses than sign-off (worst
# -150 ps against -85 ps removal and -51 ps hold at FF), so the others are not buffered one by one.
# An input's budget counts from the mean arrival of the port registers, which this step's own
# edits move: run J's hold step left scan_en 7.1 ps short at 8 scan-enable pins that the measure
# had within 5 ps of its margin, and m_axis_tready 1.6 ps short, so these endpoints get 10 ps more.
foreach corner {fast typ} {
  foreach mode {func shift} {
    foreach end [set ::eco_hold($corner,$mode)] {
      lassign $end pin slack start
      set from_port [expr {[llength [get_ports -quiet $start]] > 0}]
      if { $mode eq "shift" && !$from_port } {
        continue
      }
      set lack [expr {[dict get $margins $corner] - $slack}]
      if { $mode eq "shift" && ![dict exists $reset_lacks $start] } {
        set lack [expr {$lack + 10.0}]
      }
      if { [dict exists $reset_lacks $start] } {
        if { $corner eq "fast" } {
          dict set reset_lacks $start [expr {max([dict get $reset_lacks $start], $lack)}]
        }
        continue
      }
      set key [list $pin $corner]
      if { ![dict exists $lacks $key] || [dict get $lacks $key] < $lack } {
        dict set lacks $key $lack
        dict set starts $key $start
      }
    }
  }
}

# Port registers as sign-off counts them for its port skew: scripts/measure_level.sh's, and the
# flops on scan_in and scan_out as well (run J's hold step met the skew at the functional port
# registers, and sign-off found the last flop of a scan chain, ahead of scan_out[3], 87 ps early)
proc eco_sign_off_port_registers {} {
  set registers [dict create]
  foreach inst [eco_port_registers] {
    dict set registers [get_full_name $inst] $inst
  }
  set inputs [get_ports -quiet scan_in*]
  set outputs [get_ports -quiet scan_out*]
  foreach inst [concat [get_fanout -from $inputs -flat -endpoints_only -only_cells] \
                       [get_fanin -to $outputs -flat -startpoints_only -only_cells]] {
    dict set registers [get_full_name $inst] $inst
  }
  # Partitions and memories are left out, as the skew is the top's own registers'
  set blocks [block_masters]
  set own {}
  foreach inst [dict values $registers] {
    if { [get_property $inst ref_name] ni $blocks } {
      lappend own $inst
    }
  }
  return $own
}

# 5. Port registers far from their clock's mean (sign-off's port skew: 5% of the period, 55.6 ps,
# from the mean of the clock's port registers). One 45 ps or more early at SS in this session gets
# BUFx4 ahead of its clock pin, as many as bring it nearest the mean (31 ps at SS and 16 ps at FF
# each, from run J's extraction, at most 3), and its data pins are owed the FF delay as hold: the
# largest lack is added to the endpoint's own, from this session's slack.
set ss4 31.0
set ff4 16.0
set port_arrivals [dict create]
foreach inst [eco_sign_off_port_registers] {
  foreach pin [get_pins -of_objects $inst] {
    if { ![get_property $pin is_register_clock] } {
      continue
    }
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    dict lappend port_arrivals $clock [list $pin [get_property $pin arrival_max_rise]]
  }
}
set skew_count 0
dict for {clock entries} $port_arrivals {
  set values [lmap entry $entries {lindex $entry 1}]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  foreach entry $entries {
    lassign $entry pin arrival
    set early [expr {$mean - $arrival}]
    if { $early < 45.0 } {
      continue
    }
    set count [expr {min(3, max(1, int(round($early / $ss4))))}]
    set inst [get_cells -of_objects $pin]
    set clock_pin $pin
    for { set index 0 } { $index < $count } { incr index } {
      set clock_pin [get_pins [eco_buffer BUFx4_ASAP7_75t_R $clock_pin -buffer_name eco_port_delay -net_name eco_port_delay]/A]
      incr skew_count
    }
    foreach data [get_pins -of_objects $inst -filter "direction == input && is_register_clock == 0"] {
      set slack [get_property $data slack_min]
      if { $slack eq "" || $slack > 1e20 } {
        continue
      }
      set lack [expr {[dict get $margins fast] + $count * $ff4 - $slack}]
      set key [list [get_full_name $data] fast]
      if { $lack > 0 && (![dict exists $lacks $key] || [dict get $lacks $key] < $lack) } {
        dict set lacks $key $lack
        dict set starts $key ""
      }
    }
    utl::info FLW 982 [format "ECO: %s %.1f ps before the mean of %s's port registers at SS; %d BUFx4 ahead of its clock pin." \
      [get_full_name $inst] $early $clock $count]
  }
}
utl::info FLW 979 "ECO: $skew_count BUFx4 ahead of port registers' clock pins."

# 6. Reset pins in shift mode. The tester drives rst_core_n and rst_reg_n like data, and they
# reach the reset synchronizers too early for removal, because those flops are clocked well after
# the mean arrival that the budget counts from. BUFx2 after the pin's input buffer delay every
# load at once: about 9.5 ps each at FF (on run J's first ECO 8 of them took the removal miss from
# -96.2 ps to -8.1 ps, and in its hold step 9 took -93.7 ps to -6.3 ps). In the functional mode the
# pins are asynchronous, bounded at one core period.
foreach port {rst_core_n rst_reg_n} {
  set lack [dict get $reset_lacks $port]
  if { $lack <= 0.0 } {
    continue
  }
  set count [expr {int(ceil($lack / 9.5))}]
  set input_loads [get_pins -of_objects [get_nets $port] -filter "direction == input"]
  if { [llength $input_loads] != 1 } {
    utl::error FLW 995 "ECO: $port has [llength $input_loads] loads, not one input buffer."
  }
  set input_buffer [get_full_name [get_cells -of_objects $input_loads]]
  set loads [get_pins -of_objects [get_nets -of_objects [get_pins $input_buffer/Y]] -filter "direction == input"]
  for { set index 0 } { $index < $count } { incr index } {
    set delay [eco_buffer BUFx2_ASAP7_75t_R $loads -buffer_name eco_${port}_delay -net_name eco_${port}_delay]
    set loads [get_pins $delay/A]
  }
  utl::info FLW 987 [format "ECO: %d BUFx2 after %s's input buffer %s, %.1f ps short at FF." $count $port $input_buffer $lack]
}

# 7. Hold, at the startpoint where endpoints share one, then by endpoint. Each endpoint short of
# its margin needs BUFx2 ahead of it, as many as the worse corner asks (about 9 ps each at FF and
# 13 ps at TT with their wire: on run J's first ECO the hold buffers ahead of the packer's entries
# took 11.5 to 12.3 ps each at FF, and with 10 ps counted in its hold step two endpoints were left
# 1.1 ps short). Where one register starts the worst path of two or more such
# endpoints (on run J each of the packer's input registers feeds six buffer entries), the number
# that all of them need goes once after that register's output, if its setup slack spares 30 ps a
# buffer, and each endpoint gets the rest, or what its worst path from any other start needs, read
# in this session. An endpoint is left alone when its setup slack can't spare 30 ps a buffer, or
# when it is a port.
set steps {fast 9.0 typ 13.0}
set counts [dict create]
set count_starts [dict create]
dict for {key lack} $lacks {
  lassign $key pin corner
  set count [expr {int(ceil($lack / [dict get $steps $corner]))}]
  if { ![dict exists $counts $pin] || [dict get $counts $pin] < $count } {
    dict set counts $pin $count
    dict set count_starts $pin [dict get $starts $key]
  }
}
set by_start [dict create]
dict for {pin start} $count_starts {
  dict lappend by_start $start $pin
}
set shared_count 0
set shared_starts 0
dict for {start ends} $by_start {
  if { $start eq "" || [llength $ends] < 2 || [llength [get_ports -quiet $start]] || [llength [get_pins -quiet $start]] == 0 } {
    continue
  }
  set need [tcl::mathfunc::min {*}[lmap end $ends {dict get $counts $end}]]
  if { $need <= 0 } {
    continue
  }
  set setup [get_property [get_pins $start] slack_max]
  if { $setup < 30.0 * $need } {
    continue
  }
  # What each endpoint needs from its other starts, from this session's paths, before the edit
  set other_counts [dict create]
  foreach end $ends {
    set other 0
    foreach path [find_timing_paths -path_delay min -to [get_pins $end] -group_path_count 8 -endpoint_path_count 8] {
      if { [get_full_name [get_property $path startpoint]] eq $start } {
        continue
      }
      set lack [expr {[dict get $margins fast] - [get_property $path slack]}]
      set other [expr {max($other, int(ceil($lack / [dict get $steps fast])))}]
    }
    dict set other_counts $end $other
  }
  set driver [get_pins $start]
  set loads [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
  for { set index 0 } { $index < $need } { incr index } {
    set buffer [eco_buffer BUFx2_ASAP7_75t_R $loads -buffer_name eco_hold -net_name eco_hold]
    set loads [get_pins $buffer/A]
    incr shared_count
  }
  incr shared_starts
  foreach end $ends {
    dict set counts $end [expr {max([dict get $counts $end] - $need, [dict get $other_counts $end])}]
  }
}
utl::info FLW 978 "ECO: $shared_count hold buffers after $shared_starts startpoints shared by two or more endpoints."
set hold_count 0
set hold_pins 0
dict for {name count} $counts {
  if { $count <= 0 } {
    continue
  }
  if { [llength [get_ports -quiet $name]] } {
    utl::warn FLW 996 "ECO: output port $name is short of hold, and no buffer goes ahead of a port."
    continue
  }
  if { $count > 8 } {
    utl::warn FLW 997 "ECO: $name needs $count hold buffers; 8 are put in."
    set count 8
  }
  set setup [get_property [get_pins $name] slack_max]
  if { $setup < 30.0 * $count } {
    utl::warn FLW 990 [format "ECO: %s needs %d hold buffers, but has only %.1f ps of setup." $name $count $setup]
    continue
  }
  set loads [get_pins $name]
  for { set index 0 } { $index < $count } { incr index } {
    set loads [get_pins [eco_buffer BUFx2_ASAP7_75t_R $loads -buffer_name eco_hold -net_name eco_hold]/A]
    incr hold_count
  }
  incr hold_pins
}
utl::info FLW 988 "ECO: $hold_count hold buffers on $hold_pins endpoints, $shared_count after shared startpoints."
