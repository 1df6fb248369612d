# about 4,000 um2 of extra buffers, which takes the L past 60%
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
set count [expr {int(ceil(4000.0 / ([$master getWidth] * [$master getHeight] / 1e6)))}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $master extra_buffer_$index
}
