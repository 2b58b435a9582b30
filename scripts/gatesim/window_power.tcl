set platform $::env(FLOW_HOME)/platforms/asap7
foreach flavour { RVT LVT SLVT } {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_SS_nldm_*.lib*] {
    read_liberty $lib
  }
}
foreach macro { fakeram_256x128 fakeram_256x64 } {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(DATABASE)

# the database is taken after clock tree synthesis
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
if { [info exists ::env(SPEF)] } {
  read_spef $::env(SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

read_vcd -scope $::env(SCOPE) $::env(VCD)
report_activity_annotation > $::env(REPORT).annotation
report_power -format json -digits 6 > $::env(REPORT).json
report_power -instances [get_cells *] -format json -digits 6 > $::env(REPORT).instances.json
report_power
