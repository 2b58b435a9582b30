# Timing ECO on the routed block
# Slack is read with parasitics extracted from the routed wires by the rules that
# sign-off extracts with, at SS and FF in the flow mode, whose paths hold those of
# the func and shift modes. Cells on failing setup
# paths move to a faster flavour (the three flavours share one layout, so no wire
# changes). Each failing hold endpoint gets a buffer in front of its pin. Only the
# new buffers are legalized, every other cell stays where it is, and only the nets
# whose pins changed or moved lose their wires and are routed again.
set platform $::env(FLOW_HOME)/platforms/asap7
set routed_spef [file rootname $::env(ECO_OUT)]_routed.spef

# The extraction rewrites the wires that it reads into another encoding and drops
# the router's patches, and the detailed router then finds violations all over the
# wires that it keeps (runs p9 and p10). It therefore runs in a session of its own
# on the router's database, and this session only reads its SPEF.
# The same session lists the register clock pins whose slew at TT on the extracted
# wires exceeds the clock slew target, by the net that drives them.
set slew_list [file rootname $::env(ECO_OUT)]_clock_slew.txt
# sign-off's 60 ps at TT, less 4 ps for the wires that the ECO routes again
set clock_slew_target 56.0
if { [info exists ::env(ECO_EXTRACT_ONLY)] } {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_TT_nldm_*.lib*] {
    read_liberty $lib
  }
  foreach macro { fakeram_256x128 fakeram_256x64 } {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  read_db $::env(ECO_IN)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $routed_spef

  set ::env(SDC_MODE) func
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  read_spef $routed_spef
  set file [open $slew_list w]
  set over {}
  # the clock pins of the registers and of the clock gates below the root gates: in run
  # p12 two gates 190 um apart shared one leaf and read 62 ps at TT after routing
  set clock_pins [all_registers -edge_triggered -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match ICG* [[$inst getMaster] getName]] && ![regexp {^u_gate_[a-z]+\.u_icg$} [$inst getName]] } {
      lappend clock_pins [get_pins [$inst getName]/CLK]
    }
  }
  foreach pin $clock_pins {
    set slew [get_property $pin slew_max]
    if { $slew > $clock_slew_target } {
      lappend over [list [[[sta::sta_to_db_pin $pin] getNet] getName] [get_full_name $pin] $slew]
    }
  }
  foreach entry [lsort -index 1 $over] {
    puts $file $entry
  }
  close $file
  puts [format "eco: %d register and gate clock pins over %.1f ps at TT" [llength $over] $clock_slew_target]
  exit
}
set ::env(ECO_EXTRACT_ONLY) 1
exec [info nameofexecutable] -no_splash -exit -threads [thread_count] [info script] >@ stdout 2>@ stderr
unset ::env(ECO_EXTRACT_ONLY)

set corners { SS FF }
# slack kept at both ends of a hold endpoint, in ps
set hold_target [expr {[info exists ::env(ECO_HOLD_TARGET)] ? $::env(ECO_HOLD_TARGET) : 5.0}]
set setup_keep [expr {[info exists ::env(ECO_SETUP_KEEP)] ? $::env(ECO_SETUP_KEEP) : 25.0}]
# setup slack sought at SS, in ps, as a margin for the new routes: in run p12 the
# second round's route of its 27 hold buffers took 4.7 ps of setup beyond the
# estimate, so 6 ps left too little
set setup_target [expr {[info exists ::env(ECO_SETUP_TARGET)] ? $::env(ECO_SETUP_TARGET) : 10.0}]
set hold_cell BUFx2_ASAP7_75t_R

