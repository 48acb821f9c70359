# Options of the layout tool beyond OpenROAD's own, for the back-end stages

# Skew and register clock slew bounds of the tree builder, in ps, and the slew that its
# leaves aim at. Without a skew bound it spends skew on slack, and without an aim it
# takes the libraries' pace.
proc clock_tree_bounds {skew slew aim} {
    return [list -max_skew $skew -max_sink_slew $slew -max_slew $aim]
}

# Hold repair stops at the margin. By default it also pads ends that already meet
# the margin narrowly, which doubled the hold buffers.
proc hold_repair_options {} {
    return {-hold_missed_only}
}

