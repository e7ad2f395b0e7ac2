The top on the walk's event place, with route guides around the bands (run top_r19)
====================================================================================

The third layout of the top with the M6 bands carried across the spine, and
the first on the RTL of ``3dc2729``, in which the walk has its own event place
(runs/walk_event_place.rst). The way is that of run ``rebuild_0456cd9``, whose
stage keys are unchanged. Against run ``top_r17`` two things differ besides
the RTL:

- after global route, ``flow/band_guides.tcl`` gives every M6 guide that lies
  wholly inside a band way to M5 and M7 guides over the band's height in its
  column and M6 guides in the cell rows just outside the band, so that the
  detailed route has room to change layers outside the bands;
- the fault rounds after the detailed route are off (runs/route_faults.rst).

Every stage ran in the working checkout at 8 threads. The first try of this
RTL, run ``top_r18`` (commit ``6e711ca``), was stopped after its global route
on the event FIFO's head path; its record is in runs/walk_event_place.rst.
Stage ends::

  synthesis to tree   05:38 to 06:13
  global route        06:46 (band guides 20 s after it)
  detailed route      06:49 to 09:04
  ECO and final       09:16

Global route
------------

No overflow on any layer (M6 at 7.6% of its capacity, the bands taken out).
Before repair 859 endpoints missed the repair's 20 ps margin, the worst by
64.7 ps; after 769 resizes, 138 buffers, 7 clones and 108 pin swaps the
stage's report reads::

  wns_ps 1.7
  tns_ps 0.0
  hold_ps 7.5

against -21.3 ps and -161.1 ps of total slack in ``top_r17`` and -30.3 ps and
-2,139.7 ps in ``top_r18``. The worst path is ``u_collect.pipe_entry[36]``
into ``u_response.head_data[68]``; ``evt_ready`` into the FIFO's head, the
worst path of ``top_r18``, is no longer among the five worst.

The band guides then replaced 313 M6 guides inside the bands, on 275 nets::

  band_guides: 10 bands, 313 M6 guides inside them on 275 nets given room outside

Detailed route
--------------

The router came down to no fault in nine passes (2 h 10 min of its own time,
a peak of 25.2 GB), where ``top_r17``'s ran all 20 and kept its two band
faults:

=====  ===========  ===========
Pass   ``top_r19``  ``top_r17``
=====  ===========  ===========
0      18,417       18,363
1      3,180        3,485
2      2,055        2,703
3      130          284
4      23           182
5      3            145
6      3            121
7      10           113
8      0            94
=====  ===========  ===========

``reports/route_drc.rpt`` is empty, so no fault round was needed (they are
off anyway). Pass 5 stood at 80% with 8 faults for about 20 minutes, one
worker alone. The routed report read -46.9 ps setup
(``u_ingress.head_entry[99]`` into ``u_hash.rows[16]``) and -11.3 ps hold
(``test_scan_in[38]`` into ``u_way3``).

ECO and final stage
-------------------

The ECO stage made 398 Vt swaps and left, against the flow's own budgets,
-35.5 ps on ``test_scan_out[25]`` (the flow's output budgets are 40 ps
tighter than sign-off's, as in ``top_r17``) and -16.3 ps hold on
``test_scan_in[39]`` into ``u_way3`` (``-82.9`` ps in all, on scan inputs of
``u_way1`` and ``u_way3``). The final stage wrote the GDS at 09:16.

``check-m6-bands-ste`` on the final DEF::

  check-m6-bands-ste: PASS, 10 bands of 4 ways across the die (x 0.000 to 470.664 um): 0 signal and 0 supply shapes inside them, 0 stretches without blockage; 15487 signal and 5292 supply M6 wires, patches and vias of 56941 nets and 2 special nets read

The routed top after the ECO stage is ``doc/images/ste_routed_top_r19.png``.

Sign-off
--------

``signoff run signoff/ste.toml -j 12`` ran from 09:22 to 10:06 without
``--record`` (``runs/excerpts/top_r19_signoff.txt``)::

  SIGNOFF FAIL ste (not signed off): 25 passed; failed: routing, drc, slack, levels, record

The routing check finds no fault and the kit's DRC deck none
(``drc_violations`` 0, on 308 of the die's 1,536 windows as sign-off draws
them); both fail only on their rows in ``signoff/pending``, which still held
``top_r17``'s faults and under which nothing fails now. LVS, the static drop
(1.12%, 7.9 mV, against 2.0%), clocks (skew 81 ps, slew 37.2 ps), port skew
(40.1 ps against 44.45), electrical, power (274.0 mW), gatesim, equivalence
and the mutant check pass. ``levels`` fails because the way's ``--release``
report predates the top's new RTL, though no input of the way changed, and
``record`` because the run was made without ``--record``.

The slack check fails on 2 of 54 items, setup at the slow
corner in func and mbist, by 2.1 ps on one input path, and every other
timing item passes (setup +91.8 ps typical and +136.8 ps fast; hold +3.4 ps
fast, +27.3 ps slow, +15.6 ps typical; shift +9.0 ns)::

  0.9072 ^ rsp_ready (in)                          input external delay 445 ps
  ...      AOI21x1_SL, BUFx2_R (a hold buffer, 48 ps), BUFx4f_SL,
           OR3x1_R (72.6 ps), BUFx2_L, XNOR2x2_R, OR3x1_R, INVx1_R
  1.2349 ^ u_response.read_pointer[1]_reg/D
  -0.0021  slack (VIOLATED)

The path still holds RVT and LVT cells (the 72.6 ps OR3x1 among them), so
a Vt swap on the routed database, a scripted ECO stage, is the next step.
The ECO stage's report lists only its five worst paths, all on scan outputs,
so how the flow's constraints read this path was not looked at.
