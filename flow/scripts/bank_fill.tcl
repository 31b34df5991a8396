# Filler cells in every gap of the rows, after the top's ECO
source [file join [file dirname [info script]] common.tcl]
load_stage 5_2_eco1.odb

filler_placement $::env(FILL_MASTERS)
check_placement -verbose
global_connect

save_stage 5_3_fill.odb
