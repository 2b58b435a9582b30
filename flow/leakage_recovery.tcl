# leakage recovery
# After the timing fixes, logic cells with setup slack to spare move one flavour slower
# (SLVT to LVT, then LVT to RVT). The three flavours share one layout, so no wire
# changes. Cells go in batches, most slack first. A batch that takes setup at SS below
# the floor, or hold at SS or FF below its own floor, is taken back and tried again in
# quarters, down to single cells. Clock tree cells are RVT already and are left out.
set recovery_slack 25.0
# The setup floor is the ECO's own setup target, so that the recovery keeps the
# margin that the swaps made for the new routes.
set recovery_setup_floor [expr {min([sta::worst_slack -corner SS -max], $setup_target)}]
set recovery_hold_floor [expr {min([sta::worst_slack -min], 3.0)}]
# Where setup still fails, the floor is below zero, so the total negative slack is held
# as well, to keep the recovery from pulling other endpoints down to the worst one.
set recovery_tns_floor [sta::total_negative_slack -corner SS -max]

proc recovery_counts {} {
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavour] } {
      dict incr counts $flavour
    }
  }
  return [format "RVT %d, LVT %d, SLVT %d" [dict get $counts R] [dict get $counts L] [dict get $counts SL]]
}

proc recovery_holds { floor_setup floor_hold } {
  expr {[sta::worst_slack -corner SS -max] >= $floor_setup && [sta::worst_slack -min] >= $floor_hold
    && [sta::total_negative_slack -corner SS -max] >= $::recovery_tns_floor - 0.05}
}

# one batch of instances one flavour slower; returns the number kept
proc recovery_batch { insts } {
  set moved {}
  foreach inst $insts {
    if { [flavour_swap $inst slower] } {
      lappend moved $inst
    }
  }
  if { [llength $moved] == 0 } {
    return 0
  }
  if { [recovery_holds $::recovery_setup_floor $::recovery_hold_floor] } {
    return [llength $moved]
  }
  foreach inst $moved {
    flavour_swap $inst faster
  }
  if { [llength $moved] == 1 } {
    return 0
  }
  set kept 0
  set quarter [expr {max(1, [llength $moved] / 4)}]
  for { set start 0 } { $start < [llength $moved] } { incr start $quarter } {
    incr kept [recovery_batch [lrange $moved $start [expr {$start + $quarter - 1}]]]
  }
  return $kept
}

puts "leakage: before recovery [recovery_counts], setup floor [format %.1f $recovery_setup_floor] ps, hold floor [format %.1f $recovery_hold_floor] ps"
set clock_cells {}
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] eq "CLOCK" } {
    foreach iterm [$net getITerms] {
      dict set clock_cells [[$iterm getInst] getName] 1
    }
  }
}
foreach step { SL L } {
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [dict exists $clock_cells $name] || ![string match *_ASAP7_75t_$step [[$inst getMaster] getName]] } {
      continue
    }
    set worst ""
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction==output"] {
      set slack [get_property $pin slack_max]
      if { $slack ne "" && ($worst eq "" || $slack < $worst) } {
        set worst $slack
      }
    }
    if { $worst ne "" && $worst >= $recovery_slack } {
      lappend candidates [list $inst $worst]
    }
  }
  set candidates [lmap entry [lsort -real -decreasing -index 1 $candidates] { lindex $entry 0 }]
  set kept 0
  for { set start 0 } { $start < [llength $candidates] } { incr start 400 } {
    incr kept [recovery_batch [lrange $candidates $start [expr {$start + 399}]]]
  }
  puts "leakage: $step step, [llength $candidates] candidates with $recovery_slack ps of setup slack, $kept moved"
}
puts "leakage: after recovery [recovery_counts]"
