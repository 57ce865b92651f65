# dont_touch cleared on the inverter of group r1_c2
[$block findInst spare_inv_r1_c2] setDoNotTouch 0
