set platform $::env(FLOW_HOME)/platforms/asap7
set margin [expr {[info exists ::env(ECO_MARGIN)] ? $::env(ECO_MARGIN) : 3.0}]
set corners { SS FF }

# libraries by corner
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
set ::env(SDC_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# parasitics from the wires, with the rules that sign-off extracts with
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef [file rootname $::env(ECO_OUT)].spef
foreach corner $corners {
  read_spef -corner $corner [file rootname $::env(ECO_OUT)].spef
}

proc slack_summary { label } {
  puts [format "eco_swap: %s setup SS wns %.1f tns %.1f, hold FF wns %.1f tns %.1f" $label \
    [sta::worst_slack -corner SS -max] [sta::total_negative_slack -corner SS -max] \
    [sta::worst_slack -corner FF -min] [sta::total_negative_slack -corner FF -min]]
}

# The three flavours share one layout, so a swap between them changes no wire.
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

# logic cells on the worst path to each failing endpoint
proc path_cells { corner side } {
  set cells {}
  foreach path [find_timing_paths -corner $corner -path_delay $side -slack_max 0 \
      -group_path_count 400 -endpoint_path_count 1] {
    foreach pin [[$path path] pins] {
      if { [$pin is_top_level_port] } {
        continue
      }
      set name [get_full_name [$pin instance]]
      set inst [[ord::get_db_block] findInst $name]
      if { $inst eq "NULL" || [regexp {^(SDF|ICG|DFF|fakeram|BUFx12|BUFx8)} [[$inst getMaster] getName]] } {
        continue
      }
      dict set cells $name 1
    }
  }
  return [dict keys $cells]
}

slack_summary before
set block [ord::get_db_block]

# setup at SS: faster flavours along the failing paths, kept where hold at FF holds
set swapped 0
for { set round 0 } { $round < 4 } { incr round } {
  set names [path_cells SS max]
  if { [llength $names] == 0 } {
    break
  }
  set hold_before [sta::worst_slack -corner FF -min]
  set moved {}
  foreach name $names {
    set inst [$block findInst $name]
    if { $inst ne "NULL" && [flavour_swap $inst faster] } {
      lappend moved $inst
    }
  }
  sta::worst_slack_cmd max
  if { [sta::worst_slack -corner FF -min] < min(0.0, $hold_before) } {
    foreach inst $moved {
      flavour_swap $inst slower
    }
    puts "eco_swap: setup round $round took back [llength $moved] swaps, hold at FF would fail"
    break
  }
  incr swapped [llength $moved]
  slack_summary "setup round $round, [llength $moved] cells faster,"
  if { [llength $moved] == 0 } {
    break
  }
}

# hold at FF: slower flavours along the failing paths, kept where setup at SS holds
for { set round 0 } { $round < 4 } { incr round } {
  set names [path_cells FF min]
  if { [llength $names] == 0 } {
    break
  }
  set kept 0
  foreach name $names {
    set inst [$block findInst $name]
    if { $inst eq "NULL" || ![flavour_swap $inst slower] } {
      continue
    }
    set worst 1e30
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        set slack [get_property [sta::find_pin $name/[[$iterm getMTerm] getName]] slack_max]
        if { $slack ne "" && $slack < $worst } {
          set worst $slack
        }
      }
    }
    if { $worst < $margin } {
      flavour_swap $inst faster
    } else {
      incr kept
    }
  }
  incr swapped $kept
  slack_summary "hold round $round, $kept cells slower,"
  if { $kept == 0 } {
    break
  }
}

slack_summary after
puts "eco_swap: $swapped flavour swaps"
write_db $::env(ECO_OUT)
