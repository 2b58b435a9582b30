# port registers toward the mean clock arrival
# Port budgets count from the mean arrival over every register of a clock, and a
# register on a port path must sit within 5% of the period of it at every corner.
# Outliers are moved in groups, one per leaf net, onto a new buffer whose input
# joins the tree net of the same clock gate that gives the mean at the slow corner.
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set balance_corner slow
set balance_trigger 20.0
set balance_spread 20.0

set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

# rising-edge arrival at a pin midway between early and late, {corner ps}
proc balance_arrival { pin } {
  set times {}
  foreach side { min max } {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> corner] } {
        dict lappend times $corner [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  return [dict map { corner values } $times {
    expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}
  }]
}

proc balance_inst { name } {
  return [sta::sta_to_db_inst [sta::find_instance $name]]
}

# Registers on port paths, with their clock pins. A port whose worst path ends in a
# set_max_delay (the resets, the test controls) is not budgeted from the mean.
proc balance_port_registers {} {
  set data_pins {}
  foreach pin [all_registers -data_pins] {
    dict set data_pins $pin 1
  }
  set registers {}
  foreach port [all_inputs] {
    set port_pin [sta::get_port_pin $port]
    if { [sta::is_clock $port_pin] } {
      continue
    }
    set ends [find_timing_paths -from $port_pin -path_delay max]
    if { [llength $ends] == 0 || [[lindex $ends 0] is_path_delay] } {
      continue
    }
    foreach pin [get_fanout -from $port_pin -endpoints_only -flat] {
      if { [dict exists $data_pins $pin] } {
        dict set registers [get_full_name [$pin instance]] 1
      }
    }
  }
  foreach port [all_outputs] {
    set port_pin [sta::get_port_pin $port]
    set ends [find_timing_paths -to $port_pin -path_delay max]
    if { [llength $ends] > 0 && [[lindex $ends 0] is_path_delay] } {
      continue
    }
    foreach pin [get_fanin -to $port_pin -startpoints_only -flat] {
      if { ![$pin is_top_level_port] } {
        dict set registers [get_full_name [$pin instance]] 1
      }
    }
  }
  return [dict keys $registers]
}

# port registers by clock, {clock {instance {corner ps}}}
proc balance_measure { registers } {
  set found {}
  foreach name $registers {
    set pin [sta::find_pin $name/CLK]
    foreach clock [get_property $pin clocks] {
      dict set found [get_name $clock] $name [balance_arrival $pin]
    }
  }
  return $found
}

proc balance_report { label registers } {
  dict for { clock members } [balance_measure $registers] {
    set limit [expr {0.05 * [sta::time_sta_ui [[sta::find_clock $clock] period]]}]
    foreach corner [dict keys [lindex $members 1]] {
      set mean [mean_clock_arrival $clock $corner]
      set times [lmap { name arrival } $members { dict get $arrival $corner }]
      set over [llength [lmap time $times { if { abs($time - $mean) <= $limit } { continue } }]]
      puts [format "balance: %s %s %s: %d port registers, %.1f to %.1f ps (mean %.1f) against the clock's mean %.1f, %d over %.1f ps" \
        $label $clock $corner [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $mean $over $limit]
    }
  }
}

# clock tree nets with their driver and the net of the clock gate above them
set tree {}
set pending {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    lappend pending $net $net NULL
  }
}
while { [llength $pending] > 0 } {
  set pending [lassign $pending net domain driver]
  if { [dict exists $tree [$net getName]] } {
    continue
  }
  dict set tree [$net getName] [list $domain $driver]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if { [regexp {^(BUF|HB|CLKBUF)} $cell] } {
      set below $domain
    } elseif { [string match ICG* $cell] && [[$iterm getMTerm] getName] eq "CLK" } {
      set below ""
    } else {
      continue
    }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
        set output_net [$output getNet]
        lappend pending $output_net [expr {$below eq "" ? $output_net : $below}] $inst
      }
    }
  }
}

set port_registers [balance_port_registers]
balance_report before $port_registers

