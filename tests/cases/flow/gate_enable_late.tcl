# fails: u_sorter.u_collect_gate.u_icg enable slack
# the collect gate's enable wire takes 900 ps
set enable [sta::find_pin u_sorter.u_collect_gate.u_icg/ENA]
set driver [get_pins -of_objects [get_nets -of_objects $enable] -filter "direction == output"]
set_assigned_delay -net -max -from $driver -to $enable 900
