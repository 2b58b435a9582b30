# hand-off views of the final block, one view a session
set platform $::env(FLOW_HOME)/platforms/asap7
set view $::env(VIEW)
set out $::env(OUT)

proc read_corner { corner } {
  foreach flavour { RVT LVT SLVT } {
    foreach { family version } { AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib } {
      read_liberty -corner $corner $::platform/lib/NLDM/asap7sc7p5t_${family}_${flavour}_${corner}_nldm_$version
    }
  }
  read_liberty -corner $corner $::platform/lib/NLDM/fakeram_256x128.lib
  read_liberty -corner $corner $::platform/lib/NLDM/fakeram_256x64.lib
}

# Each view starts with a line that says how it was made, in its own comment syntax.
proc note { file opening closing } {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set channel [open $file w]
  puts $channel [join [list $opening $::env(NOTE) {*}$closing]]
  puts -nonewline $channel $text
  close $channel
}

switch $view {
  transitions {
    # edge rate of the specification's driver at each data input
    set corner $::env(CORNER)
    define_corners $corner
    read_corner $corner
    read_db $::env(FINAL_ODB)
    read_spef $::env(FINAL_SPEF)
    set ::env(SDC_MODE) func
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)

    set channel [open $out w]
    foreach port [all_inputs -no_clocks] {
      foreach edge { rise fall } {
        set slew [get_property $port slew_max_$edge]
        puts $channel [format "set_input_transition -%s %.2f \[get_ports {%s}\]" $edge $slew [get_full_name $port]]
      }
    }
    close $channel
  }

  liberty {
    # With several corners loaded, write_timing_model gives the fast view the slow
    # clock-to-output, so each corner has a session of its own.
    set corner $::env(CORNER)
    define_corners $corner
    read_corner $corner
    read_db $::env(FINAL_ODB)
    read_spef $::env(FINAL_SPEF)
    set ::env(SDC_MODE) func
    set ::clock_tree_built 1
    foreach file $::env(SDC_FILE) {
      read_sdc $file
    }
    write_timing_model -library_name despina_ec_$corner $out
    note $out "/*" "*/"
  }

  constraints {
    # The port budgets name the register nearest the mean clock arrival at both corners.
    define_corners SS FF
    read_corner SS
    read_corner FF
    read_db $::env(FINAL_ODB)
    read_spef -corner SS $::env(FINAL_SPEF)
    read_spef -corner FF $::env(FINAL_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    write_sdc -no_timestamp $out
    note $out "#" {}
  }

  abstract {
    read_db $::env(FINAL_ODB)
    set block [ord::get_db_block]

    # The accelerator's grid joins the block on its M8 and M9 straps. pdngen pins only
    # the M9 ones, so the M8 straps become pins too. The supply wires are then dropped
    # from this copy, so that M8 and M9 carry no obstruction beside the pins.
    foreach name { VDD VSS } {
      set net [$block findNet $name]
      set bterm [lindex [$net getBTerms] 0]
      set pin [odb::dbBPin_create $bterm]
      set straps 0
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if { ![$box isVia] && [[$box getTechLayer] getName] eq "M8" } {
            odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            incr straps
          }
        }
      }
      if { $straps == 0 } {
        error "$name has no M8 strap"
      }
      $pin setPlacementStatus FIRM
      foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
      }
    }

    write_abstract_lef -bloat_occupied_layers $out
    note $out "#" {}
  }

  default {
    error "VIEW must be transitions, liberty, constraints or abstract, not $view"
  }
}
