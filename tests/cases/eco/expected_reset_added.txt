cone_diff: 1 registers named differently by synthesis, paired by their inputs
cone_diff: 1 registers changed, 1 gates copied, 1 new nets
register u_core.flag: DFFHQNx1_ASAP7_75t_L -> DFFASRHQNx1_ASAP7_75t_L
  CLK: (keep CLK)
  D: (keep D)
  QN: (keep QN)
  RESETN: (new eco_net_0)
  SETN: (tie 1)
gate eco_0 (OR2x2_ASAP7_75t_L, _33_ in the new netlist)
  A: (old (port rst_n))
  B: (old (port c))
  Y: (new eco_net_0)
