Release 1.2's functional ECO
============================

The held start, made on release 1.1's routed database (run eco-1): the edit
script ``held_start.tcl``, the RTL and unit-test patches, the targets that
apply them to a copy of the sources (``source.mk``), the ECO's design file
and its sign-off configuration ``rcal_eco.toml``. They run at commit
f2412a0, where they stand in ``eco/`` and ``signoff/`` and ``make signoff``
applies them. ``rtl/`` now holds the held start, so this tree neither
builds nor tests them.
