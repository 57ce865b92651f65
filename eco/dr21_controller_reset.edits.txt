cone_diff: 6 registers changed, 2 gates copied, 2 new nets
register u_fe_clock.func_closed: DFFHQNx1_ASAP7_75t_L -> DFFASRHQNx1_ASAP7_75t_L
  CLK: (keep CLK)
  D: (keep D)
  QN: (keep QN)
  RESETN: (new eco_net_0)
  SETN: (tie 1)
register u_fe_clock.func_enable: DFFHQNx1_ASAP7_75t_L -> DFFASRHQNx1_ASAP7_75t_L
  CLK: (keep CLK)
  D: (keep D)
  QN: (keep QN)
  RESETN: (tie 1)
  SETN: (new eco_net_0)
register u_fe_clock.second_pulse: DFFHQNx1_ASAP7_75t_L -> DFFASRHQNx1_ASAP7_75t_L
  CLK: (keep CLK)
  D: (keep D)
  QN: (keep QN)
  RESETN: (new eco_net_0)
  SETN: (tie 1)
register u_proc_clock.func_closed: DFFHQNx1_ASAP7_75t_L -> DFFASRHQNx1_ASAP7_75t_L
  CLK: (keep CLK)
  D: (keep D)
  QN: (keep QN)
  RESETN: (new eco_net_1)
  SETN: (tie 1)
register u_proc_clock.func_enable: DFFHQNx1_ASAP7_75t_L -> DFFASRHQNx1_ASAP7_75t_L
  CLK: (keep CLK)
  D: (keep D)
  QN: (keep QN)
  RESETN: (tie 1)
  SETN: (new eco_net_1)
register u_proc_clock.second_pulse: DFFHQNx1_ASAP7_75t_L -> DFFASRHQNx1_ASAP7_75t_L
  CLK: (keep CLK)
  D: (keep D)
  QN: (keep QN)
  RESETN: (new eco_net_1)
  SETN: (tie 1)
gate eco_0 (NAND2x1_ASAP7_75t_L, _79897_ in the new netlist)
  A: (old (pin u_fe_clock.u_reset.stage2_n$_DFF_PN0_ QN DFFASRHQNx1_ASAP7_75t_L))
  B: (old (pin _61327_ Y INVx1_ASAP7_75t_L))
  Y: (new eco_net_0)
gate eco_1 (NAND2x1_ASAP7_75t_L, _79875_ in the new netlist)
  A: (old (pin u_proc_clock.u_reset.stage2_n$_DFF_PN0_ QN DFFASRHQNx1_ASAP7_75t_L))
  B: (old (pin _61327_ Y INVx1_ASAP7_75t_L))
  Y: (new eco_net_1)
