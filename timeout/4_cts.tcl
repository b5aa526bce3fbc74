# Clock tree of release 2.1.1: that of release 2.1, with the arbiter's regional gate at the centroid of its sinks
set regional_gates_at_centroid {u_arb_gate.u_icg}
source power/4_cts.tcl
