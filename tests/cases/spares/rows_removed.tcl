# every group of rows r1 to r3 deleted, which leaves the middle of the block without spares
foreach row {1 2 3} {
  foreach column {0 1 2 3 4 5 6 7 8} {
    foreach type {nand2 nor2 inv buf aoi21 oai21 dff tielo tiehi} {
      set inst [$block findInst spare_${type}_r${row}_c$column]
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy [$block findNet spare_tie_r${row}_c$column]
  }
}
