Release 1.3.1's functional ECO
==============================

CANCEL and CONFIG version 3, made from spare cells in metal alone on release
1.3's routed database (run eco-2): the edit script ``cancel.tcl``, the RTL,
bench and unit-test patches, the targets that apply them to a copy of the
sources (``source.mk``), the ECO's design file and its sign-off
configuration ``rcal_eco.toml``. They run at commit c342546, where they
stand in ``eco/`` and ``signoff/`` and ``make signoff`` applies them.
``rtl/`` now holds CANCEL, so this tree neither builds nor tests them.
