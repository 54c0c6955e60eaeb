# CORE GEOMETRY
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set site 0.054
set row 0.27
# A macro's y is a multiple of both the row height and the M4 track pitch (0.048), so that its pins
# lie on tracks.
set macro_step 2.16

proc snap {value origin step} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}

# COLUMNS
# Four columns of 64x256 macros, west to east: payload slots 0 to 3 (pins east), payload slots 4 to 7,
# staging and output FIFO (pins west). The free width is shared out between the west band, the
# channels C1, C2 and C3 and the east band. Outer bands stay wider than 14 um plus the halo, since
# shorter row segments beside a macro get no tap.
set big_width 33.25
set free_width [expr {$core_width - 4 * $big_width}]
lassign $::env(CHANNEL_SHARES) west_share channel_1_share channel_2_share channel_3_share
set west_band [expr {$west_share * $free_width}]
set channel_1 [expr {$channel_1_share * $free_width}]
set channel_2 [expr {$channel_2_share * $free_width}]
set channel_3 [expr {$channel_3_share * $free_width}]

set payload_a_x [snap [expr {$core_x + $west_band}] $core_x $site]
set payload_b_x [snap [expr {$payload_a_x + $big_width + $channel_1}] $core_x $site]
set staging_x [snap [expr {$payload_b_x + $big_width + $channel_2}] $core_x $site]
set fifo_x [snap [expr {$staging_x + $big_width + $channel_3}] $core_x $site]
