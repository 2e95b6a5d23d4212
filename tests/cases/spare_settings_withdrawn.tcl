# As spare_settings.tcl, but the inverter kind names a withdrawn cell (INVxp33)

set spare_reach 15.0
set spare_vt R
set spare_kinds {inv INVxp33 2 nand2 NAND2x1 1 ao22 AO22x1 1 dff_clk SDFHx1 1}
set spare_kinds_aclk {dff_aclk SDFHx1 1}
set spare_kinds_extra {dff_clk SDFHx1 1 and2 AND2x2 1}
set spare_extra_units {lane gather}
set spare_tie TIELOx1
set spare_tie_high TIEHIx1
set spare_tie_pins 8
set spare_tie_load_ff 23.0
