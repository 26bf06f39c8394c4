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
# A first round of these edits (four BUFx4 at the clk_reg root, two on the mux's test input, the
# packer gate's first buffer removed without a replacement, three test_mode buffers) was routed
# and signed off again (build/koshi_ard/eco, run H ECO 1): the electrical and shift-mode misses
# mostly went, and its figures set the amounts used here. Each edit names its cells, so that the
# ECO repeats exactly on the same database.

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

# insert_buffer appends a number to the names that it is given: the new buffer is found as the
# driver of its first load
proc eco_buffer { cell loads args } {
  insert_buffer -buffer_cell $cell -load_pins $loads {*}$args
  set net [get_nets -of_objects [lindex $loads 0]]
  get_full_name [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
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
# divider flop takes it, the clk_core port net, through one BUFx4 that stands for most of the
# divider's clock-to-output (38 ps at SS in the first round, where two took 76), and the chain goes.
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
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins _50589_/A1] \
  -buffer_name eco_test_clock_0 -net_name eco_test_clock_0

# 2. clk_reg against clk_core. On the final extraction the register domain's mean arrival is
# 70 ps ahead of the core domain's at SS (the flow's estimate at the tree was -7 ps). A BUFx4 at
# the root of the clk_reg tree takes 33 to 37 ps at SS there (four took 139 ps in the first round
# and put clk_reg 75 ps late), so two bring it to within a few ps.
for { set index 0 } { $index < 2 } { incr index } {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins clkbuf_0_clk_reg/A] \
    -buffer_name eco_register_delay_$index -net_name eco_register_delay_$index
}
utl::info FLW 983 "ECO: 2 BUFx4 at the root of clk_reg."

# 3. Packer clock gate. Of the two BUFx4 ahead of the gate, the first takes 61 ps at SS and 41 ps
# at FF on the final extraction (the flow's estimate for both was 7.7 ps), because its input comes
# at the end of a long trunk wire, and the gated branch came 105 ps after the packer's input
# registers at FF. Removed alone (first round), it left the packer's port registers 8 to 39 ps
# ahead of the port registers' mean at SS, against 31 to 51 ps after it for the rest. A BUFx4
# between the remaining buffer and the gate, on a short wire, adds about 33 ps at SS and centres
# the port registers (estimate on the first round's extraction: -37 to +31 ps).
set gate_buffer [eco_inst clkbuf_gate_delay_012086]
set gate_input [[$gate_buffer findITerm A] getNet]
set gate_output [[$gate_buffer findITerm Y] getNet]
set next_pin [[eco_inst clkbuf_gate_delay_112087] findITerm A]
odb::dbInst_destroy $gate_buffer
$next_pin disconnect
$next_pin connect $gate_input
odb::dbNet_destroy $gate_output
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins u_packer.u_clock_gate.u_icg/CLK] \
  -buffer_name eco_gate_delay -net_name eco_gate_delay
utl::info FLW 984 "ECO: first delay buffer ahead of the packer's clock gate replaced by one beside the gate."

# 4. test_mode. The port has no buffer, since the flow's repair skips a net under case analysis,
# and its 230 um of wire reached 574 ps of slew. Buffers: one beside the port for the south strip
# and lane 0, one in the spine for lane 1 and the walk, one for lanes 2 and 3 and the register
# reset's bypass, and one half-way ahead of each of the last two (their inputs, 110 um from the
# buffer before, still saw 406 and 430 ps in the first round).
set north [eco_buffer BUFx6f_ASAP7_75t_R [get_pins {u_lane2/test_mode u_lane3/test_mode _50601_/B _50602_/A1}] \
  -location {66.0 195.0} -buffer_name eco_test_mode_2 -net_name eco_test_mode_2]
set north_feed [eco_buffer BUFx6f_ASAP7_75t_R [get_pins $north/A] \
  -location {66.0 141.0} -buffer_name eco_test_mode_12 -net_name eco_test_mode_12]
set middle [eco_buffer BUFx6f_ASAP7_75t_R [get_pins [list u_lane1/test_mode u_walk/test_mode $north_feed/A]] \
  -location {66.0 88.0} -buffer_name eco_test_mode_1 -net_name eco_test_mode_1]
