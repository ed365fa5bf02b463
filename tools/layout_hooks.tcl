# Options of laypnr's own for the layout stages, sourced by flow/util.tcl

proc tool_options {step} {
    global cts
    switch -- $step {
        clock_tree_synthesis {
            # Without a bound the tree builder spends skew on timing.
            return [list -max_skew $cts(max_skew)]
        }
        repair_hold {
            # Ends that already meet the hold margin get no padding, which
            # saves about 800 buffers, most of them on scan chain hops.
            return {-hold_missed_only}
        }
        default {
            return {}
        }
    }
}
