# root gates on the root net
# The tree builder balances the gated branches of clk against each other with buffers
# on the nets above the gates, and those buffers toggle in idle. Every root gate is put
# on the output of the tree's root buffer, next to which the gates were placed, the
# buffers that are then left without a load are removed, and the branches are aligned
# again with delay buffers below the gates, which stop with them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gate_tolerance 8.0
set ::delay_master [odb::dbDatabase_findMaster [ord::get_db] BUFx12_ASAP7_75t_R]

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc net_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc tree_buffer { inst } {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# rising arrival at a clock pin at the slow corner, midway between early and late
proc slow_arrival { pin_name } {
  set times {}
  foreach side { min max } {
    set paths [[lindex [[get_pins $pin_name] vertices] 0] path_iterator rise $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [regexp {^\S+ slow } [$path tag]] } {
        lappend times [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  if { [llength $times] == 0 } {
    error "gates: no arrival at $pin_name"
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

# n delay buffers between a net and the given loads of it
# The chain stands at the net's driver, and its last buffer at the centre of the loads,
# so that a leaf spread over the die is not driven from one end (run p11).
proc delay_below { net loads count name } {
  lassign [[[net_driver $net] getInst] getLocation] x y
  set load_x 0
  set load_y 0
  foreach load $loads {
    lassign [[$load getInst] getLocation] inst_x inst_y
    incr load_x $inst_x
    incr load_y $inst_y
  }
  set input $net
  for { set index 1 } { $index <= $count } { incr index } {
    set buffer [odb::dbInst_create [ord::get_db_block] $::delay_master delaybuf_${name}_$index]
    if { $index == $count && [llength $loads] > 0 } {
      set x [expr {$load_x / [llength $loads]}]
      set y [expr {$load_y / [llength $loads]}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    set input [odb::dbNet_create [ord::get_db_block] delaynet_${name}_$index]
    $input setSigType CLOCK
    [$buffer findITerm Y] connect $input
  }
  foreach load $loads {
    $load disconnect
    $load connect $input
  }
  return $input
}

# root gates and the root buffer
set clock_net [[$block findBTerm clk] getNet]
set root_gates {}
foreach inst [$block getInsts] {
  if { [regexp {^u_gate_[a-z]+\.u_icg$} [$inst getName]] } {
    lappend root_gates $inst
  }
}
if { [llength $root_gates] == 0 } {
  error "gates: no root clock gate found"
}
# The tree builder puts the gates on a tree of their own, driven from the port net
# beside the always-on flops' tree.
set root_buffer [$block findInst clkbuf_0_clk]
if { $root_buffer eq "NULL" } {
  error "gates: the tree builder left no root buffer clkbuf_0_clk"
}
set root_net [[$root_buffer findITerm Y] getNet]
set centre_x 0
set centre_y 0
foreach gate $root_gates {
  lassign [$gate getLocation] x y
  incr centre_x $x
  incr centre_y $y
}
$root_buffer setLocation [expr {$centre_x / [llength $root_gates]}] \
  [expr {$centre_y / [llength $root_gates] - 2 * [$::delay_master getHeight]}]

# gates onto the root net, and the buffers above them that lose every load
# The always-on flops are taken off the tree builder's branch as well and put on the
# root net, to get a delay chain of their own below.
set above {}
foreach gate $root_gates {
  set pin [$gate findITerm CLK]
  set net [$pin getNet]
  while { $net ne $root_net } {
    set driver [net_driver $net]
    if { $driver eq "NULL" || ![tree_buffer [$driver getInst]] } {
      break
    }
    dict set above [[$driver getInst] getName] 1
    set net [[[$driver getInst] findITerm A] getNet]
  }
  $pin disconnect
  $pin connect $root_net
}
set always_on {}
set pending [list $clock_net]
while { [llength $pending] > 0 } {
  set pending [lassign $pending net]
  foreach load [net_loads $net] {
    set inst [$load getInst]
    set cell [[$inst getMaster] getName]
    if { [string match SDFH* $cell] || [string match DFF* $cell] } {
      lappend always_on $load
    } elseif { [tree_buffer $inst] && $inst ne $root_buffer } {
      dict set above [$inst getName] 1
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}
foreach load $always_on {
  $load disconnect
  $load connect $root_net
}
set removed 0
set changed 1
while { $changed } {
  set changed 0
  foreach name [dict keys $above] {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if { [llength [net_loads $output]] == 0 } {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      dict unset above $name
      incr removed
      set changed 1
    }
  }
}
puts "gates: [llength $root_gates] root gates and [llength $always_on] always-on flops on [$root_net getName], $removed buffers above them removed"
if { [dict size $above] > 0 } {
  puts "gates: kept between the port and the root buffer: [dict keys $above]"
}

# groups of flops that share a delay point, by their nearest clock gate
# Flops behind a fine-grained gate form one group, delayed at that gate's output.
# Flops under a root gate's tree with no gate of their own, and the always-on flops,
# group by leaf net and are delayed on that net alone.
proc delay_groups { clock_net root_gates } {
  set groups {}
  set roots {}
  foreach gate $root_gates {
    dict set roots [$gate getName] 1
  }
  set pending [list [list $clock_net ""]]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending entry]
    lassign $entry net gate_net
    if { $net eq "NULL" } {
      continue
    }
    foreach load [net_loads $net] {
      set inst [$load getInst]
      set cell [[$inst getMaster] getName]
      if { [string match SDFH* $cell] || [string match DFF* $cell] } {
        set key [expr {$gate_net eq "" ? "leaf [$net getName]" : "gate [$gate_net getName]"}]
        dict lappend groups $key $load
      } elseif { [string match ICG* $cell] && [[$load getMTerm] getName] eq "CLK" } {
        set output [[$inst findITerm GCLK] getNet]
        if { $output ne "NULL" } {
          lappend pending [list $output [expr {[dict exists $roots [$inst getName]] ? "" : $output}]]
        }
      } elseif { [tree_buffer $inst] } {
        lappend pending [list [[$inst findITerm Y] getNet] $gate_net]
      }
    }
  }
  return $groups
}

proc group_mean { loads } {
  set times [lmap load $loads { slow_arrival [[$load getInst] getName]/CLK }]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# align the groups at the slow corner to the latest group's mean
# A gate that clocks no flop (the table memories, whose clock pins are put back after
# this step) gets a chain that ends one SRAM hookup ahead of the target.
set sram_hookup 75.0
set delay 32.0
set index 0
foreach round { first second } {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set groups [delay_groups $clock_net $root_gates]
  set means {}
  dict for { key loads } $groups {
    dict set means $key [group_mean $loads]
  }
  set target [tcl::mathfunc::max {*}[dict values $means]]
  set added 0
  set late_groups 0
  dict for { key loads } $groups {
    set mean [dict get $means $key]
    set count [expr {$target - $mean > $delay / 2 ? int(round(($target - $mean) / $delay)) : 0}]
    if { $count == 0 } {
      continue
    }
    lassign $key kind net_name
    set net [$block findNet $net_name]
    set members [expr {$kind eq "gate" ? [net_loads $net] : $loads}]
    delay_below $net $members $count g[incr index]_$round
    incr added $count
    incr late_groups
  }
  puts [format "gates: round %s, %d groups, target %.1f ps, %d groups delayed by %d buffers" \
    $round [dict size $groups] $target $late_groups $added]
  foreach gate $root_gates {
    set output [[$gate findITerm GCLK] getNet]
    if { [llength [net_loads $output]] > 0 && ![string match delaybuf_table* [[[lindex [net_loads $output] 0] getInst] getName]] } {
      continue
    }
    set last $output
    while { [llength [net_loads $last]] == 1 && [tree_buffer [[lindex [net_loads $last] 0] getInst]] } {
      set last [[[[lindex [net_loads $last] 0] getInst] findITerm Y] getNet]
    }
    set pin [expr {$last eq $output ? "[$gate getName]/GCLK" : "[[[net_driver $last] getInst] getName]/Y"}]
    set end [expr {[slow_arrival $pin] + $sram_hookup}]
    set count [expr {$target - $end > $delay / 2 ? int(round(($target - $end) / $delay)) : 0}]
    puts [format "gates: %s clocks no flop, chain end %.1f ps against %.1f, %d delay buffers added" \
      [$gate getName] $end $target $count]
    if { $count > 0 } {
      delay_below $last {} $count table_$round
    }
  }
}
