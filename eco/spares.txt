spare_4_1_nand2_0
spare_4_1_ao22_0
spare_4_1_nor2_0
spare_4_1_nand2_1
spare_4_2_ao22_0
