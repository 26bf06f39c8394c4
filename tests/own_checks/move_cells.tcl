# Moves a share of a routed level's standard cells one site east: MOVE_ODB, MOVE_SHARE, MOVE_OUT

read_db $::env(MOVE_ODB)
set block [ord::get_db_block]
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "CORE" && ![$master isBlock] && ![string match FILLER* [$master getName]]
       && ![string match DECAP* [$master getName]] } {
    lappend cells $inst
  }
}
set count [expr {int(ceil($::env(MOVE_SHARE) * [llength $cells]))}]
set step [expr {max(1, [llength $cells] / $count)}]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set moved 0
for { set index 0 } { $index < [llength $cells] && $moved < $count } { incr index $step } {
  set inst [lindex $cells $index]
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $site}] $y
  incr moved
}
puts "$moved of [llength $cells] cells moved one site"
write_db $::env(MOVE_OUT)
