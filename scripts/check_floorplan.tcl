# Floorplan check of a placed level against the plan's targets
#
# openroad -exit -no_splash scripts/check_floorplan.tcl, with the environment:
#   FLOORPLAN_CHECK_ODB      the placed database
#   FLOORPLAN_CHECK_CONFIG   the level's flow/LEVEL/config.mk

set failures 0

proc fail { message } {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass { message } {
  puts "PASS $message"
}

proc microns { value } {
  return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

foreach name {FLOORPLAN_CHECK_ODB FLOORPLAN_CHECK_CONFIG} {
  if { ![info exists ::env($name)] || ![file exists $::env($name)] } {
    puts "FAIL $name names no file"
    exit 1
  }
}

# Plain settings of the config, without make's expansion
set settings [dict create]
set stream [open $::env(FLOORPLAN_CHECK_CONFIG)]
while { [gets $stream line] >= 0 } {
  if { [regexp {^export\s+([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$} $line -> key value] } {
    dict set settings $key $value
  }
}
close $stream

proc setting { key } {
  global settings
  if { ![dict exists $settings $key] } {
    fail "config sets no $key"
    return ""
  }
  return [dict get $settings $key]
}

read_db $::env(FLOORPLAN_CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set level [$block getName]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "Floorplan check of $level, [microns [$die dx]] x [microns [$die dy]] um die"

# The plan's targets: utilization, top signal layer, macro orientation and pin sides
switch $level {
  ard_lane {
    set target_utilization 54
    set top_signal_layer M6
    set orientations {fakeregfile_64x64 MY fakeregfile_128x64 MY}
  }
  ard_walk {
    set target_utilization 46
    set top_signal_layer M6
    set orientations {fakeram_256x64 R0}
  }
  koshi_ard {
    set target_utilization ""
    set top_signal_layer M7
    set orientations {ard_lane R0 ard_walk R0}
  }
  default {
    fail "$level is not a level of koshi-ard"
    exit 1
  }
}
set flush [ord::microns_to_dbu 0.05]

# Routing layers
if { [setting MIN_ROUTING_LAYER] eq "M2" && [setting MAX_ROUTING_LAYER] eq $top_signal_layer } {
  pass "signal layers M2 to $top_signal_layer"
} else {
  fail "signal layers [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], the plan's are M2 to $top_signal_layer"
}
set top_routing [[$tech findLayer $top_signal_layer] getRoutingLevel]
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    foreach shape [$wire getShapes] {
      if { [[$shape getTechLayer] getRoutingLevel] > $top_routing } {
        fail "net [$net getName] is routed on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
}

# Utilization: cells, taps and macros over the core, as sign-off counts it
set area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set area [expr {$area + double([$box getDX]) * [$box getDY]}]
  if { [$master isBlock] } {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set utilization [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]
if { $target_utilization eq "" } {
  pass [format "utilization %.1f%% (partitions and the top's own cells)" $utilization]
} elseif { [setting TARGET_UTILIZATION] != $target_utilization } {
  fail "config aims at [setting TARGET_UTILIZATION]%, the plan at $target_utilization%"
} elseif { abs($utilization - $target_utilization) > 1.0 } {
  fail [format "utilization %.1f%%, target %d%% within a point" $utilization $target_utilization]
} else {
  pass [format "utilization %.1f%%, target %d%%" $utilization $target_utilization]
}

# Macros: fixed, upright, with the planned mirror, inside the core and flush with an edge
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if { ![dict exists $orientations $master] } {
    fail "$name is a $master, which the plan does not place in $level"
    continue
  }
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if { $orient ne [dict get $orientations $master] } {
    fail "$name is $orient, the plan has [dict get $orientations $master]"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail "$name reaches out of the core"
  }
  set edges {}
  foreach {edge distance} [list west [expr {[$box xMin] - [$core xMin]}] \
                                south [expr {[$box yMin] - [$core yMin]}] \
                                east [expr {[$core xMax] - [$box xMax]}] \
                                north [expr {[$core yMax] - [$box yMax]}]] {
    if { $distance >= 0 && $distance <= $flush } {
      lappend edges $edge
    }
  }
  set macro_edges($name) $edges
  if { [llength $edges] == 0 } {
    fail "$name is flush with no core edge"
  } else {
    pass "$name $master $orient, flush [join $edges {, }]"
  }
}

# Arrangement of the level's macros
proc macros_of { master } {
  global macros
  set found {}
  foreach inst $macros {
    if { [[$inst getMaster] getName] eq $master } {
      lappend found $inst
    }
  }
  return $found
}

switch $level {
  ard_lane {
    set buffers [macros_of fakeregfile_64x64]
    set contexts [macros_of fakeregfile_128x64]
    set west_edges {}
    foreach inst $buffers {
      lappend west_edges {*}$macro_edges([$inst getName])
    }
    if { [llength $buffers] != 2 || [llength [lsearch -all $west_edges west]] != 2
         || "south" ni $west_edges || "north" ni $west_edges } {
      fail "the two fakeregfile_64x64 are not stacked on the west edge, one flush south and one north"
    } else {
      pass "fakeregfile_64x64 stacked on the west edge"
    }
    set gap [ord::microns_to_dbu 15]
    foreach inst $contexts {
      set buffer_east [tcl::mathfunc::max {*}[lmap buffer $buffers {[$buffer getBBox] xMax}]]
      if { "north" ni $macro_edges([$inst getName]) || [[$inst getBBox] xMin] - $buffer_east < $gap } {
        fail "[$inst getName] is not flush north at least 15 um east of the 64x64 pair"
      } else {
        pass "[$inst getName] flush north, [microns [expr {[[$inst getBBox] xMin] - $buffer_east}]] um east of the pair"
      }
    }
  }
  ard_walk {
    # The banks stand ten M4 pitches apart
    set banks [lsort -integer -index 0 [lmap inst [macros_of fakeram_256x64] {list [[$inst getBBox] yMin] $inst}]]
    set bank_gap [expr {10 * [[$tech findLayer M4] getPitch]}]
    set column 1
    for {set k 0} {$k < [llength $banks]} {incr k} {
      set inst [lindex $banks $k 1]
      if { "east" ni $macro_edges([$inst getName]) } {
        set column 0
      }
      if { $k > 0 && [[$inst getBBox] yMin] != [[[lindex $banks [expr {$k - 1}] 1] getBBox] yMax] + $bank_gap } {
        set column 0
      }
    }
    set feature_sum 0.0
    set feature_count 0
    foreach port [$block getBTerms] {
      if { [string match feat_* [$port getName]] } {
        set feature_sum [expr {$feature_sum + ([[$port getBBox] yMin] + [[$port getBBox] yMax]) / 2.0}]
        incr feature_count
      }
    }
    set column_middle [expr {([[[lindex $banks 0 1] getBBox] yMin] + [[[lindex $banks end 1] getBBox] yMax]) / 2}]
    set offset [expr {abs($column_middle - $feature_sum / max(1, $feature_count))}]
    if { [llength $banks] != 4 || !$column } {
      fail "the four fakeram_256x64 do not form one column on the east edge"
    } elseif { $offset > [ord::microns_to_dbu 3] } {
      fail "the bank column is [microns $offset] um off the mean of the feature pins"
    } else {
      pass "bank column on the east edge, [microns $offset] um from the mean of the feature pins"
    }
  }
  koshi_ard {
    set lanes [lsort -integer -index 0 [lmap inst [macros_of ard_lane] {list [[$inst getBBox] yMin] $inst}]]
    set walk [lindex [macros_of ard_walk] 0]
    set limit [ord::microns_to_dbu 12]
    set grid [expr {3 * [[$tech findLayer M6] getPitchY]}]
    foreach entry $lanes {
      set inst [lindex $entry 1]
      if { "west" ni $macro_edges([$inst getName]) } {
        fail "[$inst getName] is not flush with the west edge"
      }
    }
    if { "east" ni $macro_edges([$walk getName]) } {
      fail "[$walk getName] is not flush with the east edge"
    }
    for {set k 1} {$k < [llength $lanes]} {incr k} {
      set channel [expr {[[[lindex $lanes $k 1] getBBox] yMin] - [[[lindex $lanes [expr {$k - 1}] 1] getBBox] yMax]}]
      if { $channel > $limit || $channel < 0 } {
        fail "lane channel $k is [microns $channel] um"
      } else {
        pass "lane channel $k is [microns $channel] um"
      }
    }
    set south [expr {[[[lindex $lanes 0 1] getBBox] yMin] - [$core yMin]}]
    set north [expr {[$core yMax] - [[[lindex $lanes end 1] getBBox] yMax]}]
    # The edge strips lie between a partition and the core edge, so the channel limit does not bind them
    foreach {name width} [list south $south north $north] {
      if { $width < 0 } {
        fail "$name strip is [microns $width] um"
      } else {
        pass "$name strip is [microns $width] um"
      }
    }
    set spine [expr {[[$walk getBBox] xMin] - [tcl::mathfunc::max {*}[lmap entry $lanes {[[lindex $entry 1] getBBox] xMax}]]}]
    if { $spine > $limit || $spine < 0 } {
      fail "spine is [microns $spine] um"
    } else {
      pass "spine is [microns $spine] um"
    }
    foreach inst [concat [lmap entry $lanes {lindex $entry 1}] $walk] {
      if { [[$inst getBBox] yMin] % $grid != 0 } {
        fail "[$inst getName] stands off the grid of three M6 pitches, so its reserved tracks miss the top's"
      }
    }

    # M5 and M6 over each partition: the top blocks M5 whole and M6 but for reserved tracks, and no strap crosses
    set m5 [$tech findLayer M5]
    set m6 [$tech findLayer M6]
    set tracks [[$block findTrackGrid $m6] getGridY]
    foreach inst [concat [lmap entry $lanes {lindex $entry 1}] $walk] {
      set box [$inst getBBox]
      set spans {}
      set m5_blocked 0
      foreach obstruction [$block getObstructions] {
        set shape [$obstruction getBBox]
        if { [$shape getTechLayer] eq $m5 && [$shape xMin] <= [$box xMin] && [$shape xMax] >= [$box xMax]
             && [$shape yMin] <= [$box yMin] && [$shape yMax] >= [$box yMax] } {
          set m5_blocked 1
        }
        if { [$shape getTechLayer] eq $m6 && [$shape xMin] <= [$box xMin] && [$shape xMax] >= [$box xMax]
             && [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax] } {
          lappend spans [list [$shape yMin] [$shape yMax]]
        }
      }
      set spans [lsort -integer -index 0 $spans]
      set openings 0
      set stray 0
      set covered [$box yMin]
      foreach span $spans {
        if { [lindex $span 0] > $covered } {
          set index [lsearch -exact -integer $tracks [expr {($covered + [lindex $span 0]) / 2}]]
          if { $index < 0 || $index % 3 != 0 } {
            incr stray
          } else {
            incr openings
          }
        }
        set covered [expr {max($covered, [lindex $span 1])}]
      }
      if { !$m5_blocked } {
        fail "M5 over [$inst getName] is not blocked"
      }
      if { $covered < [$box yMax] || $stray } {
        fail "M6 over [$inst getName] is open off the reserved tracks ($stray openings)"
      } elseif { $openings < [$box getDY] / [$m6 getPitchY] / 4 } {
        fail "only $openings reserved M6 tracks open over [$inst getName]"
      } else {
        pass "$openings reserved M6 tracks open over [$inst getName], the rest blocked"
      }
      foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
          foreach wire [$swire getWires] {
            if { ![$wire isVia] && [$wire getTechLayer] eq $m6 && [$wire xMin] < [$box xMax] && [$wire xMax] > [$box xMin]
                 && [$wire yMin] < [$box yMax] && [$wire yMax] > [$box yMin] } {
              fail "a top $net strap on M6 crosses [$inst getName]"
              break
            }
          }
        }
      }
    }
  }
}

# Keep-outs: no cell within a macro's halo, and no row either
set halo_x [ord::microns_to_dbu [setting MACRO_ROWS_HALO_X]]
set halo_y [ord::microns_to_dbu [setting MACRO_ROWS_HALO_Y]]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo_x}]
  set y0 [expr {[$box yMin] - $halo_y}]
  set x1 [expr {[$box xMax] + $halo_x}]
  set y1 [expr {[$box yMax] + $halo_y}]
  foreach inst $cells {
    set cell [$inst getBBox]
    if { [$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0 } {
      if { $intruders < 5 } {
        fail "[$inst getName] lies in the keep-out of [$macro getName]"
      }
      incr intruders
    }
  }
  foreach row [$block getRows] {
    set cell [$row getBBox]
    if { [$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0 } {
      fail "row [$row getName] runs into the keep-out of [$macro getName]"
      break
    }
  }
}
if { $intruders == 0 } {
  pass "keep-outs of [setting MACRO_ROWS_HALO_X] x [setting MACRO_ROWS_HALO_Y] um around [llength $macros] macros are clear"
} elseif { $intruders > 5 } {
  fail "$intruders cells in keep-outs in all"
}

# Taps: at least one in every row segment
set taps_by_row [dict create]
foreach inst $cells {
  if { [[$inst getMaster] getType] eq "CORE_WELLTAP" } {
    dict lappend taps_by_row [[$inst getBBox] yMin] [[$inst getBBox] xMin]
  }
}
set bare 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set tapped 0
  if { [dict exists $taps_by_row [$box yMin]] } {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if { $x >= [$box xMin] && $x < [$box xMax] } {
        set tapped 1
        break
      }
    }
  }
  if { !$tapped } {
    if { $bare < 5 } {
      fail "row [$row getName] ([microns [$box dx]] um from x [microns [$box xMin]]) has no tap"
    }
    incr bare
  }
}
if { $bare == 0 } {
  pass "every one of [llength [$block getRows]] row segments has a tap"
} elseif { $bare > 5 } {
  fail "$bare row segments without a tap in all"
}

# Supplies: every cell and macro on VDD and VSS
set unpowered 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      if { $unpowered < 5 } {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
      incr unpowered
    }
  }
}
if { $unpowered == 0 } {
  pass "every supply pin is connected"
}

