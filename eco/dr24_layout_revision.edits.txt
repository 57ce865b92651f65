spare_map: 1 of 18220 endpoints changed, 1 spare gate, 1 spare cell taken
2 state cells of the old netlist are not in the new one and stay as they are (first scan_lockup_4_0)
endpoint d:u_host.host_rdata[8]:D (1 spare gate)
  _69894_/B: _69876_/Y -> spare_inv_r2_c2(_69948_/Y)
spare spare_inv_r2_c2 (INVx2_ASAP7_75t_L) at 49.950 44.145
