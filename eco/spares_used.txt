spare_band_0_inv_1
spare_band_0_mux_0
spare_band_0_nand_0
spare_band_1_nand_2
spare_band_4_nand_2
spare_west_0_flop_0
spare_west_0_flop_1
spare_west_0_mux_0
spare_west_0_nand_0
spare_west_0_nand_1
spare_west_0_nand_2
spare_west_0_nor_1
spare_west_0_nor_2
