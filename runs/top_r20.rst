Both levels again from an empty build folder, with the setup Vt swaps in the top's ECO (run top_r20)
======================================================================================================

The build folder of run ``top_r19`` was gone, so this run lays out both
levels again from synthesis, at 8 threads as before: the way on the sources
of ``682ddcb`` and the top on the same RTL (``3dc2729``) with the ECO stage
of ``b924a93``. That commit adds a step to the top's ECO stage,
``flow/eco_setup.tcl``: every endpoint under 10 ps of setup in the flow's
timing gets the cells of its worst path moved to SLVT, launch end first,
until it clears, and a swap that takes the hold slack at the cell under
5 ps is undone. Sign-off of ``top_r19`` read ``rsp_ready`` into
``u_response.read_pointer[1]`` 2.1 ps short at the slow corner through RVT
and LVT cells, which the stage's ``repair_timing`` had left. The same commit
keeps the hold and setup swaps off the launch clock's tree (see below).

The stages before the ECO read no file that changed since ``top_r19``, so
they are expected to give its databases again; the figures below compare
them.

Stage ends (2027-01-01)::

  ste_way  synthesis            06:26
           tree stage           06:31
           global route         06:48
           detailed route       07:44
           ECO                  09:39
           final, views         09:42
  ste      synthesis            06:27
           tree stage           10:40
           global route         11:44 (band guides after it)
           detailed route       started 11:44

The way
-------

Every figure equals run ``rebuild_0456cd9``'s: 13,171 cells after
synthesis, global route +20.7 ps setup and +2.1 ps hold with no overflow,
4 faults after the detailed route (53 min), 3 faults after the ECO's first
route and 6 after each of its two rounds (43, 34 and 31 min),
``eco_faults: 2 distinct faults in the router's report, 0 confirmed on the
written database``, and a final stage of +5.7 ps setup, +5.3 ps hold,
2,973 um2 of cells and 6.4% SLVT.

``make signoff-run-ste_way`` (``--record``, 6 cores) ran beside the top's
placement and tree::

  SIGNOFF PASS ste_way: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The layout's figures in ``runs/signoff.csv`` stayed as they were; the
bench's moved with the top's RTL of ``3dc2729``, which the way is tested
inside: a sweep beside deletes ends in 16,406 cycles (16,416 before), and
two new figures count 48 walks that meet a sweep's victim answering ``OK``
and 0 ``FULL``. Those figures were committed in ``15a7018``, and ``signoff
run signoff/ste_way.toml --release`` then ran from a fresh clone of that
commit on the same build folder::

  SIGNOFF PASS ste_way: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its record check passed 26 of 26 items, and the clone's tree stayed clean.
Both runs' verdict lines are in ``runs/excerpts/top_r20_way_signoff.txt``.

The ECO's path reading
----------------------

The hold and setup steps now read their paths through one procedure in
``flow/eco_list.tcl``. Tried on this run's routed way in a scratch folder,
OpenSTA listed each path's pins from the endpoint back through the launch
flop to the clock port: for the way's worst hold path, ``key_word[59]``'s
scan input, the pins ran on through nine clock buffers to ``clk``. The hold
step, which walked that list reversed, so tried the clock tree's buffers
first, from the root; a slower leaf buffer delays the capture of every
register on the leaf, which the step did not read (it checked only setup at
the buffer). On that path it slowed the leaf buffer
``clkbuf_leaf_23_clk_input_regs`` to RVT before the launch flop. Whether it
did so in ``top_r19``'s ECO was not read, since that run's swap list is
gone. The procedure now stops at the first pin that carries a clock, and
the hold step walks the data path from the capture end, as its comment
says. Reading the pins' clocks while the path ends were still held crashed
openroad in ``Path::vertex``; the path ends are now read out first.

On the routed way in the scratch folder (hold 5 ps, setup 10 ps), the hold
step made 1 swap (the launch flop) and the setup step took 7 endpoints from
-2.4 to 9.4 ps up to 10.2 to 34.2 ps with 12 swaps, none undone for hold.
The way's own ECO stage reroutes instead and does not run these steps.

The top
-------

Global route began its repair with 859 endpoints under the 20 ps margin,
the worst at -64.7 ps, and ended as ``top_r19``'s did: no overflow, and::

  wns_ps 1.7
  tns_ps 0.0
  hold_ps 7.5

  band_guides: 10 bands, 313 M6 guides inside them on 275 nets given room outside

The detailed route started at 11:44, at 8 threads; ``top_r19``'s took
2 h 10 min. Its first pass ended with 18,417 faults, as ``top_r19``'s did,
after about an hour, and its second stood at 80% with 6,299 at 13:21, when
this record was last written.

How the flow reads the failing input path
-----------------------------------------

``rsp_ready`` into ``u_response.read_pointer[1]`` read in openroad on the
flow's constraints, at the slow corner with placement parasitics, against
the same path in sign-off of ``top_r19``'s final layout
(runs/top_r19.rst)::

                                   tree stage   global route   sign-off, top_r19
  rsp_ready at the port            943.6        947.5          907.2
  data at the D pin                1235.0       1274.6         1234.9
  data path from the port          291.4        327.1          327.7
  required time at the D pin       1283.3       1285.7         1232.8
  slack                            +48.2        +11.1          -2.1

(ps; the input delay, 445 ps, counts from a reference register's clock,
which the flow read at 494.5 and 498.4 ps.) Global route's hold repair put a
48.8 ps hold buffer (``hold19233``, BUFx2 RVT) on the path, the one sign-off
names. At global route the data path took what it took in sign-off (327.1
against 327.7 ps), but the flow put the port 40.3 ps later and the required
time, which follows the capture register's clock, 52.9 ps later, so it read
the path 12.6 ps easier. The flow's reading of the
reference on final parasitics was 13 ps later than sign-off's in an earlier
run (runs/top_port_reference.rst); its reading of the capture clock there
was not measured. A setup margin of 10 ps in the ECO would therefore leave
this path as it is if the flow reads it on the routed database as it did at
global route, so ``flow/eco_setup.tcl`` takes paths from input ports to
30 ps (``ECO_SETUP_INPUT_PS``) and the rest to 10 ps.

The reference register is the one nearest the mean clock arrival
(``at_mean_arrival``), so it follows the corners that a session loads. The
flow loads the slow and the fast corner together; read on the same global
route database in a session with the slow corner alone, the SDC chose
``u_response.g_entry[0].entry[70]``, clocked at 573.6 ps, and the path read
-64.1 ps. Sign-off, one corner at a time, counted from a clock at about
458 ps (907.2 ps at the port less the 445 ps budget and the port's 4.1 ps).
Neither of the flow's readings is sign-off's, and the 30 ps margin rests on
this one path.

On the way's routed
database with that margin raised to 150 ps to reach its input paths, the
step took 209 paths with 277 swaps and undid 6 for hold.
