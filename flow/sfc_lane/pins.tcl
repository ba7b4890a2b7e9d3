# north edge pins
# Inputs enter at the west end over the block sorter and outputs leave at the east end over the output
# queue, and the clock enters in the middle. Reset, scan enable and scan inputs sit with the input port
# registers. The BIST handshake flanks the clock, request west and results east, above the macro row
# where the BIST engine is placed, and the scan outputs follow it.
proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set pitch 0.288
set die_width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]
set middle [expr {$die_width / 2}]
set x [place_pin_row [list in_valid in_last {*}[bus in_data 64] in_ready] 2.0 $pitch]
place_pin_row [list rst_n scan_en {*}[bus scan_in 4]] [expr {$x + 2.0}] $pitch
place_pin_row [list bist_req {*}[bus bist_sel 4]] [expr {$middle - 2.0 - 5 * $pitch}] $pitch
place_pin_row clk $middle $pitch
set x [place_pin_row [list bist_done {*}[bus bist_fail 4]] [expr {$middle + 2.0}] $pitch]
place_pin_row [bus scan_out 4] [expr {$x + 2.0}] $pitch
place_pin_row [list out_ready out_valid out_last {*}[bus out_data 64]] [expr {$die_width - 2.0 - 76 * $pitch}] $pitch
