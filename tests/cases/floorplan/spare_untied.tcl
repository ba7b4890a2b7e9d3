# fails: spare cells
set spare [$block findInst spare_0_nand2x1_8]
$spare setDoNotTouch 0
[$spare findITerm A] disconnect
