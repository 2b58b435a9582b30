source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# copies of registers that the RTL duplicates on purpose
# The search lanes each hold a copy of the node multiples (operand_copies in the search
# array), so that no register drives all twelve multipliers. Generic optimization would
# merge equal registers back into one; the keep attribute on the copies' flops stops it.
yosys proc
flatten
set copies [tee -q -s result.string select -list w:*operand_copies* %ci1 t:\$*dff* %i]
if { [llength [split [string trim $copies] "\n"]] < 2 } {
  error "synthesis: the lanes' operand copies were not found"
}
setattr -set keep 1 w:*operand_copies* %ci1 t:\$*dff* %i
puts "Operand copies kept: [llength [split [string trim $copies] "\n"]] registers"

# coarse and fine generic synthesis
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
# -nordff keeps the flops ahead of a case table where the RTL has them. Merged into
# the table's read port they come out as unnamed data flops that the equivalence
# check cannot pair with the RTL.
synth -flatten -nordff -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -nordff -run fine: {*}$synth_args
chformal -remove
delete t:\$print
opt -purge

# register names
# Registers are named after the wire they drive, bit by bit, so that equivalence and
# the scan scripts see the RTL's names.
splitnets
renames -wire t:\$_*DFF*
opt_clean

# fine-grained clock gates
# Each group of flops that shares an enable gets an ICG. Its test enable is taken from
# scan_en, like the top-level gates, so that shift clocks every register.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
renames -enumerate -pattern enable_gate_% t:ICGx1_ASAP7_75t_R n:\$auto\$clockgate* %i
if { [tee -q -s result.string select -list w:scan_en] eq "" } {
  error "port scan_en not found"
}
set inserted 0
foreach gate [tee -q -s result.string select -list t:ICGx1_ASAP7_75t_R] {
  set name [lindex [split $gate /] end]
  set driven [tee -q -s result.string select -list $gate %ci1:+ICGx1_ASAP7_75t_R\[SE\]]
  if { [llength [split [string trim $driven] "\n"]] == 1 } {
    connect -port $name SE scan_en
    incr inserted
  }
}
puts "Clock gates inserted on register enables: $inserted"

# flops and logic
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
