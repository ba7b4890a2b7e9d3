# The lane links that pass the keep-out in the 8.2 um gaps above and below it overflowed global
# routing by 51 tracks at the gaps' west ends (x 173 um) with a quarter of the tracks held back, so
# the top holds back 15%.
set route_adjustment 0.15
