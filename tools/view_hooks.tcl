# Options of the layout tool beyond OpenROAD's own, for the sessions that write the
# hand-off views (flow/handoff.tcl)

# By default the layout tool times the inputs of a gate that carry one signal as
# switching together, which shortens the gate's early delay (6.3 ps on one AOI321 of
# the apply unit at TT). Sign-off's timer times such inputs one by one, so the timing
# models are written as it reads the block; the back-end stages keep the default.
proc timing_model_settings {} {
    set_joint_inputs 0
}
