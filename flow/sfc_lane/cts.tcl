# branches balanced about the mean of all registers
set balance_reference registers

# stitches inside the lane are held to 25 um, so re-stitching keeps a 20 um limit in windows of 64 flops
set stitch_window 64