set middle_feed [eco_buffer BUFx6f_ASAP7_75t_R [get_pins $middle/A] \
  -location {50.0 46.0} -buffer_name eco_test_mode_01 -net_name eco_test_mode_01]
eco_buffer BUFx6f_ASAP7_75t_R [get_pins [list u_lane0/test_mode _50587_/A $middle_feed/A]] \
  -location {33.0 4.0} -buffer_name eco_test_mode_0 -net_name eco_test_mode_0
if { [llength [get_pins -of_objects [get_nets test_mode]]] != 1 } {
  utl::error FLW 991 "ECO: test_mode still drives more than its first buffer."
}
utl::info FLW 985 "ECO: test_mode buffered by 5 BUFx6f."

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
# becomes LVT, and the three LVT buffers that fan the ready out to the slice's 240 registers
# (218 ps in the first round, which missed by 17.5 ps) become SLVT, each in its own footprint.
replace_cell _39068_ OR3x4_ASAP7_75t_L
replace_cell place9801 BUFx5_ASAP7_75t_SL
replace_cell place9799 BUFx5_ASAP7_75t_SL
replace_cell place9798 BUFx3_ASAP7_75t_SL
utl::info FLW 986 "ECO: _39068_ to LVT, place9801, place9799 and place9798 to SLVT."

# 7. Shift mode: rst_core_n, which the tester drives like data, reaches the core reset
# synchronizer 172 ps too early for removal at SS (109 at FF), since those flops are clocked
# 155 ps after the mean arrival that its budget counts from. Ten BUFx2 after the input buffer
# delay it about 240 ps at SS and 130 ps at FF. In the functional mode the pin is asynchronous,
# bounded at 1.111 ns with 966 ps to spare.
set reset_loads [get_pins -of_objects [get_nets -of_objects [get_pins input152/Y]] -filter "direction == input"]
for { set index 0 } { $index < 10 } { incr index } {
  set delay [eco_buffer BUFx2_ASAP7_75t_R $reset_loads -buffer_name eco_reset_delay_$index -net_name eco_reset_delay_$index]
  set reset_loads [get_pins $delay/A]
}
utl::info FLW 987 "ECO: 10 BUFx2 after rst_core_n's input buffer."

# 8. Hold on scan inputs. The first round missed hold by up to 25 ps at FF, on scan inputs inside
# the packer and the core control, and this round clocks the packer about 20 ps later at FF.
# After the edits above, each scan input whose hold slack from another register is under 5 ps
# at the fast corner, or negative at the slow one, gets BUFx2 ahead of it, one for each 10 ps
# that it lacks, unless its setup slack can't spare 30 ps a buffer. Other inputs are left to
# sign-off's figures: in a trial of this step, this session (the flow's SDC, the new clock nets
# without parasitics) found the register port's read data 59 to 73 ps short of hold, and paths
# from ports up to 115 ps short, that the first round's sign-off found met, or within 27 ps.
set hold_pins [dict create]
foreach {scene margin} {fast 5.0 slow 0.0} {
  foreach path_end [find_timing_paths -path_delay min -scenes $scene -slack_max $margin \
                      -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    set lack [expr {$margin - [get_property $path_end slack]}]
    set name [get_full_name $pin]
    if { [get_property $pin direction] ne "input" || ![string match */SI [get_full_name $pin]] } {
      continue
    }
    set start [get_property $path_end startpoint]
    if { [llength [get_ports -quiet [get_full_name $start]]] } {
      continue
    }
    if { ![dict exists $hold_pins $name] || [dict get $hold_pins $name] < $lack } {
      dict set hold_pins $name $lack
    }
  }
}
set hold_count 0
dict for {name lack} $hold_pins {
  set count [expr {int(ceil($lack / 10.0))}]
  set setup [get_property [get_pins $name] slack_max]
  if { $setup < 30.0 * $count } {
    utl::warn FLW 990 [format "ECO: %s is %.1f ps short of hold, but has only %.1f ps of setup." $name $lack $setup]
    continue
  }
  for { set index 0 } { $index < $count } { incr index } {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $name] \
      -buffer_name eco_hold_$hold_count -net_name eco_hold_$hold_count
    incr hold_count
  }
  utl::info FLW 988 [format "ECO: %d BUFx2 ahead of %s, %.1f ps short." $count $name $lack]
}
utl::info FLW 989 "ECO: $hold_count hold buffers."
