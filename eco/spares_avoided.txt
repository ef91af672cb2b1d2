spare_band_0_nand_1 trial routes: its Y pin is reached only on Metal1 across the VDD rail
spare_band_0_nand_2 trial routes: its A pin is reached only within Metal2 spacing of the group's tie net that stays
