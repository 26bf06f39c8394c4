# Partitions: the four lanes stacked on the west edge of the core, the walk on its east edge

set block [ord::get_db_block]
set core [$block getCoreArea]

set lanes {}
set walks {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    ard_lane { lappend lanes [$inst getName] }
    ard_walk { lappend walks [$inst getName] }
  }
}
set lanes [lsort $lanes]
if { [llength $lanes] != 4 || [llength $walks] != 1 } {
  utl::error FLW 960 "koshi_ard needs four ard_lane and one ard_walk"
}
set walk [lindex $walks 0]

set lane_master [[$block findInst [lindex $lanes 0]] getMaster]
set walk_master [[$block findInst $walk] getMaster]
set lane_height [$lane_master getHeight]
set walk_width [$walk_master getWidth]
set walk_height [$walk_master getHeight]

# Lanes stand at the widest channel the limit allows, the walk beside them.
# The south strip keeps its planned depth, and the north strip takes the rest
# of the core. A partition stands on a multiple of three M6 pitches, so that
# its reserved tracks (every third from its own origin) are tracks of the top
# as well.
set limit [ord::microns_to_dbu $::env(CHANNEL_WIDTH_LIMIT)]
set grid [expr {3 * [[[ord::get_db_tech] findLayer M6] getPitchY]}]
set step [expr {($lane_height + $limit) / $grid * $grid}]
set channel [expr {$step - $lane_height}]
set column [expr {3 * $step + $lane_height}]
set bottom [expr {([$core yMin] + [ord::microns_to_dbu $::env(SOUTH_STRIP)] + $grid - 1) / $grid * $grid}]
set south [expr {$bottom - [$core yMin]}]
set north [expr {[$core yMax] - $bottom - $column}]
set spine [expr {[$core dx] - [$lane_master getWidth] - $walk_width}]
foreach {name width} [list "lane channel" $channel spine $spine] {
  if { $width < 0 || $width > $limit } {
    utl::error FLW 961 "the $name is [ord::dbu_to_microns $width] um wide"
  }
}
if { $north < 0 } {
  utl::error FLW 966 "the lane column does not fit the core"
}
if { $walk_height > $column } {
  utl::error FLW 962 "the walk is taller than the lane column"
}

# u_lane0 at the south; every lane keeps its pins on the east edge, facing the spine
set y $bottom
foreach lane $lanes {
  place_macro -macro_name $lane -location [list [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns $y]] \
    -orientation R0 -exact
  set y [expr {$y + $step}]
}
place_macro -macro_name $walk \
  -location [list [ord::dbu_to_microns [expr {[$core xMax] - $walk_width}]] [ord::dbu_to_microns $bottom]] \
  -orientation R0 -exact

foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    $inst setPlacementStatus FIRM
  }
}

# A partition's abstract leaves M5 and M6 open (write_abstract.tcl), so the
# top blocks them here: M5 whole, and M6 but for the reserved tracks. These
# are every third track of the top, counted from the die edge, except where
# the partition's own supply straps lie, and the openings leave the spacing
# to the obstructions on both sides.
set m5 [[ord::get_db_tech] findLayer M5]
set m6 [[ord::get_db_tech] findLayer M6]
set keep_clear [expr {[$m6 getWidth] / 2 + [$m6 getSpacing]}]
set tracks [[$block findTrackGrid $m6] getGridY]
set opened 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  odb::dbObstruction_create $block $m5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  set straps {}
  foreach mterm [[$inst getMaster] getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if { [$shape getTechLayer] eq $m6 } {
          lappend straps [list [expr {[$shape yMin] + [$box yMin]}] [expr {[$shape yMax] + [$box yMin]}]]
        }
      }
    }
  }
  set bottom [$box yMin]
  set index 0
  foreach y $tracks {
    set reserved [expr {$index % 3 == 0 && $y - $keep_clear >= [$box yMin] && $y + $keep_clear <= [$box yMax]}]
    incr index
    if { !$reserved } {
      continue
    }
    foreach strap $straps {
      if { $y - $keep_clear < [lindex $strap 1] && $y + $keep_clear > [lindex $strap 0] } {
        set reserved 0
        break
      }
    }
    if { $reserved } {
      if { $y - $keep_clear > $bottom } {
        odb::dbObstruction_create $block $m6 [$box xMin] $bottom [$box xMax] [expr {$y - $keep_clear}]
      }
      set bottom [expr {$y + $keep_clear}]
      incr opened
    }
  }
  odb::dbObstruction_create $block $m6 [$box xMin] $bottom [$box xMax] [$box yMax]
}
utl::info FLW 964 "Opened $opened reserved M6 tracks over the partitions."
utl::info FLW 963 "Channels: lanes [ord::dbu_to_microns $channel] and spine [ord::dbu_to_microns $spine] um;\
  strips: south [ord::dbu_to_microns $south] and north [ord::dbu_to_microns $north] um."

