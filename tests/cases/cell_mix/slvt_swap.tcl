# Every other LVT logic cell swapped for its SLVT twin, about half the cells. Spare
# cells are dont_touch, which OpenDB refuses to swap, so they are left as they are.
set db [ord::get_db]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$inst isDoNotTouch] || [$master getType] ne "CORE" || ![regexp {^(.*)_ASAP7_75t_L$} [$master getName] -> base] } {
    continue
  }
  if { [incr count] % 2 == 0 } {
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if { $twin ne "NULL" } {
      $inst swapMaster $twin
    }
  }
}
