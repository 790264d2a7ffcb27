# Take a spare a second time after joining one of its inputs
metal_spare spare_g00_nand2_1 nand2
metal_join spare_g00_nand2_1 A [metal_net _44027_ Y]
metal_spare spare_g00_nand2_1 nand2
