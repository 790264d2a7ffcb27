# Join a spare that the list leaves out
metal_spare spare_g14_nor2_1 nor2
metal_join spare_g14_nor2_1 A [metal_net rebuffer2284 Y]
metal_join spare_g14_nor2_1 B [metal_net rebuffer2284 Y]
metal_move _44119_ C [metal_drive spare_g14_nor2_1 Y metal_case_unlisted]
