# outline
# The routed lane of the first full pass held 6,568 um2 of placed cells and macros: 3,378 um2 of logic
# and scan flops, 206 um2 of hold buffers, 175 um2 of clock tree and 2,809 um2 in four macros of
# 16.72 x 42 um. The spare cells add about 40 um2. At 54% the core needs 12,240 um2. It is 159.84 um
# wide (2,960 sites), so that the east lanes stand 32 strap steps from the west lanes with an 11.88 um
# channel, and 76.41 um high (283 rows), with 0.54 um to the die edge all round.
initialize_floorplan -site asap7sc7p5t -die_area {0 0 160.92 77.49} -core_area {0.54 0.54 160.38 76.95}
