# Repair settings of the router's own
# No buffering against crosstalk: no limit of the block asks for it, and it can
# add thousands of buffers.
set_signoff_parts -noise_cures 0
