set_thread_count $::env(THREADS)
read_db $::env(BUILD)/finish.odb

# Every net is priced exactly, because the timing of other levels reads this file.
extract_parasitics -exact -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
file mkdir [file dirname $::env(SPEF)]
write_spef $::env(SPEF)