# Supply pins: M6 straps in a partition, the M9 mesh at the top
set supply_layer [expr {$level eq "koshi_ard" ? "M9" : "M6"}]
foreach net {VDD VSS} {
  set layers {}
  set port [$block findBTerm $net]
  if { $port ne "NULL" } {
    foreach bpin [$port getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  if { $layers ne $supply_layer } {
    fail "$net pins are on {$layers}, the plan's on $supply_layer"
  } else {
    pass "$net pins on $supply_layer"
  }
}

# M6 tracks reserved for the top: obstructions on every third track, and only there
if { $level ne "koshi_ard" } {
  set m6 [$tech findLayer M6]
  set grid [$block findTrackGrid $m6]
  set tracks [$grid getGridY]
  set reserved 0
  set misplaced 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [$box getTechLayer] ne $m6 } {
      continue
    }
    set index [lsearch -exact -integer $tracks [expr {([$box yMin] + [$box yMax]) / 2}]]
    if { $index < 0 || $index % 3 != 0 || [$box getDX] != [$die dx] } {
      incr misplaced
    } else {
      incr reserved
    }
  }
  set share [expr {100.0 * $reserved / [llength $tracks]}]
  if { $misplaced > 0 } {
    fail "$misplaced M6 obstructions off the reserved tracks"
  } elseif { $share < 25.0 } {
    fail [format "only %d of %d M6 tracks (%.0f%%) are reserved for the top" $reserved [llength $tracks] $share]
  } else {
    pass [format "%d of %d M6 tracks (%.0f%%) reserved for the top, the rest of every third under straps" \
      $reserved [llength $tracks] $share]
  }
}

