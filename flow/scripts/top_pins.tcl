# Top pins, each beside the logic that serves it:
#   s_axis_ on the west edge at the middle lane channel (input registers and dealer)
#   s_axil_ on the north edge over the lanes (register file in the northern channel)
#   clocks, resets, reg_phase and scan on the south edge over the lanes
#   m_axis_ on the east edge of the north strip, where the packer sits
# Pins on the east and west edges are on horizontal layers, those on the north
# and south edges on M7, which is free over the partitions.

set block [ord::get_db_block]
set tech [ord::get_db_tech]

set lanes {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    ard_lane { lappend lanes [list [[$inst getBBox] yMin] $inst] }
    ard_walk { set walk $inst }
  }
}
set lanes [lmap entry [lsort -integer -index 0 $lanes] {lindex $entry 1}]

proc natural_names { pattern } {
  set names {}
  foreach port [[ord::get_db_block] getBTerms] {
    if { [string match $pattern [$port getName]] } {
      lappend names [$port getName]
    }
  }
  return [lsort -dictionary $names]
}

# Centre a run of pins on a list of track positions, taking every step-th track
proc place_run { names layer tracks centre step edge } {
  set die [[ord::get_db_block] getDieArea]
  set tracks [lsort -integer $tracks]
  set count [llength $names]
  set first 0
  while { $first + $step * $count < [llength $tracks]
          && [lindex $tracks [expr {$first + $step * $count / 2}]] < $centre } {
    incr first
  }
  if { $first + $step * ($count - 1) >= [llength $tracks] } {
    utl::error FLW 967 "[llength $tracks] $layer tracks cannot hold $count pins at a step of $step"
  }
  set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
  set depth 0.384
  if { $edge in {west east} } {
    set size [list $depth $width]
  } else {
    set size [list $width $depth]
  }
  foreach name $names {
    set position [ord::dbu_to_microns [lindex $tracks $first]]
    switch $edge {
      west { set location [list [ord::dbu_to_microns [$die xMin]] $position] }
      east { set location [list [ord::dbu_to_microns [$die xMax]] $position] }
      north { set location [list $position [ord::dbu_to_microns [$die yMax]]] }
      south { set location [list $position [ord::dbu_to_microns [$die yMin]]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr first $step
  }
}

proc tracks_within { layer low high } {
  set layer [[ord::get_db_tech] findLayer $layer]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if { [$layer getDirection] eq "VERTICAL" } {
    set positions [$grid getGridX]
  } else {
    set positions [$grid getGridY]
  }
  set inside {}
  foreach position $positions {
    if { $position >= $low && $position <= $high } {
      lappend inside $position
    }
  }
  return $inside
}

# Input stream: M4 and M6 in turn across the middle channel
set channel_low [[[lindex $lanes 1] getBBox] yMax]
set channel_high [[[lindex $lanes 2] getBBox] yMin]
set centre [expr {($channel_low + $channel_high) / 2}]
set m4_names {}
set m6_names {}
foreach name [natural_names s_axis_*] {
  if { [llength $m4_names] == [llength $m6_names] } {
    lappend m4_names $name
  } else {
    lappend m6_names $name
  }
}
place_run $m4_names M4 [tracks_within M4 $channel_low $channel_high] $centre 2 west
place_run $m6_names M6 [tracks_within M6 $channel_low $channel_high] $centre 2 west

# Registers and test: M7 over the middle of the lane column
set lane_box [[lindex $lanes 0] getBBox]
set centre [expr {([$lane_box xMin] + [$lane_box xMax]) / 2}]
set m7_tracks [tracks_within M7 [$lane_box xMin] [$lane_box xMax]]
place_run [natural_names s_axil_*] M7 $m7_tracks $centre 2 north
set test_names [concat clk_core rst_core_n rst_reg_n reg_phase scan_en test_mode \
  [natural_names scan_in*] [natural_names scan_out*]]
place_run $test_names M7 $m7_tracks $centre 2 south

# Output stream: M4 and M6 in turn on the east edge of the north strip, beside the packer
set core [$block getCoreArea]
set strip_low [[[lindex $lanes end] getBBox] yMax]
set strip_high [$core yMax]
set centre [expr {($strip_low + $strip_high) / 2}]
set m4_names {}
set m6_names {}
foreach name [natural_names m_axis_*] {
  if { [llength $m4_names] == [llength $m6_names] } {
    lappend m4_names $name
  } else {
    lappend m6_names $name
  }
}
place_run $m4_names M4 [tracks_within M4 $strip_low $strip_high] $centre 2 east
place_run $m6_names M6 [tracks_within M6 $strip_low $strip_high] $centre 2 east

utl::info FLW 965 "Placed [llength [$block getBTerms]] top pins, m_axis_ on the east edge of the north strip."
