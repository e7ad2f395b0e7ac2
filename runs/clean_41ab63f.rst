Clean-checkout build and sign-off at commit 41ab63f (run clean_41ab63f)
=======================================================================

Commit ``41ab63f`` changes the way's ECO stage only: the nets that a router
fault report names are looked up as the report writes them, escapes
included, and without escapes only if that finds nothing
(``flow/eco_names.tcl``, which the stage's DRT-1231 pin lookup uses as
well). Before, the fault rounds took the escapes out first, so that a bus
net such as ``g_bank\[0\].u_bank.u_result_sram.macro_wdata\[47\]``, the one
net of the way's ECO faults in ``clean_d7a4217``, was not found by name
(runs/eco_net_names.txt). Every other input of the build is
``d7a4217``'s.

A fresh clone of ``41ab63f`` beside the working checkout, with an empty
build folder of its own, ran ``make -j2 signoff`` from 20:34 to 00:56
(4 h 22 min): both levels from synthesis to GDS and views at 8 threads, both
sign-off runs (``--record``), the project's own checks on the final
netlists and the hand-off views. The lock check ran in both sign-off runs.
``signoff run --release`` ran at each level on the same build with an
output folder of its own, the way's after its record run (22:00 to 22:15)
and the top's beside the top's record run (00:00 to 00:52). The tool's
lines are in ``runs/excerpts/clean_41ab63f_signoff.txt``::

  SIGNOFF PASS ste_way: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ste: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  PASS check-flat-timing: 6 runs
  signoff: 0 steps failed

  SIGNOFF PASS ste_way: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ste: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Under ``--release`` the record check ran and passed at both levels (20 of
20 items each), and nothing was found open. The hand-off manifests name run
and commit ``41ab63f`` with a clean tree: the record runs wrote figures
equal to those already in ``runs/signoff.csv``, so no file of the clone
changed.

The way's ECO stage
-------------------

With the name found, the net joined the nets routed again in each fault
round, but it was among them already: the window of 4 um round each fault
takes every net whose pins span it, and both rounds routed the same 265
nets as in ``clean_d7a4217``. The stage's lines are those of
``clean_d7a4217``: 3 faults after the first route, 6 after each round, all
on that net at bank 3's result SRAM, and ``eco_faults: 2 distinct faults
in the router's report, 0 confirmed on the written database``. The way's
final DEF, netlist, LEF and all six timing models are byte-identical to
``clean_d7a4217``'s; its SPEF differs only in its date line.

The fix therefore changed no layout in this run. A trial of the same
lookup on the route of ``way_r11``, whose faults lay elsewhere, had given
another database, so the effect depends on where the faults fall and on
whether the named nets lie in the window already.

The top
-------

With the way's views unchanged, the top rebuilt as in ``clean_d7a4217``:
placement and tree databases byte-identical, the global router's and
detailed router's logs the same but for times (the same fault count after
each of seven passes), the same 290 setup Vt swaps (``eco_swaps.txt``
byte-identical), and a final DEF and netlist byte-identical to
``clean_d7a4217``'s; the SPEF differs only in its date line.

Figures
-------

Every figure in both levels' sign-off reports equals ``clean_d7a4217``'s
(compared item by item in the two runs' ``report.json``); only run times,
the folders named in notes, the hashes of the dated databases and GDS, and
the bench's simulation time differ. So the figures of runs/clean_d7a4217.rst
hold for this run as well: at the top setup +5.04 ps at the slow corner in
func and mbist, hold +1.53 ps at the fast corner, outputs +22.1 ps, 46.2 ps
at the ways' ``clk`` pins, port skew 25.0 ps, drop 1.53% VDD and 1.62% VSS;
in the way setup +5.7 ps, hold +5.3 ps, drop 0.436% and 0.411%.

Every own check passed with the lines of ``clean_d7a4217``: memory paths
at both levels, MBIST (49 of 49 macros at their address, an injected fault
in each of two engines found), the four-state reset runs (104 of 104 and 318
of 318 edges), the scan flush (40 chains of 447 to 762 flops), both
floorplan checks, the SRAMs' power, the M6 bands (0 shapes in 20) and flat
timing (six runs; setup +5.0 ps, ``ret_valid`` +20.7 ps, hold +1.1 ps, shift
hold +7.4 ps). The hand-off views were built at both levels, 13 each.

Not run here: ``make model`` (not part of ``make signoff``; ``model/`` is
unchanged since its last run, ``No error found`` in both models, recorded
in runs/clean_d7a4217.rst). The repository's CI (``.ci/run``) passed on
``41ab63f`` in a fresh clone with an empty HOME, beside this run: 6 passed,
0 failed, 17 minutes with ``SIGNOFF_CORES=4``.
