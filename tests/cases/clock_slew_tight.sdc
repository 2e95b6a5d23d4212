# Functional constraints with a clock slew limit that the tree is not built for
source constraints/func.sdc
set_max_transition -clock_path 30 [all_clocks]
