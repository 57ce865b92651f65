# Outline fixed at RTL freeze, written by flow/floorplan_size.tcl (make outline)
export DIE_AREA = 0 0 183.240 122.160
export CORE_AREA = 3.24 2.16 180.000 120.000
