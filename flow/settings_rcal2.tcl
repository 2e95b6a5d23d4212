# Physical flow settings for rcal2 over the common ones, by stage
#
# Plain "set name value" lines only, as in the common settings.

# Floorplan
# Width and height in um, frozen with rcal2's RTL at the outline that its
# cells entering placement gave (block specification, "Two-lane block
# rcal2")
set outline_frozen {481.680 118.800}

# Global routing of the first trial (run rcal2-place-1) overflowed one
# vertical track at the corner where the memory row meets the column
set column_corner_keepout {6.0 8.0 40}

# Pins
# rcal2's pinout, frozen from the layout of run rcal2-route-2
set pin_table flow/pins_rcal2.txt
set pin_min_distance 0.5

# Placement
# Both lane cores share the guide, the east column alone (6,800 um2 of rows
# for 4,100 um2 of cells), so that the smoother takes the strip next to it
# and the slices of chains 6 and 7 keep their channel mouths
set core_guide_strip 0.0

# rcal2 keeps placement's buffers for setup repair: taken out, they came
# back at global routing with setup 84 ps worse (run rcal2-place-3)
set placement_buffer_removal 0
# rcal2's global placement leaves scan_en's setup out as the later stages
# do: with it, the ECO stage ended with 81,112 instances (1,403 hold
# buffers) against 80,301 (1,189), and the clock tree was no smaller
set global_place_scan_enable_setup 0

# Clock tree
# rcal2's memories keep release 2.1's lead at FF: 65.3 ps there gave
# 130.5 ps at SS and no hold buffer on the read paths (rcal2-route-5)
set memory_lead 70.0
