set_thread_count $::env(THREADS)
read_db $::env(BUILD)/finish.odb

extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
file mkdir [file dirname $::env(SPEF)]
write_spef $::env(SPEF)