# Pin sides
proc edge_of { port } {
  set die [[ord::get_db_block] getDieArea]
  set box [$port getBBox]
  if { [$box xMin] == [$die xMin] } {
    return west
  } elseif { [$box xMax] == [$die xMax] } {
    return east
  } elseif { [$box yMin] == [$die yMin] } {
    return south
  } elseif { [$box yMax] == [$die yMax] } {
    return north
  }
  return inside
}

proc expected_side { level name } {
  switch $level {
    ard_lane { return east }
    ard_walk { return west }
  }
  switch -glob $name {
    s_axis_* { return west }
    s_axil_* { return north }
    m_axis_* { return east }
    default { return south }
  }
}

set misplaced 0
set pins 0
foreach port [$block getBTerms] {
  if { [$port getSigType] in {POWER GROUND} } {
    continue
  }
  incr pins
  set name [$port getName]
  set side [edge_of $port]
  set expected [expected_side $level $name]
  set layer [[lindex [[lindex [$port getBPins] 0] getBoxes] 0] getTechLayer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  if { $side ne $expected } {
    set problem "on the $side edge, the plan's is $expected"
  } elseif { $side in {east west} && !$horizontal } {
    set problem "on [$layer getName], not a horizontal layer"
  } else {
    set problem ""
  }
  if { $problem ne "" } {
    if { $misplaced < 5 } {
      fail "pin $name $problem"
    }
    incr misplaced
  }
}
if { $misplaced == 0 } {
  pass "all $pins signal pins on their planned edges"
} elseif { $misplaced > 5 } {
  fail "$misplaced pins off their planned edges in all"
}

# Top: the input stream at the middle channel, the output stream on the east edge of the north strip
if { $level eq "koshi_ard" } {
  set channel_low [[[lindex $lanes 1 1] getBBox] yMax]
  set channel_high [[[lindex $lanes 2 1] getBBox] yMin]
  set strip_low [[[lindex $lanes end 1] getBBox] yMax]
  set die_east [[$block getDieArea] xMax]
  set off_channel 0
  set off_strip 0
  foreach port [$block getBTerms] {
    set box [$port getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    if { [string match s_axis_* [$port getName]] && ($middle < $channel_low || $middle > $channel_high) } {
      incr off_channel
    }
    if { [string match m_axis_* [$port getName]] } {
      set layer [[[lindex [[lindex [$port getBPins] 0] getBoxes] 0] getTechLayer] getName]
      if { $layer ni {M4 M6} || $middle < $strip_low || $middle > [$core yMax] || [$box xMax] != $die_east } {
        incr off_strip
      }
    }
  }
  if { $off_channel } {
    fail "$off_channel s_axis_ pins outside the middle lane channel"
  } else {
    pass "s_axis_ pins within the middle lane channel"
  }
  if { $off_strip } {
    fail "$off_strip m_axis_ pins off the east edge of the north strip"
  } else {
    pass "m_axis_ pins on the east edge of the north strip"
  }
}

if { $failures } {
  puts "FLOORPLAN CHECK FAIL ($failures)"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
