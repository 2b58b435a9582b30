# root gates at the top of the tree, branches aligned below them
source [file join [file dirname [info script]] gate_tree.tcl]

# SRAM clock pins onto the register tree
# Each SRAM gets a clock buffer of its own beside its clock pin, so that the long
# wire to the macro is never a leaf net's load. The buffer's input joins the net of
# the macro's own tree whose estimated arrival at the buffer comes nearest a target
# 25 ps ahead of the mean arrival at that tree's registers. The early edge helps the
# reads out of the macro, which start 240 ps late at SS, and the hold of its inputs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_lead 25.0

# port registers toward the mean arrival
source [file join [file dirname [info script]] port_balance.tcl]

# Port budgets are taken from the built tree's mean arrival, so the constraints are
# read again. The macros are not counted in that mean.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement
sta::worst_slack_cmd max

# latest rising-edge arrival at a pin over the loaded corners, in ps
proc rise_arrival { pin_name } {
  set latest ""
  set paths [[lindex [[get_pins $pin_name] vertices] 0] path_iterator rise max]
  while { [$paths has_next] } {
    set path [$paths next]
    set time [expr {[$path arrival] * 1e12}]
    if { $latest eq "" || $time > $latest } {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

proc tree_root { net } {
  while { 1 } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" || ![regexp {^(BUF|HB|CLKBUF)} [[$driver getMaster] getName]] } {
      return $net
    }
    set input [[$driver findITerm A] getNet]
    if { $input eq "NULL" } {
      return $net
    }
    set net $input
  }
}

# clock port above a root net, through the clock gates
proc clock_port { net } {
  while { 1 } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      return [$net getName]
    }
    set net [tree_root [[$driver findITerm CLK] getNet]]
  }
}

# registers and tree buffers by root net
set sinks {}
set drivers {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if { [string match SDFH* $cell] } {
    dict lappend sinks [[tree_root [[$inst findITerm CLK] getNet]] getName] $inst
  } elseif { [regexp {^(clkbuf|delaybuf)} [$inst getName]] } {
    set output [[$inst findITerm Y] getNet]
    if { $output ne "NULL" } {
      dict lappend drivers [[tree_root $output] getName] [list $inst $output]
    }
  }
}

# Wire delay to the new buffer is estimated by Elmore on M5, as the tree was sized.
set wire_ohm_per_um 19.3
set wire_ff_per_um 0.172
set buffer_master [odb::dbDatabase_findMaster [ord::get_db] BUFx12_ASAP7_75t_R]
set buffer_input_ff 1.5
set buffer_delay 20.0

# candidate nets of each SRAM with their estimated arrival at its clock pin
set targets {}
set candidates {}
foreach entry $::sram_clock_pins {
  lassign $entry pin root
  set macro [$pin getInst]
  set macro_name [$macro getName]
  set suffix [string map {. _} $macro_name]
  set root_name [$root getName]
  if { ![dict exists $drivers $root_name] } {
    $pin connect $root
    puts "clock: $macro_name stays on $root_name"
    continue
  }
  # A branch that clocks only memories takes the mean of its clock's flops.
  if { [dict exists $sinks $root_name] } {
    set flops [dict get $sinks $root_name]
  } else {
    set port [clock_port $root]
    set flops {}
    dict for { name members } $sinks {
      if { [clock_port [$block findNet $name]] eq $port } {
        lappend flops {*}$members
      }
    }
  }
  set times {}
  foreach flop $flops {
    lappend times {*}[rise_arrival [$flop getName]/CLK]
  }
  if { [llength $times] == 0 } {
    error "clock: no arrival at the registers of $root_name"
  }
  dict set targets $macro_name [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $sram_lead}]

  # buffer 3 um outside the clock pin's macro edge
  set pin_box [$pin getBBox]
  set macro_box [$macro getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if { [$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax] } {
    set buffer_x [expr {[$macro_box xMin] - 3 * $dbu - [$buffer_master getWidth]}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + 3 * $dbu}]
  }

  foreach candidate [dict get $drivers $root_name] {
    lassign $candidate driver net
    lassign [$driver getLocation] x y
    set length [expr {(abs($x - $buffer_x) + abs($y - $pin_y)) / double($dbu)}]
    set wire [expr {$wire_ohm_per_um * $wire_ff_per_um * $length * $length / 2000.0 \
      + $wire_ohm_per_um * $length * $buffer_input_ff / 1000.0}]
    set driven [rise_arrival [$driver getName]/Y]
    if { $driven ne "" } {
      dict lappend candidates $macro_name [list $net [expr {$driven + $wire + $buffer_delay}] $length]
    }
  }

  set buffer [odb::dbInst_create $block $buffer_master sram_clkbuf_$suffix]
  $buffer setLocation $buffer_x [expr {$pin_y - [$buffer_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  set sram_net [odb::dbNet_create $block sram_clk_$suffix]
  $sram_net setSigType CLOCK
  [$buffer findITerm Y] connect $sram_net
  $pin connect $sram_net
}

# The estimate misses the slew on long wires, so after a first choice the error
# of each SRAM's chosen net is measured and the choice is made once more with it.
set offsets {}
foreach round { first second } {
  set chosen {}
  dict for { macro_name target } $targets {
    set offset [expr {[dict exists $offsets $macro_name] ? [dict get $offsets $macro_name] : 0.0}]
    set best ""
    foreach candidate [dict get $candidates $macro_name] {
      lassign $candidate net estimate length
      set error [expr {abs($estimate + $offset - $target)}]
      if { $best eq "" || $error < $best_error } {
        set best $candidate
        set best_error $error
      }
    }
    set buffer [$block findInst sram_clkbuf_[string map {. _} $macro_name]]
    set input [$buffer findITerm A]
    if { [$input getNet] ne "NULL" } {
      $input disconnect
    }
    $input connect [lindex $best 0]
    dict set chosen $macro_name $best
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  dict for { macro_name best } $chosen {
    lassign $best net estimate length
    set actual [rise_arrival $macro_name/clk]
    dict set offsets $macro_name [expr {$actual - $estimate}]
    puts [format "clock: %s round %s from %s over %.0f um, arrival %.0f ps (estimated %.0f) against a target of %.0f ps" \
      $macro_name $round [$net getName] $length $actual $estimate [dict get $targets $macro_name]]
  }
}

# SLVT is open to the setup repair alone, which changes only failing paths. Hold and
# every later repair of the flow map to RVT and LVT.
set slvt_cells {}
foreach cell [get_lib_cells *_ASAP7_75t_SL] {
  if { ![regexp {x1p|xp|^SDF|^ICG|^DFFHQx4} [get_name $cell]] } {
    lappend slvt_cells $cell
  }
}
unset_dont_use $slvt_cells
repair_timing_helper -setup
set_dont_use $slvt_cells
repair_timing_helper -hold
detailed_placement
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
