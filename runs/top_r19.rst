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
  detailed route      started 06:49, still running at 08:50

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

The router's passes so far, against those of ``top_r17``:

=====  ===========  ===========
Pass   ``top_r19``  ``top_r17``
=====  ===========  ===========
0      18,417       18,363
1      3,180        3,485
2      2,055        2,703
3      130          284
4      23           182
=====  ===========  ===========

Pass 4 ended at 08:32, and at 08:50 pass 5 had stood at 80% with 8 faults
for 17 minutes, one worker alone, as ``top_r17``'s tenth pass did. The route
was still running when this record was written, so it has no result yet:
no fault list, no routed timing and no picture.