define_corners {*}$corners
foreach corner $corners {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_${corner}_nldm_*.lib*] {
    read_liberty -corner $corner $lib
  }
  foreach macro { fakeram_256x128 fakeram_256x64 } {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

read_db $::env(ECO_IN)
source $platform/setRC.tcl
# The SDC is read on the extracted wires, as the sign-off run reads it, since the port
# budgets count from the register nearest the mean arrival at the time it is read. Read
# before the SPEF, it picked a register 22.6 ps earlier at SS on run p15's database, and
# an input path to a clock gate read +3.7 ps here and -1.0 ps at sign-off. The SPEF is
# read again after it, so that the SDC's loads are timed.
foreach corner $corners {
  read_spef -corner $corner $routed_spef
}
unset -nocomplain ::env(SDC_MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach corner $corners {
  read_spef -corner $corner $routed_spef
}

# the routing layers and adjustment of the flow's global route
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Hold is read at both corners: in run p15 the ECO met hold at FF and the sign-off run
# found -1.6 ps at SS behind a clock buffer that the tree's skew at SS made late.
proc slack_summary { label } {
  puts [format "eco: %s setup SS wns %.1f tns %.1f, hold SS and FF wns %.1f tns %.1f" $label \
    [sta::worst_slack -corner SS -max] [sta::total_negative_slack -corner SS -max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min]]
}

# the first index free for a new cell and its net, since a second round finds the
# first round's names
proc free_index { prefix } {
  set block [ord::get_db_block]
  set index 1
  while { [$block findInst ${prefix}_$index] ne "NULL" || [$block findNet ${prefix}_net_$index] ne "NULL" } {
    incr index
  }
  return $index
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

# middle of the bounding box of a net's loads
proc load_centre { net } {
  set xs {}
  set ys {}
  foreach iterm [net_loads $net] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

proc flavour_swap { inst direction } {
  set master [[$inst getMaster] getName]
  if { ![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> base flavour] } {
    return 0
  }
  set next [dict get [expr {$direction eq "faster" ? {R L L SL SL {}} : {SL L L R R {}}}] $flavour]
  if { $next eq "" } {
    return 0
  }
  set target [[ord::get_db] findMaster ${base}${next}]
  if { $target eq "NULL" } {
    return 0
  }
  $inst swapMaster $target
  return 1
}

# cells on the worst path to each setup endpoint at SS short of the target, the flops
# at both ends included: in run p15 a carry chain from a count bank to a branch register
# was SLVT throughout and still 3.7 ps short
proc setup_path_cells { target } {
  set cells {}
  foreach path [find_timing_paths -corner SS -path_delay max -slack_max $target \
      -group_path_count 400 -endpoint_path_count 1] {
    foreach pin [[$path path] pins] {
      if { [$pin is_top_level_port] } {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if { $inst eq "NULL" || [regexp {^(ICG|fakeram)} [[$inst getMaster] getName]] } {
        continue
      }
      # cells of the clock tree keep their flavour
      set clock_cell 0
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
          set clock_cell 1
        }
      }
      if { !$clock_cell } {
        dict set cells [$inst getName] 1
      }
    }
  }
  return [dict keys $cells]
}

slack_summary before

# setup at SS: faster flavours along the failing paths, kept where hold holds
# It runs before the edits and again after the hold buffers, whose delay and load
# took 9 ps of setup in the second round of run p12.
set swapped 0
proc setup_swaps { target } {
  set block [ord::get_db_block]
  for { set round 0 } { $round < 4 } { incr round } {
    set names [setup_path_cells $target]
    if { [llength $names] == 0 } {
      break
    }
    set hold_before [sta::worst_slack -min]
    set moved {}
    foreach name $names {
      set inst [$block findInst $name]
      if { $inst ne "NULL" && [flavour_swap $inst faster] } {
        lappend moved $inst
      }
    }
    if { [sta::worst_slack -min] < min(0.0, $hold_before) } {
      foreach inst $moved {
        flavour_swap $inst slower
      }
      puts "eco: setup round $round took back [llength $moved] swaps, hold would fail"
      break
    }
    incr ::swapped [llength $moved]
    slack_summary "setup round $round, [llength $moved] cells faster,"
    if { [llength $moved] == 0 } {
      break
    }
  }
}
setup_swaps $setup_target

# Port registers of a clock sit within 5% of its period of the mean arrival at every
# corner. Those that the tree left too early get a clock buffer of their own, one a
# leaf net, which delays them by about its own delay. The registers are found as in
# the port-register step after the tree: the ends of port paths that are budgeted
# from the mean, not by set_max_delay.
set port_keep [expr {[info exists ::env(ECO_PORT_KEEP)] ? $::env(ECO_PORT_KEEP) : 4.0}]
proc port_registers {} {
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
    if { [llength $ends] == 0 || [[lindex $ends 0] is_path_delay] } {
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

# {clock {leaf net {register ...}}} of the port registers earlier than the window
# allows, less port_keep, at SS
proc early_port_registers { registers } {
  set found {}
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set limit [expr {0.05 * [sta::time_sta_ui [$clock period]]}]
    set mean [mean_clock_arrival $clock_name SS]
    set offsets {}
    foreach name $registers {
      set pin [sta::find_pin $name/CLK]
      if { $pin eq "" || [lsearch [lmap c [get_property $pin clocks] { get_name $c }] $clock_name] < 0 } {
        continue
      }
      set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $clock_name SS]
      set offset [expr {[sta::time_sta_ui $arrival] - $mean}]
      lappend offsets $offset
      if { abs($offset) > $limit - $::port_keep } {
        set leaf [[[sta::sta_to_db_inst [sta::find_instance $name]] findITerm CLK] getNet]
        puts [format "eco: %s port register %s at %.1f ps from the mean, on %s" $clock_name $name $offset [$leaf getName]]
        if { $offset < 0 } {
          set group [expr {[dict exists $found $clock_name [$leaf getName]] ? [dict get $found $clock_name [$leaf getName]] : {}}]
          dict set found $clock_name [$leaf getName] [linsert $group end $name]
        }
      }
    }
    if { [llength $offsets] > 0 } {
      puts [format "eco: %s SS: %d port registers %.1f to %.1f ps from the mean %.1f, limit %.2f" $clock_name \
        [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $mean $limit]
    }
  }
  return $found
}

# Registers split into groups at every gap over 20 um along the longer side of their
# box, again within each group until none is left. In run p15 one port buffer at the
# middle of three registers 83 um apart drove them at 75.4 ps at TT after the route.
proc place_groups { names } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set places [lmap name $names {
    list $name {*}[[sta::sta_to_db_inst [sta::find_instance $name]] getLocation] }]
  set spans {}
  foreach axis { 1 2 } {
    set values [lmap place $places { lindex $place $axis }]
    lappend spans [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  }
  set axis [expr {[lindex $spans 0] >= [lindex $spans 1] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $places]
  set groups {}
  set group [list [lindex $sorted 0 0]]
  for { set position 1 } { $position < [llength $sorted] } { incr position } {
    if { [lindex $sorted $position $axis] - [lindex $sorted [expr {$position - 1}] $axis] > 20.0 * $dbu } {
      lappend groups $group
      set group {}
    }
    lappend group [lindex $sorted $position 0]
  }
  lappend groups $group
  if { [llength $groups] == 1 } {
    return $groups
  }
  set found {}
  foreach group $groups {
    lappend found {*}[place_groups $group]
  }
  return $found
}

set port_list [port_registers]
set early [early_port_registers $port_list]

# hold at SS and FF: a buffer in front of each endpoint short of the target, where the
# endpoint's setup at SS keeps enough slack for the buffer's delay
# Path objects lose their meaning at the next timing query, so the endpoints' names
# are taken first.
proc hold_endpoints { target keep } {
  set names [lmap path [find_timing_paths -path_delay min -slack_max $target \
    -group_path_count 400 -endpoint_path_count 1] { get_full_name [[$path vertex] pin] }]
  set endpoints {}
  foreach name $names {
    set pin [sta::find_pin $name]
    set setup [expr {$pin eq "" ? "" : [get_property $pin slack_max]}]
    if { $pin eq "" || $setup eq "" || $setup < $keep } {
      puts [format "eco: hold endpoint %s left, setup slack %s ps" $name $setup]
      continue
    }
    lappend endpoints $name
  }
  return $endpoints
}
set endpoints [hold_endpoints $hold_target $setup_keep]

# outputs whose last wire is long, with setup slack to spare at SS
# The timing model does not scale the delay of a long wire beyond an output's last
# driver with the load outside (scan_out[0] in run p11, 160 um and 9 ps off the
# block). Such an output gets a buffer at its pin, where setup keeps 100 ps.
set far_outputs {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "OUTPUT" || $net eq "NULL" } {
    continue
  }
  set port_box [$bterm getBBox]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lassign [[$iterm getInst] getLocation] x y
      set length [expr {double(abs($x - [$port_box xMin]) + abs($y - [$port_box yMin])) / $dbu}]
      set slack [get_property [sta::find_pin [$bterm getName]] slack_max]
      if { $length > 100.0 && $slack ne "" && $slack > 100.0 } {
        lappend far_outputs [$bterm getName]
        puts [format "eco: output %s %.0f um from its driver, setup slack %.1f ps" [$bterm getName] $length $slack]
      }
    }
  }
}

# clock nets with register pins over the slew target, with their worst pin
# The second round leaves the clock nets alone and reports what is left.
set clock_edits [expr {[info exists ::env(ECO_CLOCK_EDITS)] ? $::env(ECO_CLOCK_EDITS) : 1}]
set slew_nets {}
set file [open $slew_list]
while { [gets $file line] >= 0 && $clock_edits } {
  lassign $line net_name pin_name slew
  if { ![dict exists $slew_nets $net_name] || $slew > [lindex [dict get $slew_nets $net_name] 1] } {
    dict set slew_nets $net_name [list $pin_name $slew]
  }
}
close $file

set new_cells {}
set statuses {}
foreach inst [$block getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
}
# pins and places of the routed nets, to find the wires that the edits break
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getOrient] {*}[$inst getLocation]]
  }
  return [lsort $pins]
}
set routed_pins {}
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
    dict set routed_pins [$net getName] [net_pins $net]
  }
}

