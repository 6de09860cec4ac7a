# Inputs of one gate that carry one signal are timed one by one, as the
# Liberty tables are characterized. The router's model of such inputs
# switching together charges other arcs when the design is read from a
# database than from a netlist, and on the top's worst path read from the
# netlist it added 37 ps where a simulation of the four gates with the kit's
# device models gave 2.6 ps at the path's own arrivals.
set_joint_inputs [flow_setting TIMING_JOINT_INPUTS 0]
