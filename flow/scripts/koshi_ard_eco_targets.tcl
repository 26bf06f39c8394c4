# ECO edits of the routed top, sourced by flow/scripts/top_eco.tcl after the final extraction
# is read for each corner. The misses that they answer are those of the first sign-off run on
# build/koshi_ard/results/6_final.odb (run H, runs/koshi_ard_route.rst, "ECO"):
#   clocks      port registers of clk_core up to 77 ps after their mean (limit 55.6 ps), all on
#               two leaves of one trunk net whose far end sees 270 ps of slew; in shift mode the
#               register domain 640 ps late, behind the tree builder's delay chain on the clock
#               mux's test input
#   electrical  73 pins over 150 ps: the test_mode port net (no buffer, case analysis kept the
#               flow's repair off it), four clock trunk nets, a few long data nets
#   slack       hold at FF -10.3 ps inside the packer (its gated branch 105 ps after the input
#               registers), setup at SS -3.8 ps from m_axis_tready, shift-mode hold and removal
#               behind the late register domain
# Each edit names its cells, so that the ECO repeats exactly on the same database.

set eco_block [ord::get_db_block]

proc eco_inst { name } {
  set inst [$::eco_block findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 980 "ECO: no instance $name."
  }
  return $inst
}

proc eco_location { inst } {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc microns { dbu } {
  expr {$dbu / double([$::eco_block getDbUnitsPerMicron])}
}

# Loads of a net whose slew at the slow corner is at least a share of the worst load's
proc eco_far_loads { net share } {
  set loads {}
  set worst 0.0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set slew [get_property $pin slew_max_rise]
    lappend loads [list $pin $slew]
    set worst [expr {max($worst, $slew)}]
  }
  set far {}
  foreach load $loads {
    if { [lindex $load 1] >= $share * $worst } {
      lappend far [lindex $load 0]
    }
  }
  list $worst $far
}

# A buffer ahead of a net's far loads only: at their centre for a clock trunk, whose load is
# mostly the leaf buffers' pins, and half-way from the driver for a data net, whose load is
# mostly wire
set eco_split_count 0
proc eco_split { net cell share where } {
  lassign [eco_far_loads $net $share] worst far
  if { [llength $far] == 0 } {
    return
  }
  set x 0.0
  set y 0.0
  foreach pin $far {
    lassign [eco_location [[sta::sta_to_db_pin $pin] getInst]] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set x [expr {$x / [llength $far]}]
  set y [expr {$y / [llength $far]}]
  if { $where eq "half-way" } {
    set driver [sta::sta_to_db_pin [get_pins -of_objects $net -filter "direction == output"]]
    lassign [eco_location [$driver getInst]] dx dy
    set x [expr {($x + $dx) / 2.0}]
    set y [expr {($y + $dy) / 2.0}]
  }
  set x [microns $x]
  set y [microns $y]
  set name eco_split_$::eco_split_count
  incr ::eco_split_count
  insert_buffer -buffer_cell $cell -load_pins $far -location [list $x $y] -buffer_name $name -net_name $name
  utl::info FLW 981 [format "ECO: %s (%s) at (%.1f, %.1f) ahead of %d loads of %s, worst slew %.1f ps." \
    $name $cell $x $y [llength $far] [get_full_name $net] $worst]
}

# 1. Clock mux test input. The tree builder took the mux's test input for one more macro sink and
# hung it behind 16 BUFx24 (delaybuf_3 to delaybuf_18, 680 ps), so in shift mode the register
# domain came 640 ps after the core domain's mean. The test input now takes the clock where the
# divider flop takes it, the clk_core port net, through two BUFx4 that stand for the divider's
# clock-to-output, and the chain goes.
set mux_pin [[eco_inst _50589_] findITerm A1]
$mux_pin disconnect
$mux_pin connect [[[eco_inst {u_clock_div.divided$_DFF_P_}] findITerm CLK] getNet]
set removed 0
for { set index 3 } { $index <= 18 } { incr index } {
  set inst [eco_inst delaybuf_${index}_clk_core]
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if { [llength [$output getITerms]] == 0 } {
    odb::dbNet_destroy $output
  }
  incr removed
}
for { set index 3 } { $index <= 18 } { incr index } {
  set net [$eco_block findNet delaynet_${index}_clk_core]
  if { $net ne "NULL" && [llength [$net getITerms]] == 0 } {
    odb::dbNet_destroy $net
  }
}
utl::info FLW 982 "ECO: clock mux test input on the clk_core port net, $removed delay buffers removed."
for { set index 0 } { $index < 2 } { incr index } {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins _50589_/A1] \
    -buffer_name eco_test_clock_$index -net_name eco_test_clock_$index
}

