# Spare pins that the metal change of release 1.4 connects: instance, pin and net.
# Written by eco/spares_plan.py from release 1.3's final netlist. Nets named eco_*
# are new. Every other spare pin stays on its group's tie.
# eco_zero0_0: tkeep bits 0 to 3 of entry 0 all zero (their QN all high)
spare_x0y8_and4 A _016912_
spare_x0y8_and4 B _016913_
spare_x0y8_and4 C _016914_
spare_x0y8_and4 D _016915_
spare_x0y8_and4 Y eco_zero0_0
# eco_zero0_1: tkeep bits 4 to 7 of entry 0 all zero, from NAND2, AOI22 as a NAND2 and NOR2
spare_x0y8_nand2 A _016916_
spare_x0y8_nand2 B _016917_
spare_x0y8_nand2 Y eco_zero0_1_ab
spare_x0y8_aoi22 A1 _016918_
spare_x0y8_aoi22 A2 _016919_
spare_x0y8_aoi22 B1 spare_x0y8_low
spare_x0y8_aoi22 Y eco_zero0_1_cd
spare_x0y8_nor2 A eco_zero0_1_ab
spare_x0y8_nor2 B eco_zero0_1_cd
spare_x0y8_nor2 Y eco_zero0_1
# eco_zero0_2: tkeep bits 8 to 11 of entry 0 all zero (their QN all high)
spare_x0y9_and4 A _016920_
spare_x0y9_and4 B _016921_
spare_x0y9_and4 C _016922_
spare_x0y9_and4 D _016923_
spare_x0y9_and4 Y eco_zero0_2
# eco_zero0_3: tkeep bits 12 to 15 of entry 0 all zero, from NAND2, AOI22 as a NAND2 and NOR2
spare_x0y9_nand2 A _016924_
spare_x0y9_nand2 B _016925_
spare_x0y9_nand2 Y eco_zero0_3_ab
spare_x0y9_aoi22 A1 _016926_
spare_x0y9_aoi22 A2 _016927_
spare_x0y9_aoi22 B1 spare_x0y9_low
spare_x0y9_aoi22 Y eco_zero0_3_cd
spare_x0y9_nor2 A eco_zero0_3_ab
spare_x0y9_nor2 B eco_zero0_3_cd
spare_x0y9_nor2 Y eco_zero0_3
# eco_zero1_0: tkeep bits 0 to 3 of entry 1 all zero (their QN all high)
spare_x1y8_and4 A _017156_
spare_x1y8_and4 B _017157_
spare_x1y8_and4 C _017158_
spare_x1y8_and4 D _017159_
spare_x1y8_and4 Y eco_zero1_0
# eco_zero1_1: tkeep bits 4 to 7 of entry 1 all zero, from NAND2, AOI22 as a NAND2 and NOR2
spare_x1y8_nand2 A _017160_
spare_x1y8_nand2 B _017161_
spare_x1y8_nand2 Y eco_zero1_1_ab
spare_x1y8_aoi22 A1 _017162_
spare_x1y8_aoi22 A2 _017163_
spare_x1y8_aoi22 B1 spare_x1y8_low
spare_x1y8_aoi22 Y eco_zero1_1_cd
spare_x1y8_nor2 A eco_zero1_1_ab
spare_x1y8_nor2 B eco_zero1_1_cd
spare_x1y8_nor2 Y eco_zero1_1
# eco_zero1_2: tkeep bits 8 to 11 of entry 1 all zero (their QN all high)
spare_x0y7_and4 A _017164_
spare_x0y7_and4 B _017165_
spare_x0y7_and4 C _017166_
spare_x0y7_and4 D _017167_
spare_x0y7_and4 Y eco_zero1_2
# eco_zero1_3: tkeep bits 12 to 15 of entry 1 all zero, from NAND2, AOI22 as a NAND2 and NOR2
spare_x0y7_nand2 A _017168_
spare_x0y7_nand2 B _017169_
spare_x0y7_nand2 Y eco_zero1_3_ab
spare_x0y7_aoi22 A1 _017170_
spare_x0y7_aoi22 A2 _017171_
spare_x0y7_aoi22 B1 spare_x0y7_low
spare_x0y7_aoi22 Y eco_zero1_3_cd
spare_x0y7_nor2 A eco_zero1_3_ab
spare_x0y7_nor2 B eco_zero1_3_cd
spare_x0y7_nor2 Y eco_zero1_3
# eco_lower_zero0: the lower half of entry 0's tkeep is zero
spare_x1y9_and4 A eco_zero0_0
spare_x1y9_and4 B eco_zero0_1
spare_x1y9_and4 C eco_zero0_2
spare_x1y9_and4 D eco_zero0_3
spare_x1y9_and4 Y eco_lower_zero0
# eco_lower_zero1: the lower half of entry 1's tkeep is zero
spare_x1y7_and4 A eco_zero1_0
spare_x1y7_and4 B eco_zero1_1
spare_x1y7_and4 C eco_zero1_2
spare_x1y7_and4 D eco_zero1_3
spare_x1y7_and4 Y eco_lower_zero1
# eco_accepted_ptr and its complement, taken next to the flop so that the decode's own
# loads on accepted_ptr see one short wire each
spare_x1y8_inv A _027343_
spare_x1y8_inv Y eco_accepted_ptr
spare_x1y8_buf A _027343_
spare_x1y8_buf Y eco_accepted_ptr_n
# eco_lower_nonzero: the accepted entry's lower half is not zero (accepted_ptr picks entry 1)
spare_x1y9_aoi22 A1 eco_accepted_ptr
spare_x1y9_aoi22 A2 eco_lower_zero1
spare_x1y9_aoi22 B1 eco_accepted_ptr_n
spare_x1y9_aoi22 B2 eco_lower_zero0
spare_x1y9_aoi22 Y eco_lower_nonzero
# eco_upper_or_open: tlast low or the upper half not zero, from the terms of the 0000_FFFF
# decode, in the group next to their drivers
spare_x0y8_or4 A _056883_
spare_x0y8_or4 B _056899_
spare_x0y8_or4 C _056889_
spare_x0y8_or4 D _056884_
spare_x0y8_or4 Y eco_upper_or_open
# eco_not_null: the beat is no null closing beat
spare_x1y9_or2 A eco_upper_or_open
spare_x1y9_or2 B eco_lower_nonzero
spare_x1y9_or2 Y eco_not_null
# eco_tkeep_error: the error term of release 1.3 with the null closing beat taken out
spare_x1y9_and2 A _072768_
spare_x1y9_and2 B eco_not_null
spare_x1y9_and2 Y eco_tkeep_error