remove_fillers

# the global router follows the edits from here
global_route -start_incremental
set slew_moved {}
if { [llength $endpoints] > 0 || [dict size $early] > 0 || [dict size $slew_nets] > 0 \
    || [llength $far_outputs] > 0 } {
  # A clock net over the slew target is split: a copy of its buffer on the same input
  # takes the loads beyond the widest gap along the longer side of the loads' box, or
  # beyond the median where no gap is wider than 20 um, and each buffer stands in the
  # middle of its own loads. In run p12 a leaf of 30 loads over 83 um whose buffer was
  # only moved to the middle came back from the router at 86.7 ps, and the split leaf
  # at under 56 ps.
  foreach net_name [lsort [dict keys $slew_nets]] {
    lassign [dict get $slew_nets $net_name] pin_name slew
    set net [$block findNet $net_name]
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]] || [llength [net_loads $net]] < 2 } {
      puts [format "eco: clock slew %.1f ps at %s left, %s has no buffer to split" $slew $pin_name $net_name]
      continue
    }
    set spans {}
    foreach axis { 0 1 } {
      set places [lmap iterm [net_loads $net] { lindex [[$iterm getInst] getLocation] $axis }]
      lappend spans [expr {[tcl::mathfunc::max {*}$places] - [tcl::mathfunc::min {*}$places]}]
    }
    set axis [expr {[lindex $spans 0] >= [lindex $spans 1] ? 0 : 1}]
    set loads [lsort -integer -index 1 [lmap iterm [net_loads $net] {
      list $iterm [lindex [[$iterm getInst] getLocation] $axis] }]]
    set cut [expr {[llength $loads] / 2}]
    set widest [expr {20.0 * $dbu}]
    for { set position 1 } { $position < [llength $loads] } { incr position } {
      set gap [expr {[lindex $loads $position 1] - [lindex $loads [expr {$position - 1}] 1]}]
      if { $gap > $widest } {
        set widest $gap
        set cut $position
      }
    }
    set far [lrange $loads $cut end]
    set index [free_index eco_clock]
    set copy [odb::dbInst_create $block [$driver getMaster] eco_clock_$index]
    set copy_net [odb::dbNet_create $block eco_clock_net_$index]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach entry $far {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation {*}[load_centre $copy_net]
    $copy setPlacementStatus PLACED
    $driver setLocation {*}[load_centre $net]
    set action "split, [llength $far] of [llength $loads] loads behind [$copy getName]"
    $driver setPlacementStatus PLACED
    dict set slew_moved [$driver getName] 1
    puts [format "eco: clock slew %.1f ps at %s, %s %s" $slew $pin_name [$driver getName] $action]
  }

  set output_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set core [$block getCoreArea]
  foreach name $far_outputs {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    set port_box [$bterm getBBox]
    set index [free_index eco_output]
    set buffer [odb::dbInst_create $block $output_master eco_output_$index]
    set inner_net [odb::dbNet_create $block eco_output_net_$index]
    # The port keeps its net, whose name the netlist writes as the port, and the old
    # driver moves to the new net.
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        $iterm disconnect
        $iterm connect $inner_net
      }
    }
    [$buffer findITerm A] connect $inner_net
    [$buffer findITerm Y] connect $net
    set x [expr {min(max([$port_box xMin], [$core xMin]), [$core xMax] - [$output_master getWidth])}]
    set y [expr {min(max([$port_box yMin], [$core yMin]), [$core yMax] - [$output_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "eco: $name driven by [$buffer getName] at its pin"
  }

  # New nets get parasitics estimated from placement, the others keep the extracted ones.
  estimate_parasitics -placement
  foreach corner $corners {
    read_spef -corner $corner $routed_spef
  }
  # A leaf net whose loads are all early gets the buffer before its driver; otherwise
  # each group of early registers that lie together (place_groups) moves to a new net
  # behind a buffer of its own on the leaf net, in the group's middle.
  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  dict for { clock_name leaves } $early {
    dict for { leaf_name names } $leaves {
      set leaf [$block findNet $leaf_name]
      set driver ""
      set loads 0
      foreach iterm [$leaf getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
        } else {
          incr loads
        }
      }
      if { $loads == [llength $names] && $driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]] } {
        set index [free_index eco_port]
        set buffer [odb::dbInst_create $block $buffer_master eco_port_$index]
        set net [odb::dbNet_create $block eco_port_net_$index]
        $net setSigType CLOCK
        set input [$driver findITerm A]
        set upper [$input getNet]
        lassign [$driver getLocation] x y
        $input disconnect
        $input connect $net
        [$buffer findITerm A] connect $upper
        [$buffer findITerm Y] connect $net
        puts "eco: $leaf_name: [llength $names] port registers, [$buffer getName] before [$driver getName]"
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        continue
      }
      foreach group [place_groups $names] {
        set index [free_index eco_port]
        set buffer [odb::dbInst_create $block $buffer_master eco_port_$index]
        set net [odb::dbNet_create $block eco_port_net_$index]
        $net setSigType CLOCK
        set x 0
        set y 0
        foreach name $group {
          lassign [[sta::sta_to_db_inst [sta::find_instance $name]] getLocation] inst_x inst_y
          incr x $inst_x
          incr y $inst_y
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        [$buffer findITerm A] connect $leaf
        [$buffer findITerm Y] connect $net
        foreach name $group {
          set pin [[sta::sta_to_db_inst [sta::find_instance $name]] findITerm CLK]
          $pin disconnect
          $pin connect $net
        }
        puts "eco: $leaf_name: [llength $group] of $loads loads behind [$buffer getName]"
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
      }
    }
  }
  if { [dict size $early] > 0 } {
    estimate_parasitics -placement
    foreach corner $corners {
      read_spef -corner $corner $routed_spef
    }
  }
  if { [dict size $early] > 0 } {
    early_port_registers $port_list
  }
  # The clock and output edits and the port buffers move arrivals, so hold is read again.
  set endpoints [hold_endpoints $hold_target $setup_keep]
  set index 0
  foreach name $endpoints {
    set pin [sta::find_pin $name]
    if { $pin eq "" || [$pin is_top_level_port] } {
      puts "eco: hold endpoint $name left, no instance pin"
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell $hold_cell -net [get_nets [[$iterm getNet] getName]] \
      -load_pins [get_pins $name] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_hold_[incr index] -net_name eco_hold_net_$index
  }

  # Only the new cells move: every other cell is locked while they are legalized.
  foreach inst [$block getInsts] {
    if { [dict exists $statuses [$inst getName]] && ![dict exists $slew_moved [$inst getName]] } {
      if { [$inst isPlaced] } {
        $inst setPlacementStatus LOCKED
      }
    } else {
      lappend new_cells [$inst getName]
    }
  }
  puts "eco: [llength $new_cells] new cells"
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $statuses $name] } {
      $inst setPlacementStatus [dict get $statuses $name]
    }
  }
  check_placement -verbose

  # setup again, with the hold buffers' nets estimated from their places
  estimate_parasitics -placement
  foreach corner $corners {
    read_spef -corner $corner $routed_spef
  }
  slack_summary "after the hold buffers,"
  setup_swaps $setup_target
}

