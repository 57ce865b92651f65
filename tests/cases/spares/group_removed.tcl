# every cell of group r3_c5 and its tie net deleted
# OpenDB refuses to delete a dont_touch instance, so the flag is cleared first.
foreach type {nand2 nor2 inv buf aoi21 oai21 dff tielo tiehi} {
  set inst [$block findInst spare_${type}_r3_c5]
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
odb::dbNet_destroy [$block findNet spare_tie_r3_c5]
