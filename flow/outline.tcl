set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# synthesized area, standard cells and macros
set cell_area 0.0
set bank_height 0.0
set table_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  set cell_area [expr {$cell_area + $width * $height}]
  switch [$master getName] {
    fakeram_256x128 { set bank_height $height }
    fakeram_256x64 { set table_height $height }
  }
}
if { $bank_height == 0.0 || $table_height == 0.0 } {
  error "outline: count bank or 256x64 macro not found"
}

# The macro grid of 2.16 um puts every macro on a row and its M4 pins on track.
set grid 2.16
set margin $::env(FLOORPLAN_MARGIN)
set core_area [expr {$cell_area * 100.0 / $::env(FLOORPLAN_UTILIZATION)}]

# The west column holds two banks and the token gap, the east column four macros and
# the stream gap. The taller one sets the least core height.
set stack [expr {max(2 * $bank_height, 4 * $table_height) + $::env(FLOORPLAN_PIN_GAP)}]
set height [expr {max($stack, sqrt($core_area * $::env(FLOORPLAN_ASPECT)))}]
set height [expr {ceil($height / $grid - 1e-6) * $grid}]
set width [expr {ceil($core_area / $height / 0.054) * 0.054}]

# The outline is frozen with the RTL: a later netlist keeps it, and its utilization
# moves instead.
if { [info exists ::env(FROZEN_CORE)] && $::env(FROZEN_CORE) ne "" } {
  lassign $::env(FROZEN_CORE) width height
}

set core_right [expr {$margin + $width}]
set core_top [expr {$margin + $height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin $core_right $core_top]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 \
  [expr {$core_right + $margin}] [expr {$core_top + $margin}]]

puts [format "outline: synthesized area %.1f um2, core %.2f x %.2f um, utilization %.1f%%, aspect %.3f" \
  $cell_area $width $height [expr {100.0 * $cell_area / ($width * $height)}] [expr {$height / $width}]]