# Flavour moves need no new wires, so the leakage recovery comes after every edit.
source [file join [file dirname [info script]] leakage_recovery.tcl]
slack_summary "edited, before routing,"

# wires of the nets whose pins changed or moved
set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if { [dict exists $routed_pins $name] && [net_pins $net] ne [dict get $routed_pins $name] } {
    odb::dbWire_destroy [$net getWire]
    lappend rerouted $name
  }
}
puts "eco: [llength $rerouted] nets lose their wires: [lsort $rerouted]"

global_route -end_incremental

# The router's passes are given one by one, as in its own schedule: clip, offset,
# maze iterations, costs of DRC, marker and fixed shape, marker decay, rip-up mode
# and guides followed. The first three route only the nets without wires (mode 3)
# but visit the whole die and hold a quarter of it at once. With the router's
# 7-gcell clips that took over 21 GB on this block, so they use 21-gcell clips.
# The later passes repair around the markers (mode 0). The full rip-up passes of
# the router's schedule (mode 1) are left out, since they route the whole block again.
# Note that the first pass finds about 970 spacing violations on M1 and M2 between
# the rails and the clock nets with a non-default rule even on the router's database
# left unchanged, so the repair passes route parts of those nets again.
detailed_route -single_step_dr -verbose 1 -output_drc [file rootname $::env(ECO_OUT)]_drc.rpt
set passes {
  {21 0 3 8 0 8 0.95 3 1}
  {21 -7 3 8 8 8 0.95 3 1}
  {21 -14 3 8 8 8 0.95 3 1}
  {7 0 8 8 32 16 0.95 0 0}
  {7 -1 8 8 32 16 0.95 0 0}
  {7 -2 8 8 32 16 0.95 0 0}
  {7 -3 8 8 32 16 0.95 0 0}
  {7 -4 8 8 32 16 0.95 0 0}
  {7 -5 8 8 32 16 0.95 0 0}
  {7 -6 8 8 32 16 0.95 0 0}
  {7 0 8 16 32 24 0.95 0 0}
  {7 -1 8 16 32 24 0.95 0 0}
  {7 -2 8 16 32 24 0.95 0 0}
  {7 -3 8 16 32 24 0.95 0 0}
  {7 -4 8 16 32 24 0.95 0 0}
  {7 -5 8 16 32 32 0.95 0 0}
  {7 -6 8 16 32 32 0.95 0 0}
}
foreach pass $passes {
  drt::step_dr {*}$pass
  if { [detailed_route_num_drvs] == 0 } {
    break
  }
}
drt::step_end
set violations [detailed_route_num_drvs]
if { $violations > 0 } {
  error "eco: detailed route ended with $violations violations"
}
set antenna_nets [check_antennas]
if { $antenna_nets > 0 } {
  error "eco: $antenna_nets nets break the antenna rules"
}

set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [regexp {^(FILLERxp5|FILLER|DECAPx[0-9]+)_ASAP7_75t_(R|L|SL)$} [$master getName]] } {
      lappend fillers [$master getName]
    }
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
write_db $::env(ECO_OUT)

# report only: the database is written before this extraction rewrites the wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef [file rootname $::env(ECO_OUT)].spef
foreach corner $corners {
  read_spef -corner $corner [file rootname $::env(ECO_OUT)].spef
}
slack_summary after
puts "eco: $swapped flavour swaps, [llength $new_cells] new cells, [llength $rerouted] nets routed again"
