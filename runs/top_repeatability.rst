Top placement repeatability: mirroring in a session of its own
==============================================================

The clean-checkout run ``clean_fc7ef51`` and the working build ``top_r12``
started the top's placement stage from byte-identical global placements
with the same stage key, and parted at its last step::

  [INFO DPL-0020] Mirrored 17167 instances      (clean checkout)
  [INFO DPL-0020] Mirrored 17166 instances      (working build, top_r12)

Every later stage differed, and the sign-off misses moved with them
(setup -8.7 ps on ``evt_ready`` against -19.8 ps on the hash rows).

Cause
-----

We ran the placement stage three times from the global placement of
``clean_fc7ef51`` at 8 threads, one after another on an idle machine, with
a copy of ``flow/place.tcl`` that wrote the database just before
``optimize_mirroring``. The three databases before mirroring were identical;
after it, two runs gave ``top_r12``'s placement and one the clean
checkout's (md5 of the written database)::

  before mirroring   02908a92...  02908a92...  02908a92...
  after mirroring    de339250...  de339250...  032f8db2...
  DPL-0020           17166        17166        17167

The same mirroring in a fresh session that only reads the database before
mirroring gave one answer every time: six runs, four at one thread and two
at four threads without Liberty or constraints, and three at 8 threads with
the stage's own loading (``load_stage``), all ``494649e7...`` with 17,167
flips. So ``optimize_mirroring`` is not repeatable at a pinned thread count
in the session that has placed and repaired the cells, and is repeatable on
a database read from disk. We did not find which state of that session it
depends on.

Fix
---

The placement and tree stages now end by writing the legalized database
(``3_place_legal.odb``, ``4_cts_legal.odb``), and a second session of the
same stage (``flow/place_finish.tcl``, ``flow/cts_finish.tcl``) reads it,
mirrors, connects the supplies, checks and writes the stage's database and
reports.

The way's placement and tree stages were redone with the split, from the
working build's inputs, and wrote byte-identical databases (``3_place.odb``
``df02a49d...``, ``4_cts.odb`` ``0b350cd5...``), so the way's later stages
keep their keys.

Three placements of the top from one commit
-------------------------------------------

Run ``top_r14`` placed the top with the split stage, and two more runs of
the same two scripts from its global placement followed at 8 threads. All
three wrote the same databases::

  3_place_legal.odb  bcd54aa6...  bcd54aa6...  bcd54aa6...
  3_place.odb        6f6c0d9f...  6f6c0d9f...  6f6c0d9f...
  DPL-0020           17159        17159        17159

The tree stage's mirroring was moved the same way; its repeatability from
one placement was not run twice on the top.

Two builds of one commit, through global route
----------------------------------------------

Run ``top_r16`` and the clean-checkout run at commit ``d79d5ab``
(runs/clean_d79d5ab.rst) built the top's stages from synthesis and from
global placement respectively, at 8 threads, in separate build folders, on
the same way views (byte-identical LEF and Liberty). Their databases::

  3_1_global_place.odb  identical
  3_place.odb           identical
  4_cts_legal.odb       6dd8a86e...  6dd8a86e...
  4_cts.odb             5de95a87...  5de95a87...
  5_1_global_route.odb  9718422a...  c4de61dc...

The two global-route databases differ in their bytes, but the DEF and the
route guides written from them are identical, and so are the stage logs
(every slack, repair count and the congestion table). So the tree stage
repeats exactly from one placement, and global route repeats in every wire
it plans. ``top_r16`` was stopped in detailed routing, so the later stages
were not compared.

