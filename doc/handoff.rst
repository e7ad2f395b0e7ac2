Hand-off views
==============

Chip integration takes the engine as the top level ``ste``, which holds four
placed copies of the hardened way ``ste_way``. ``make handoff`` writes the
views of both levels from their final databases into ``build/handoff/ste``
and ``build/handoff/ste_way``. The way's folder is for integration checks
that look inside the top (hierarchical LVS, a flat timing run); the chip
instantiates only ``ste``.

Every file is named after its level:

========================  ===================================================  =======================================
File                      Contents                                             Made from
========================  ===================================================  =======================================
``LEVEL.gds``             layout, with the way's layout merged into the top    ``build/flow/LEVEL/6_final.gds``
``LEVEL.lef``             abstract                                             see below
``LEVEL_CORNER.lib``      timing model at the slow, fast and typical corners   see below
``LEVEL.v``               final netlist, without supplies or physical cells    ``build/flow/LEVEL/6_final.v``
``LEVEL_pg.v``            final netlist with supplies and every cell           ``build/flow/LEVEL/6_final.odb``
``LEVEL_CORNER.spef``     parasitics of the sign-off run                       ``build/signoff/LEVEL/parasitics``
``LEVEL_MODE.sdc``        constraints of func, shift and mbist, one file each  ``constraints/LEVEL_MODE.sdc``
``MANIFEST.txt``          sha256, size and source of each file, with the run
                          and commit
========================  ===================================================  =======================================

The corners are those of sign-off:

=========  =============  ==================
Corner     ASAP7 Liberty  Sign-off SPEF
=========  =============  ==================
slow       SS             ``SS.spef``
fast       FF             ``FF.spef``
typical    TT             ``TT.spef``
=========  =============  ==================

The run name in the manifest comes from ``HANDOFF_RUN`` and is the short
commit by default. The manifest notes when the worktree had uncommitted
changes. Nothing under ``build/handoff`` is committed.

Layout
------

The top's GDS is merged by the flow itself. Its stream step
(``flow/stream.py``) reads the top's DEF, empties every cell but the top, and
fills them again from the kit's standard-cell GDS and the way's own
``6_final.gds``. The hand-off copies that file and checks it with
``flow/handoff_gds.py``: the ``ste_way`` cell and every cell below it must
hold the same shapes as the way's own GDS. In the layouts of run
``clean_fc7ef51`` they do (626,376 instances in ``ste_way``, 2,821 cell
layers equal).

The SRAMs are the exception. The kit has no layout for ``fakeram_256x128``
and ``fakeram_256x64``, so both GDS files carry them as empty cells of those
names, which integration must fill with the memory's own GDS. Any other empty
cell fails the target.

Note that in the top's GDS the 156 kit cells that the way uses hold every
shape twice, because the stream reads them from the kit's GDS and again from
the way's. The geometry is the same, and sign-off's DRC and LVS passed on this
file (run ``clean_a867d00``), but a shape count or a layout XOR against the kit's cells will show
the copies.

Abstracts
---------

The way's abstract is the flow's own (``flow/views.tcl``), with its M6
supply straps cut into pins of 10.8 um. The top was placed, routed and signed
off against exactly this file, and sign-off reads it for the way's macro. The
pieces of a strap abut without gaps, so together they cover the same metal
as the whole strap, and a router or LVS sees no difference. Only a drop
analysis that draws a block's current at the middle of each pin shape does,
and there the pieces spread the way's current along its straps, as the top's
own drop analysis needs. A second abstract with whole straps would be a view
that nothing had been checked against, so none is written.

The top's abstract is written by ``flow/handoff_views.tcl`` with
``write_abstract_lef -bloat_occupied_layers``. Its signal pins are on M5 and
its supplies are the 24 M9 straps of each rail, whole. Its obstructions cover
the full outline on M1 to M9, except that the M6 obstruction is cut open over
the ten chip bus bands, which run across the whole block (doc/integration.rst,
Reserved M6 bands). The chip thus routes nothing over the engine but its
buses in the bands.

Timing models
-------------

The way's models are the flow's own, written by ``flow/views.tcl`` on the
flow's extraction, one corner a session. Each session writes two models
that differ only at ``clk``:

- ``ste_way_CORNER.lib``, at an ideal edge on ``clk``, which the top's
  placement, clock tree and routing stages read;
- ``ste_way_CORNER_clk50.lib``, at a 50 ps edge on ``clk``, with
  ``max_transition : 50`` on ``clk``, which the top's ECO and final stages,
  its mode timing, sign-off and the flat check's port reference read.

