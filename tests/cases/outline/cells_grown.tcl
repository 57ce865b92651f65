# 2,000 um2 of unplaced buffers added, as if synthesis had come out 30% larger
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
for { set index 0 } { $index * $area < 2000.0 } { incr index } {
  odb::dbInst_create $block $master "extra_buffer_$index"
}
