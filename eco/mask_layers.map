# Layers of the flow's GDS that the kit's layer files do not name.
# The DEF reader numbers the placement blockages (the macro channels) itself.
PLACEMENT_BLK 31/0
