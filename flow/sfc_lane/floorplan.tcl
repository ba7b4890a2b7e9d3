# outline
# The routed lane of release 1.0 held 6,556 um2 without taps and fill: 2,809 um2 in four macros of
# 16.72 x 42 um, 1,656 um2 of scan flops, 1,699 um2 of logic, 172 um2 of clock tree, 202 um2 in 2,500
# hold buffers and 16 um2 of spares. Clock gates take 21 um2 of logic out, and stitches ordered by
# clock arrival leave at most 1,000 hold buffers (80 um2), so the lane holds about 6,410 um2. At 54%
# the core needs 11,870 um2. It stays 159.84 um wide (2,960 sites), so that the east lanes stand 32
# strap steps from the west lanes with an 11.88 um channel, and is 74.79 um high (277 rows), with
# 0.54 um to the die edge all round. That gives 53.6%, and 54.7% if the hold buffers stayed at 2,500.
initialize_floorplan -site asap7sc7p5t -die_area {0 0 160.92 75.87} -core_area {0.54 0.54 160.38 75.33}
