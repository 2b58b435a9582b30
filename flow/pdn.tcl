# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M1 and M2 rails on every row, M5 to M7 straps for the block, and M8 and M9 for the
# accelerator's grid.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0

# The M9 straps lie under the accelerator's bumps, 16 um pads at x = 25 + 50n um from
# the die's origin, alternately VDD and VSS, so each rail has a strap every 50 um.
# Bump rows lie at y = 25 + 50m um. M8 runs at a pitch of 6.25 um, which divides the
# bump pitch, with VDD 4 um below each row's centre and VSS 3.125 um above it, so
# both rails cross under every pad. Where a pad misses the M8 straps, its current runs
# up to 10 um along the thin M9 to the nearest V8. The outermost pairs are left out
# so that the M7 straps keep their length.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_left [expr {double([[[ord::get_db_block] getCoreArea] xMin]) / $dbu}]
set core_bottom [expr {double([[[ord::get_db_block] getCoreArea] yMin]) / $dbu}]
set core_top [expr {double([[[ord::get_db_block] getCoreArea] yMax]) / $dbu}]
set m8_first [expr {25.0 - 4.0 - 2 * 6.25}]
set m8_pairs [expr {int(($core_top - 12.5 - $m8_first) / 6.25) + 1}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.525 -pitch 6.25 \
  -offset [expr {$m8_first - $core_bottom}] -number_of_straps $m8_pairs -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 23.4 -pitch 50.0 \
  -offset [expr {25.0 - $core_left}] -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays above M6 break the deck's cut spacing: V6 and V7 need a cut pitch
# of 0.078 um, V8 one of 0.114 um.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM macros
# Their supply pins are M4 bars across the whole macro. The core's M5 straps cross
# over them and drop vias onto every bar.
set sram_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] && [lsearch $sram_cells [$master getName]] < 0 } {
    lappend sram_cells [$master getName]
  }
}
define_pdn_grid -name sram -macro -cells $sram_cells -voltage_domains CORE \
  -orient {R0 MY} -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M5}
