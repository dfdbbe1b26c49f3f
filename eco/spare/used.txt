fix cell master role
metal spare_3_OR2x2_0 OR2x2_ASAP7_75t_L halo_flags
metal spare_2_OA21x2_0 OA21x2_ASAP7_75t_L fire_veto
metal spare_15_OA21x2_0 OA21x2_ASAP7_75t_L vertex_veto
metal spare_14_AND2x2_0 AND2x2_ASAP7_75t_L id_select
metal spare_15_OR2x2_0 OR2x2_ASAP7_75t_L id_bit
