# Layers of the flow's GDS that the kit's layer files do not name.
# The DEF reader numbers the placement blockages (the macro channels) and
# then the fenced regions (the north strip, from release 2.0) itself.
PLACEMENT_BLK 31/0
REGION 32/0
