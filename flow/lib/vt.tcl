# SLVT cells with the most setup slack go back to LVT, the same footprint, until
# the share of SLVT cells is within the limit
proc limit_slvt {limit} {
  set cells 0
  set slvt {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    if {![string match *_SL [$master getName]]} continue
    set slack 1e30
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin_slack [get_property [sta::find_pin [$iterm getName]] slack_max]
        if {[string is double -strict $pin_slack]} {
          set slack [expr {min($slack, $pin_slack)}]
        }
      }
    }
    lappend slvt [list $slack $inst]
  }
  set excess [expr {[llength $slvt] - int($limit * $cells)}]
  if {$excess <= 0} return
  foreach entry [lrange [lsort -real -decreasing -index 0 $slvt] 0 [expr {$excess - 1}]] {
    set inst [lindex $entry 1]
    $inst swapMaster [[ord::get_db] findMaster [regsub {_SL$} [[$inst getMaster] getName] _L]]
  }
  puts "vt: $excess of [llength $slvt] SLVT cells moved to LVT"
}
