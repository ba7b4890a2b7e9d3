# parasitics of a routed database, in a session of its own, because extraction leaves the session
# and any database it writes unfit for the detailed router
read_db $::env(DESIGN_IN)
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
