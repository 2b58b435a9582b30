proc fail { message } {
  puts "FAIL $message"
  exit 2
}

foreach name { VIEW CORNER SDC_FILE TABLE } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
}
set view $::env(VIEW)
set corner $::env(CORNER)
set table $::env(TABLE)
set platform $::env(FLOW_HOME)/platforms/asap7
# Largest difference of slack between the block and its model, in ps. The model does
# not scale the delay of the wire from an output's last driver to its pin with the load
# outside, which left up to 5.5 ps at FF on the long scan_out wires (run p10).
set tolerance [expr {[info exists ::env(TOLERANCE)] ? $::env(TOLERANCE) : 6.0}]
# The resets are bounded from the pin by set_max_delay -ignore_clock_latency. The model
# turns them into setup and hold arcs against the clock pin, so they are not compared.
set skipped { rst_n cfg_rst_n }

# the block with its parasitics, or its model in a wrapper of the same ports
if { $view eq "block" } {
  foreach name { FINAL_ODB FINAL_SPEF } {
    if { ![info exists ::env($name)] || ![file isfile $::env($name)] } {
      fail "$name must name a file"
    }
  }
  foreach flavour { RVT LVT SLVT } {
    foreach { family version } { AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib } {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${flavour}_${corner}_nldm_$version
    }
  }
  read_liberty $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty $platform/lib/NLDM/fakeram_256x64.lib
  read_db $::env(FINAL_ODB)
} elseif { $view eq "model" } {
  foreach name { MODEL NETLIST } {
    if { ![info exists ::env($name)] || ![file isfile $::env($name)] } {
      fail "$name must name a file"
    }
  }
  if { ![file isfile $table] } {
    fail "no figures of the block in $table"
  }
  # The first library sets the units, and the model's are the constraints' (ps, fF).
  read_liberty $::env(MODEL)
  read_liberty $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty $platform/lib/NLDM/fakeram_256x64.lib

  # ports as the final netlist declares them
  set declarations {}
  set netlist [open $::env(NETLIST)]
  while { [gets $netlist line] >= 0 } {
    if { [regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name] } {
      lappend declarations [list $direction [string trim $range] $name]
    } elseif { [regexp {^\s*wire\s} $line] } {
      break
    }
  }
  close $netlist
  if { [llength $declarations] == 0 } {
    fail "no port declarations in $::env(NETLIST)"
  }
  set wrapper [file rootname $table]_wrapper.v
  set file [open $wrapper w]
  puts $file "module handoff_top ([join [lmap port $declarations { lindex $port 2 }] {, }]);"
  foreach port $declarations {
    lassign $port direction range name
    puts $file "  $direction $range $name;"
  }
  set connections [lmap port $declarations { format ".%s(%s)" [lindex $port 2] [lindex $port 2] }]
  puts $file "  despina_ec u_block ([join $connections {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design handoff_top
} else {
  fail "VIEW must be block or model, not $view"
}

# Port delays count from the ideal clock edge, as they do in the model. The model is
# written without derates, so none are applied here.
set ::env(SDC_MODE) func
set ::clock_tree_built 0
foreach file $::env(SDC_FILE) {
  if { [catch { read_sdc $file } message] } {
    fail "constraints $file: $message"
  }
}
set_propagated_clock [all_clocks]
unset_timing_derate

# The parasitics follow the constraints, because a port load set after them is not timed.
if { $view eq "block" } {
  read_spef $::env(FINAL_SPEF)
}

# worst setup and hold slack of every data port
set unit_ps [expr {[sta::time_ui_sta 1] * 1e12}]
set figures {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  if { $name in $skipped } {
    continue
  }
  set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach { check delay } { setup max hold min } {
    set ends [find_timing_paths $side $port -path_delay $delay -group_path_count 1]
    if { [llength $ends] == 0 } {
      continue
    }
    set slack [expr {[get_property [lindex $ends 0] slack] * $unit_ps}]
    dict set figures "$name $check" $slack
  }
}
if { [dict size $figures] == 0 } {
  fail "no port of the $view at $corner has a constrained path"
}

if { $view eq "block" } {
  set file [open $table w]
  dict for { key slack } $figures {
    puts $file [format "%s %.3f" $key $slack]
  }
  close $file
  puts "block at $corner: [dict size $figures] port figures written to $table"
  exit 0
}

# model against block
set block {}
set file [open $table]
while { [gets $file line] >= 0 } {
  if { [llength $line] != 3 || ![string is double -strict [lindex $line 2]] } {
    fail "unparsed line in $table: $line"
  }
  dict set block "[lindex $line 0] [lindex $line 1]" [lindex $line 2]
}
close $file

# write_timing_model gives only the latest clock-to-output time, which the top then
# also takes as the earliest, so hold at the outputs is reported and not compared.
set outputs [lmap port [all_outputs] { get_full_name $port }]
set failed 0
set largest 0.0
set largest_key ""
set output_hold 0.0
set output_hold_key ""
foreach key [lsort -unique [concat [dict keys $block] [dict keys $figures]]] {
  if { ![dict exists $figures $key] } {
    puts "FAIL $key: the block has a path ([format %.1f [dict get $block $key]] ps slack), the model none"
    incr failed
    continue
  }
  if { ![dict exists $block $key] } {
    puts "FAIL $key: the model has a path ([format %.1f [dict get $figures $key]] ps slack), the block none"
    incr failed
    continue
  }
  set difference [expr {[dict get $figures $key] - [dict get $block $key]}]
  if { [lindex $key 0] in $outputs && [lindex $key 1] eq "hold" } {
    if { abs($difference) > abs($output_hold) } {
      set output_hold $difference
      set output_hold_key $key
    }
    continue
  }
  if { abs($difference) > abs($largest) } {
    set largest $difference
    set largest_key $key
  }
  if { abs($difference) > $tolerance } {
    puts [format "FAIL %s: slack %.1f ps on the model, %.1f ps on the block, %+.1f ps" $key \
      [dict get $figures $key] [dict get $block $key] $difference]
    incr failed
  }
}
puts [format "note: hold at the outputs not compared, model up to %+.1f ps (%s)" $output_hold $output_hold_key]
puts [format "model at %s: %d port figures, largest difference %+.1f ps (%s), tolerance %.1f ps" \
  $corner [dict size $block] $largest $largest_key $tolerance]
if { $failed > 0 } {
  puts "FAIL $failed of [dict size $block] figures of the $corner model"
  exit 1
}
puts "PASS model at $corner"
