MEERKAT-TRR hand-off views, IHP SG13G2, release 1.1
====================================================

Release 1.1 is a metal-only change of release 1.0: STATUS bit 0 (DROP) and
BUILD version 2. Cells, pins, outline, clock tree and the TopMetal1 grid are
those of release 1.0; wires and vias on Metal1 to Metal5 differ. Take every
view from this folder, since the netlists, parasitics, GDS and timing models
all changed.

MANIFEST lists every file with its sha256 and the commit it was built from.
doc/integration.rst in the repository describes the views and their use.

meerkat_trr.gds           layout, merged with the cell and SRAM layouts
meerkat_trr.lef           abstract
meerkat_trr_slow.lib      timing model, slow corner (1.08 V, 125 C)
meerkat_trr_typ.lib       timing model, typical corner (1.20 V, 25 C)
meerkat_trr_fast.lib      timing model, fast corner (1.32 V, -40 C)
meerkat_trr.v             netlist, without supply pins
meerkat_trr_pg.v          netlist with VDD and VSS on every cell, for LVS
meerkat_trr.spef          parasitics of the routed layout
meerkat_trr_func.sdc      functional mode constraints
meerkat_trr_shift.sdc     scan shift mode constraints
check_setup_func.rpt      func constraints read back on the netlist and parasitics
check_setup_shift.rpt     shift constraints read back on the netlist and parasitics
model_compare.rpt         timing models against the routed block at each corner
meerkat_trr_sky130.v      sky130 reference synthesis netlist
sky130_summary.txt        cells, area and macros of the sky130 synthesis

The timing models stand for the functional mode only. Their clock-to-output and
clock tree arcs are written without on-chip variation, so the chip applies its
own 5% derates to them; their setup and hold constraints already include it.

The sky130 netlist is a reference synthesis that shows that the RTL ports to
the second kit. It is not placed or routed and is not a view for this chip.
