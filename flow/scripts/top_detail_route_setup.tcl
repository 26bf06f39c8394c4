# Detailed route setup of the top, run as PRE_DETAIL_ROUTE_TCL: partition M6 obstructions a track wide
#
# top_partitions.tcl blocks each partition's M6 with wide obstructions between the reserved tracks,
# which is enough for the global router's track count. M6's spacing table asks 0.072 um next to a
# shape wider than 0.033 um, so a top wire on a reserved track broke the rule against both of its
# neighbours (310 of 314 violations after 15 rounds of run H). The partition's own M6 wires are
# min-width wires on its tracks, so each track that the partition may use gets an obstruction of
# one wire's width instead.

set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]
set half_width [expr {[$m6 getWidth] / 2}]
set tracks [[$block findTrackGrid $m6] getGridY]

set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend partitions $inst
  }
}

# Wide obstructions over the partitions
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [$box getTechLayer] ne $m6 } {
    continue
  }
  foreach inst $partitions {
    set outline [$inst getBBox]
    if { [$box xMin] >= [$outline xMin] && [$box xMax] <= [$outline xMax]
         && [$box yMin] >= [$outline yMin] && [$box yMax] <= [$outline yMax] } {
      odb::dbObstruction_destroy $obstruction
      incr removed
      break
    }
  }
}

# One obstruction a partition track, but on the reserved tracks and under the partition's M6 straps
set added 0
set reserved_tracks 0
foreach inst $partitions {
  set outline [$inst getBBox]
  set straps {}
  foreach mterm [[$inst getMaster] getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if { [$shape getTechLayer] eq $m6 } {
          lappend straps [list [expr {[$shape yMin] + [$outline yMin]}] [expr {[$shape yMax] + [$outline yMin]}]]
        }
      }
    }
  }
  set index 0
  foreach y $tracks {
    set reserved [expr {$index % 3 == 0}]
    incr index
    if { $y - $half_width < [$outline yMin] || $y + $half_width > [$outline yMax] } {
      continue
    }
    set under_strap 0
    foreach strap $straps {
      if { $y + $half_width > [lindex $strap 0] && $y - $half_width < [lindex $strap 1] } {
        set under_strap 1
        break
      }
    }
    if { $under_strap } {
      continue
    }
    if { $reserved } {
      incr reserved_tracks
      continue
    }
    odb::dbObstruction_create $block $m6 [$outline xMin] [expr {$y - $half_width}] [$outline xMax] [expr {$y + $half_width}]
    incr added
  }
}
utl::info FLW 979 "M6 over the partitions: $removed wide obstructions replaced by $added a track wide,\
  $reserved_tracks reserved tracks left open."
