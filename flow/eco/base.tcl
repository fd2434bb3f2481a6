# the release 1.1 database as tables for the netlist comparison
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] tables.tcl]

read_views
read_db $::env(ECO_BASE_DB)
write_tables $::env(ECO_BASE_DIR)
