# ECO settings

source $::env(FLOW)/top_settings.tcl

# The registers whose next state the patches change, set for each ECO. These are release 1.1's, the merge
# stage's bucket and signature of each of the eight lanes. Their count guards against a pattern that
# matches too little or too much.
set changed_registers {u_merge.t1_bucket* u_merge.t1_signature*}
set changed_register_count 112

# buffer that parts each cone end's net from the new cones
set tap_buffer BUFx2_ASAP7_75t_R
