# the buffer of group r4_c7 swapped to its SLVT master
set inst [$block findInst spare_buf_r4_c7]
$inst setDoNotTouch 0
$inst swapMaster [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
$inst setDoNotTouch 1
