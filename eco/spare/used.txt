fix cell master role
metal spare_2_OR2x2_0 OR2x2_ASAP7_75t_L halo_flags
metal spare_2_OA21x2_0 OA21x2_ASAP7_75t_L fire_veto
metal spare_2_OAI22x1_0 OAI22x1_ASAP7_75t_L fire_veto_complement
metal spare_15_OAI22x1_0 OAI22x1_ASAP7_75t_L vertex_veto_complement
metal spare_14_AND2x2_0 AND2x2_ASAP7_75t_L id_select
metal spare_15_OR2x2_0 OR2x2_ASAP7_75t_L id_bit