The hand-off ships the second as ``ste_way_CORNER.lib``, unchanged but for
its name, because the top was signed off on it (the manifest names the file
it came from). The 50 ps edge is there because with an ideal edge the arcs
left out the way's clock input buffer's share of a real edge, about 10 ps
on every clock-to-output arc at the 34 to 46 ps edges that the top brings
to the four ``clk`` pins at the slow corner (runs/way_model_clock_slew.rst).
It makes the clock-to-output arcs, and the hold checks at the way's inputs,
conservative for any edge up to 50 ps. The setup checks at the way's inputs
move the other way: a slower edge clocks the way's registers later, so the
model's setup figure at an input is smaller than at a faster real edge.
Flat timing (``make check-flat-timing``), which reads the way's routed
netlist rather than its model, is the check that covers that direction.
The top's layout up to routing is built on the ideal-edge model because a
top rebuilt from placement on the 50 ps model missed setup by 33 ps at global
route, on a port path (run ``way_model_clock_slew_gr``); the routed top is
repaired against the 50 ps model by the ECO stage's Vt swaps instead.

The top's models are written by ``flow/handoff_views.tcl`` in the same way:
one corner a session, the ways read as their own Liberty views, and the
clock tree propagated. The parasitics are sign-off's SPEF of that corner.
They are written from a copy of ``constraints/ste.sdc`` without its
``set_driving_cell`` line (``build/handoff/work/ste/ste_model.sdc``), because
``write_timing_model`` adds the clock port's driver delay to every arc. The
session checks with ``write_sdc`` that no port has a driving cell left. The
flow and sign-off keep reading ``constraints/ste.sdc`` as it is.

Every arc of both levels counts from the ``clk`` port and so includes the
level's clock insertion delay, while the SDC budgets count from the mean
clock arrival at the level's registers. The top's model therefore shows
750 ps from ``clk`` to ``rsp_valid`` at the slow corner
(runs/handoff_readback.rst). As for the way, the arcs are scalars at an
80 ps edge on each data input, and each data input carries
``max_transition : 80``, so the chip must bring edges of 80 ps or less to
the engine's inputs. The clock-to-output and check arcs are written at a
50 ps edge on ``clk``, which carries ``max_transition : 50``, as for the
way's second model, and the ways are read as that model. The models list
``VDD`` and ``VSS`` as plain inputs without arcs.

Netlists
--------

``LEVEL.v`` is the flow's final netlist, from which fillers, taps and decaps
are removed. ``LEVEL_pg.v`` is written with ``write_verilog -include_pwr_gnd``
from the final database and keeps every cell of the layout, physical cells
included, so that it matches the GDS for LVS. In the top's, each way instance
has its ``VDD`` and ``VSS`` pins connected.

Parasitics
----------

Sign-off extracts its own parasitics from the final database and writes one
file for each of its corners. The hand-off ships those files under the
corner names above. In the sign-off runs of the ``clean_fc7ef51`` layouts the
three files of a level are byte-identical, as the manifest's checksums
show. They exist only after a sign-off run, so the
target fails if one is missing. Each file is also read against the final
database, and a net, pin or instance that the database does not have
(``read_spef`` warnings STA-1648 to STA-1652) fails the target.

Constraints
-----------

Each mode's SDC is the file that sign-off reads, with every ``source``
inlined by ``flow/handoff_sdc.py``: the mode file, the level's shared
constraints, and the port-budget procedures of ``/opt/signoff/sdc.tcl``. The
port budgets count from the register nearest the mean clock arrival, which
those procedures find when the file is read. A file therefore needs the
level's netlist, Liberty and parasitics loaded in OpenSTA or OpenROAD, as in
sign-off.

Checks
------

``make handoff`` stops with a non-zero exit and a line naming the view when
one cannot be written. Each of its checks was seen to fail once on the bad
input below (runs/handoff_readback.rst):

======================================  ====================================================================
Bad input                               Line printed
======================================  ====================================================================
no ``TT.spef`` in the parasitics        ``handoff: ste SPEF typical missing: no .../TT.spef, which the
folder                                  sign-off run writes (make signoff)``
the top's SPEF given to the way         ``[WARNING STA-1648] .../SS.spef line 637537, instance _45914_:A1
                                        not found.`` and ``handoff: ste_way SPEF does not match the final
                                        database, or its logs could not be read``
a way GDS with one M2 shape removed,    ``handoff_gds: block ste_way differs from ... in 1 cell layers,
as the block of the top                 first ('ste_way', 20, 0)``
a way GDS with one kit cell emptied     ``handoff_gds: cell AND2x2_ASAP7_75t_L has no layout``
the top's model written with its        ``handoff: 239 ports of the fast model still have a driving cell``
driver line left in
a mode SDC that sources a missing       ``handoff_sdc: sourced file constraints/ste_missing.sdc is
file                                    missing``
a ``source`` inside braces              ``handoff_sdc: ... line 1: source in a form this script does not
                                        inline``
a folder missing two views and          ``handoff_manifest: view c.v is missing or empty in ...`` and
holding a stray file                    ``... stray.txt is no hand-off view``
======================================  ====================================================================
