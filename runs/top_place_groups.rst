Top placement: the ingress head kept together
=============================================

In run ``top_r15`` the two worst setup endpoints at sign-off were
``u_ingress.head_entry[71]`` and ``[72]`` (-24.5 and -22.1 ps), two of the
ingress head's 181 registers. Every head register loads on the head's
advance, which comes out of the lock compare late in the cycle, and takes
its data from the request pins or the skid word at the south edge. The
placer had drawn these two 186 um north, next to the hash network that
reads key bits 22 and 23, so the advance crossed the spine twice
(``_52543_`` at y = 12 um, ``_52544_`` and the register at y = 179 um).

Global placement of the same commit, distance of each head register from
the word's median (201.3, 7.4 um)::

  u_ingress.head_entry[72]_reg   186.9 um
  u_ingress.head_entry[71]_reg   185.6 um
  u_ingress.head_entry[1]_reg    101.4 um
  u_ingress.head_entry[5]_reg    100.9 um
  u_ingress.head_entry[0]_reg     95.9 um
  u_ingress.head_entry[13]_reg    36.1 um   (nearest of the other 176)

``flow/place_groups.tcl`` (top only, ``PLACE_GROUPS_ste`` in flow/flow.mk)
now moves any register of the head or skid word that lies more than 50 um
from its word's median to the median, right after global placement and
before the chains are stitched. Three forms were tried, on commits
``aad87ef``, ``6bfe974`` and ``d79d5ab``, each judged at placement (slow
corner, ideal clocks, the flow's report after ``repair_timing``):

==========================================  ==================  ==============================
Form                                        Worst setup         Worst endpoint
==========================================  ==================  ==============================
none (``top_r15``)                          -4.9 ps             hazard rows
registers moved alone                       -127.6 ps           ``u_ingress.head_entry[71]``
moved, held, incremental global placement   -125.0 ps           ``u_ingress.head_entry[71]``
moved with the cells that drive only D      -3.5 ps             ``u_hazard.g_rows[16].rows[7]``
==========================================  ==================  ==============================

Moved alone, each register left its input mux (``_52544_``, an AOI21) at the
old spot, so the path went north and back south through three wire
buffers. ``global_placement -incremental`` reported "Identified all
instances as placed. Skipping incremental mode" and changed nothing. The
kept form walks back from each moved D pin through every cell whose output
has that pin as its only load, four levels at most, and moves those cells
too (19 in all). The head then sits in one piece beside its pins, and the
worst setup path at placement is the lock table's, as in ``top_r15``.

The first two forms were stopped at placement. The kept form is the
placement of run ``top_r16`` and of the clean-checkout run at ``d79d5ab``.
