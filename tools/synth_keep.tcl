# usage: gatesyn tools/synth_keep.tcl OUT_DIR SDC FILE...
# tools/synth.tcl with the modules of FLOW_KEEP_MODULES kept as modules of their own; the netlist
# is also written flat (nitre_ldpc_flat.v), its cells named by their module's path
set_keep_hierarchy {*}$env(FLOW_KEEP_MODULES)
source [file dirname [info script]]/synth.tcl
write_netlist -flat -paths $out_dir/nitre_ldpc_flat.v
