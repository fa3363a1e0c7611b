# The first nand of the step engine's difference registers becomes a nor.
/^  sg13g2_nand2_1 _39567_ (/s//  sg13g2_nor2_1 _39567_ (/