# Wire delay to a new input is estimated by Elmore on M5, as the tree was sized.
set wire_ohm_per_um 19.3
set wire_ff_per_um 0.172

# late clock gates
# A buffer below a clock gate can only add delay, so a gate whose port registers are
# all late is fed from an earlier net of the tree above it instead.
dict for { clock members } [balance_measure $port_registers] {
  set mean [mean_clock_arrival $clock $balance_corner]
  set late {}
  dict for { name arrival } $members {
    set leaf [[[balance_inst $name] findITerm CLK] getNet]
    if { [dict exists $tree [$leaf getName]] } {
      dict lappend late [[lindex [dict get $tree [$leaf getName]] 0] getName] \
        [expr {[dict get $arrival $balance_corner] - $mean}]
    }
  }
  dict for { domain_name offsets } $late {
    set gate [lindex [dict get $tree $domain_name] 1]
    if { $gate eq "NULL" || [tcl::mathfunc::min {*}$offsets] <= $balance_trigger } {
      continue
    }
    set gate_clock [$gate findITerm CLK]
    set parent [lindex [dict get $tree [[$gate_clock getNet] getName]] 0]
    # root gates stay on the root net: nothing above them may be a delay
    if { [regexp {^u_gate_[a-z]+\.u_icg$} [$gate getName]] } {
      continue
    }
    lassign [$gate getLocation] x y
    set registers [lmap name [dict keys $members] {
      set leaf [[[balance_inst $name] findITerm CLK] getNet]
      if { [[lindex [dict get $tree [$leaf getName]] 0] getName] ne $domain_name } { continue }
      set name
    }]
    set offset 0.0
    foreach round { first second } {
      set shift [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
      set target [expr {[dict get [balance_arrival [sta::find_pin [$gate getName]/CLK]] $balance_corner] - $shift}]
      set best ""
      dict for { net_name entry } $tree {
        lassign $entry net_domain driver
        if { $net_domain ne $parent || $driver eq "NULL" } {
          continue
        }
        lassign [$driver getLocation] driver_x driver_y
        set length [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
        set output [lindex [lmap iterm [$driver getITerms] { if { [$iterm isOutputSignal] } { set iterm } else { continue } }] 0]
        set driven [dict get [balance_arrival [sta::find_pin [$driver getName]/[[$output getMTerm] getName]]] $balance_corner]
        set estimate [expr {$driven + $wire_ohm_per_um * $wire_ff_per_um * $length * $length / 2000.0}]
        set error [expr {abs($estimate + $offset - $target) + 0.1 * $length}]
        if { $best eq "" || $error < $best_error } {
          set best [list [$block findNet $net_name] $estimate $length]
          set best_error $error
        }
      }
      lassign $best net estimate length
      $gate_clock disconnect
      $gate_clock connect $net
      estimate_parasitics -placement
      sta::worst_slack_cmd max
      set actual [dict get [balance_arrival [sta::find_pin [$gate getName]/CLK]] $balance_corner]
      set offset [expr {$actual - $estimate}]
      set offsets [lmap name $registers { expr {[dict get [balance_arrival [sta::find_pin $name/CLK]] $balance_corner] - $mean} }]
      puts [format "balance: gate %s round %s from %s over %.0f um, %d port registers now %.1f to %.1f ps from the mean" \
        [$gate getName] $round [$net getName] $length [llength $registers] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    }
  }
}

# outlying port registers, grouped by leaf net and arrival
set groups {}
dict for { clock members } [balance_measure $port_registers] {
  set mean [mean_clock_arrival $clock $balance_corner]
  set outliers {}
  dict for { name arrival } $members {
    set offset [expr {[dict get $arrival $balance_corner] - $mean}]
    if { abs($offset) > $balance_trigger } {
      set leaf [[[balance_inst $name] findITerm CLK] getNet]
      lappend outliers [list [$leaf getName] $offset $name]
    }
  }
  set group ""
  foreach outlier [lsort -index 0 [lsort -real -index 1 $outliers]] {
    lassign $outlier leaf offset name
    if { $group eq "" || $leaf ne [dict get $group leaf] || $offset - [dict get $group first] > $balance_spread } {
      if { $group ne "" } {
        lappend groups $group
      }
      set group [dict create clock $clock target $mean leaf $leaf first $offset members {}]
    }
    dict lappend group members $name
  }
  if { $group ne "" } {
    lappend groups $group
  }
}
puts "balance: [llength $groups] groups to move"

set buffer_input_ff 1.5
set buffer_delay 20.0

# one buffer a group, at the centre of its registers, and its candidate nets
set index 0
set moves {}
foreach group $groups {
  set members [dict get $group members]
  set count [llength $members]
  set cell [expr {$count <= 8 ? "BUFx4_ASAP7_75t_R" : $count <= 24 ? "BUFx8_ASAP7_75t_R" : "BUFx12_ASAP7_75t_R"}]
  set master [odb::dbDatabase_findMaster [ord::get_db] $cell]
  set x 0
  set y 0
  foreach name $members {
    lassign [[balance_inst $name] getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  set x [expr {$x / $count}]
  set y [expr {$y / $count}]
  set domain [lindex [dict get $tree [dict get $group leaf]] 0]

  set candidates {}
  dict for { net_name entry } $tree {
    lassign $entry net_domain driver
    if { $net_domain ne $domain || $driver eq "NULL" } {
      continue
    }
    set net [$block findNet $net_name]
    lassign [$driver getLocation] driver_x driver_y
    set length [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
    set wire [expr {$wire_ohm_per_um * $wire_ff_per_um * $length * $length / 2000.0 \
      + $wire_ohm_per_um * $length * $buffer_input_ff / 1000.0}]
    set output [lindex [lmap iterm [$driver getITerms] { if { [$iterm isOutputSignal] } { set iterm } else { continue } }] 0]
    set driven [balance_arrival [sta::find_pin [$driver getName]/[[$output getMTerm] getName]]]
    if { [dict exists $driven $balance_corner] } {
      lappend candidates [list $net [expr {[dict get $driven $balance_corner] + $wire + $buffer_delay}] $length]
    }
  }

  set suffix [incr index]
  set buffer [odb::dbInst_create $block $master port_clkbuf_$suffix]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block port_clk_$suffix]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach name $members {
    set pin [[balance_inst $name] findITerm CLK]
    $pin disconnect
    $pin connect $net
  }
  lappend moves [dict create buffer $buffer members $members target [dict get $group target] candidates $candidates]
}

# The estimate misses the slew and load of each buffer, so after a first choice the
# error of each group is measured and the choice is made once more with it.
set offsets {}
foreach round { first second third } {
  set chosen {}
  foreach move $moves {
    set buffer [dict get $move buffer]
    set offset [expr {[dict exists $offsets [$buffer getName]] ? [dict get $offsets [$buffer getName]] : 0.0}]
    set best ""
    foreach candidate [dict get $move candidates] {
      lassign $candidate net estimate length
      set error [expr {abs($estimate + $offset - [dict get $move target]) + 0.1 * $length}]
      if { $best eq "" || $error < $best_error } {
        set best $candidate
        set best_error $error
      }
    }
    set input [$buffer findITerm A]
    if { [$input getNet] ne "NULL" } {
      $input disconnect
    }
    $input connect [lindex $best 0]
    dict set chosen [$buffer getName] $best
  }
  detailed_placement
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  foreach move $moves {
    set buffer [dict get $move buffer]
    lassign [dict get $chosen [$buffer getName]] net estimate length
    set times [lmap name [dict get $move members] { dict get [balance_arrival [sta::find_pin $name/CLK]] $balance_corner }]
    set actual [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set offsets [$buffer getName] [expr {$actual - $estimate}]
    puts [format "balance: %s round %s, %d registers from %s over %.0f um, arrival %.1f ps (estimated %.1f) against %.1f" \
      [$buffer getName] $round [llength [dict get $move members]] [$net getName] $length $actual $estimate [dict get $move target]]
  }
}

balance_report after $port_registers
