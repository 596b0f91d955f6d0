# Registers whose rebuilt cone still differed in the equivalence check,
# because a net that the random patterns matched to an old net parts from it
# in a rare state. Their cones are copied whole, cut only at registers,
# ports and macros. From the check's points.txt, as run with eco/epochs_force.txt.
u_free_map.candidate[0]
u_free_map.candidate[1]
u_free_map.candidate[2]
u_ingress.dropped_set[41]
u_replay_log.data_head[7]
u_ingress.append_descriptor[8]
u_ingress.append_slot[0]
