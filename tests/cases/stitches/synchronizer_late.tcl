# fails: stitch synchronizers
# The stitch of the late capture case, whose capture clock arrives about 40 ps late behind four
# buffers and which has no hold buffer, with its launch flop named as a synchronizer's first stage,
# which takes no lockup latch: the stitch then misses hold with its buffers.
source [file dirname [info script]]/late_capture.tcl
[$driver getInst] rename {u_case_sync.meta$_DFF_P_}
