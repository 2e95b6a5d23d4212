# ECO settings of the router's own
# Hold repair on the routed database mends only the ends that miss; with the
# defaults one end 0.4 ps short drew 826 buffers (run route-1).
set hold_repair_options {-hold_missed_only}
