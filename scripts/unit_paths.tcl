# Worst setup paths between units of the floorplan, at SS on the final layout with its SPEF

source [file join [file dirname [info script]] .. flow corners.tcl]

load_corners final/$::env(TOP)
read_spef -corner slow $flow_dir/final/$::env(TOP).spef
read_spef -corner fast $flow_dir/final/$::env(TOP).spef

# handover: prediction memories into the sequencer, and the sequencer's loads
report_checks -corner slow -path_delay max -from [get_cells {u_predict_0/u_ram u_predict_1/u_ram}] -format end -group_path_count 3
report_checks -corner slow -path_delay max -from [get_cells {u_predict_0/u_ram u_predict_1/u_ram}] -fields {cap slew} -digits 1
report_checks -corner slow -path_delay max -from [get_cells {u_predict_0/read_data_q* u_predict_1/read_data_q*}] -digits 1
report_checks -corner slow -path_delay max -through [get_cells u_seq/*] -format end -group_path_count 3
report_checks -corner slow -path_delay max -from [get_cells u_seq/*] -to [get_cells {u_wipeoff/* u_replica/*}] -digits 1

# samples out: the wipe-off's rotator to the dmd_ ports
report_checks -corner slow -path_delay max -from [get_cells u_wipeoff/*] -to [get_cells u_egress/*] -digits 1
report_checks -corner slow -path_delay max -to [get_ports dmd_*] -digits 1
report_checks -corner fast -path_delay min -to [get_ports dmd_*] -digits 1
