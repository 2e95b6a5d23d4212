# Hold repair settings of the router's own behind the clock tree
# Only ends under the hold margin get buffers. By default the repair also
# pads ends that already meet it, which put 347 buffers on memory read paths
# with 30 ps or more of hold slack (run route-2).
set hold_repair_options {-hold_missed_only}
