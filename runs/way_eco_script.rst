The way's ECO stage with the current script, and a second round for faults
========================================================================

The ECO script had changed after run ``way_r6`` (only unchanged footprints
held, pin swaps counted, nets without a wire routed again, the
``ECO_REROUTE`` setting), and had not run on the way. Run
``way_eco_script`` ran ``make final-ste_way views-ste_way`` at commit
``b2ebb73`` in a checkout of its own, on copies of r6's stage databases
and keys, so that only the ECO stage and what follows it ran (8 threads).

It came out exactly as r6's ECO: 3 Vt swaps, 4 hold buffers, 16 nets routed
again, setup +6.0 ps and hold +5.9 ps, and the same two faults after 20
passes (faults by pass: 61, 21, 20, 6, 6, 1 ... 1, 8, 2, 2, 2)::

  violation type: Metal Spacing
    srcs: inst:g_bank\[3\].u_bank.u_key_sram.u_macro net:net4182
    bbox = (110.4640, 62.1600) - (110.5330, 62.1840) on Layer M4
  violation type: Short
    srcs: net:VDD net:net7467
    bbox = (113.8470, 62.6230) - (113.8500, 62.6570) on Layer M3

Both lie at the pin edge of bank 3's key SRAM (its east edge at x = 110.464
um). ``net4182`` is a placement buffer's net from x = 25 um to x = 114 um,
which comes down to M4 at the macro's edge. The router worked on them with
the guides of the first global route for all 20 passes.

Fault round
-----------

``flow/eco.tcl`` now reads the faults that the router leaves, destroys the
wires of every net on a cell within 3 um of each fault as well as the nets
that the fault names, gives them a new global route, and routes again, at
most twice. A test of that part alone on the ECO database above (4 threads,
a script cut from the stage) routed 254 nets again and ended clean after 13
passes in 46 minutes (faults by pass: 917, 100, 56, 19, 16, 16, 7, 7, 6, 6,
6, 5, 0)::

  eco: 2 faults left, round 1: routing 254 nets near them again
  eco: 0 faults left after the router

The test wrote only the database, so its timing was not read. The stage
with the round runs at 8 threads in the clean build (``clean_signoff``),
where the router's passes need not repeat the 4-thread test's.

============================  ======  =========  ======
Run                           Faults  Setup      Hold
============================  ======  =========  ======
way_r6 ECO                    2       +6.0 ps    +5.9 ps
way_eco_script (b2ebb73)      2       +6.0 ps    +5.9 ps
fault round test (4 threads)  0       not read   not read
============================  ======  =========  ======

In the clean build
------------------

Run ``clean_signoff`` (``make -j2 signoff`` in a fresh checkout with an
empty build folder, commit ``151692b`` for the way's stages) ran the stage
with the rounds at 8 threads. Its first route repeated ``way_eco_script``
pass for pass (61, 21, 20, 6, 6, 1 ... 2), but the rounds did not repeat the
4-thread test::

  eco: 2 faults left, round 1: routing 254 nets near them again
  eco: 2 faults left, round 2: routing 254 nets near them again
  eco: 3 faults left after the router

The router's report lists two M4 spacing markers between ``net4182`` and the
key SRAM of bank 3, at y = 62.160 and 64.512 um, and the M3 short of
``net7467`` to VDD. The way's own sign-off run on that layout finds one of
them, the M4 spacing at (110.483, 64.524) um, and its LVS passes: the M3
short that ``way_r6_signoff`` found is gone from the layout, although the
router still reports it. Setup is +8.2 ps and hold +5.9 ps.

Every fault of these routes, and the 11 of the grid trial
(runs/way_grid_halo.rst), lies at the east pin edge of an SRAM between y =
62.1 and 69.5 um, that is in or at the reserved M6 band at y = 62.4 to 72 um.
Over a macro the way has M5 and M6 above the macro's own layers, and in a
band M6 is closed, so a net that crosses the column there has no
horizontal layer left over the macro and comes down to M4 beside its pins.
