# three tie-highs of the south row put to use, columns 4, 5, 6
foreach column {4 5 6} {
  set tie [$block findInst spare_tiehi_r0_c$column]
  $tie setDoNotTouch 0
  set net [odb::dbNet_create $block spare_fix_hi_$column]
  [$tie findITerm H] connect $net
  [odb::dbBTerm_create $net spare_fix_hi_$column] setIoType OUTPUT
}
