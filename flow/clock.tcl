# clock wires on M5
# The platform estimates clock nets at 51 ohm/um. The tree is routed on M4 and M5,
# so it is sized with M5's 19 ohm/um.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder puts macros on a tree of their own, clocked well ahead of the
# flops. Their clock pins are taken off the net here and put back on the register
# tree in clock_repair.tcl.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::sram_clock_pins [list $pin [$pin getNet]]
  $pin disconnect
}

# root gates together at the centre of the flops they clock
# The tree is built below each gate from there, so the gates' clock pins are the only
# loads of the root net apart from the always-on flops.
set block [ord::get_db_block]
set flop_x 0
set flop_y 0
set flops 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lassign [$inst getLocation] x y
    incr flop_x $x
    incr flop_y $y
    incr flops
  }
}
set root_gates {}
foreach inst [$block getInsts] {
  if { [regexp {^u_gate_[a-z]+\.u_icg$} [$inst getName]] } {
    lappend root_gates $inst
  }
}
if { $flops == 0 || [llength $root_gates] == 0 } {
  error "clock: no flops or no root gates to place"
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gate_width [[[lindex $root_gates 0] getMaster] getWidth]
set x [expr {$flop_x / $flops - [llength $root_gates] * $gate_width}]
set y [expr {$flop_y / $flops}]
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  set row_box [$row getBBox]
  if { $row_y <= $y && $y < $row_y + $row_height && [$row_box xMin] <= $x && $x < [$row_box xMax] } {
    set y $row_y
    set x [expr {$row_x + ($x - $row_x) / $site_width * $site_width}]
    set orient [$row getOrient]
  }
}
puts "clock: [llength $root_gates] root gates placed from ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um"
foreach gate $root_gates {
  $gate setOrient $orient
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  incr x [expr {$gate_width + 2 * $site_width}]
}

# The tree builder moves a clock gate that is only PLACED toward its sinks (run p11),
# and a FIRM gate set down on a tap cell stays illegal, so the gates are legalized
# once and then fixed.
detailed_placement
foreach gate $root_gates {
  $gate setPlacementStatus FIRM
}