# 2. clk_reg against clk_core. On the final extraction the register domain's mean arrival is
# 70 ps ahead of the core domain's at SS (the flow's estimate at the tree was -7 ps). Four BUFx4
# at the root of the clk_reg tree, about 16 ps each at SS, bring it to within a few ps.
for { set index 0 } { $index < 4 } { incr index } {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins clkbuf_0_clk_reg/A] \
    -buffer_name eco_register_delay_$index -net_name eco_register_delay_$index
}
utl::info FLW 983 "ECO: 4 BUFx4 at the root of clk_reg."

# 3. Packer clock gate. Of the two BUFx4 ahead of the gate, the first takes 61 ps at SS and 41 ps
# at FF on the final extraction (the flow's estimate for both was 7.7 ps), and the gated branch
# came 105 ps after the packer's input registers at FF. Without it the branch comes about 8 ps
# ahead of the core domain's mean at both corners.
set gate_buffer [eco_inst clkbuf_gate_delay_012086]
set gate_input [[$gate_buffer findITerm A] getNet]
set gate_output [[$gate_buffer findITerm Y] getNet]
set next_pin [[eco_inst clkbuf_gate_delay_112087] findITerm A]
odb::dbInst_destroy $gate_buffer
$next_pin disconnect
$next_pin connect $gate_input
odb::dbNet_destroy $gate_output
utl::info FLW 984 "ECO: first delay buffer ahead of the packer's clock gate removed."

# 4. test_mode. The port has no buffer, since the flow's repair skips a net under case analysis,
# and its 230 um of wire reached 574 ps of slew. Three buffers: one beside the port for the
# south strip and lane 0, one in the spine for lane 1 and the walk, one for lanes 2 and 3 and the
# register reset's bypass.
insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R \
  -load_pins [get_pins {u_lane2/test_mode u_lane3/test_mode _50601_/B _50602_/A1}] \
  -location {66.0 195.0} -buffer_name eco_test_mode_2 -net_name eco_test_mode_2
insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R \
  -load_pins [get_pins {u_lane1/test_mode u_walk/test_mode eco_test_mode_2/A}] \
  -location {66.0 88.0} -buffer_name eco_test_mode_1 -net_name eco_test_mode_1
insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R \
  -load_pins [get_pins {u_lane0/test_mode _50587_/A eco_test_mode_1/A}] \
  -location {33.0 4.0} -buffer_name eco_test_mode_0 -net_name eco_test_mode_0
utl::info FLW 985 "ECO: test_mode buffered by 3 BUFx6f."

# 5. Long nets over the slew limit at SS on the final extraction: clock trunks get a BUFx24 at
# the centre of their far loads, those within 80% of the worst load's slew, and data nets a
# BUFx6f half-way to them.
set split_clock {}
set split_data {}
foreach net [get_nets *] {
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if { [llength $drivers] != 1 } {
    continue
  }
  set worst 0.0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
  }
  if { $worst <= 140.0 } {
    continue
  }
  if { [string match clknet_* [get_full_name $net]] } {
    lappend split_clock $net
  } else {
    lappend split_data $net
  }
}
foreach net $split_clock {
  eco_split $net BUFx24_ASAP7_75t_R 0.8 centre
}
foreach net $split_data {
  eco_split $net BUFx6f_ASAP7_75t_L 0.8 half-way
}

# 6. Setup at SS, m_axis_tready into the output slice: the OR3x4 on the path (114 ps in RVT)
# becomes LVT in its own footprint.
replace_cell _39068_ OR3x4_ASAP7_75t_L
utl::info FLW 986 "ECO: _39068_ to OR3x4_ASAP7_75t_L."
