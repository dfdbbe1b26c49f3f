fix cell master role
metal spare_3_OR2x2_0 OR2x2_ASAP7_75t_L halo_flags
metal spare_2_OA21x2_0 OA21x2_ASAP7_75t_L fire_veto
metal spare_15_OA21x2_0 OA21x2_ASAP7_75t_L vertex_veto
metal spare_19_INVx1_0 INVx1_ASAP7_75t_L id_select
metal spare_20_OR2x2_0 OR2x2_ASAP7_75t_L id_bit
