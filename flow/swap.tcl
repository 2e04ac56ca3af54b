source [file dirname [info script]]/setup.tcl
load_stage pdn

set scan_step swap
source [file dirname [info script]]/scan.tcl
global_connect

save_stage swap
