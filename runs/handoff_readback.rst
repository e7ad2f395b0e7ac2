Hand-off views of the clean_fc7ef51 layouts, read back
======================================================

``make handoff HANDOFF_RUN=clean_fc7ef51`` ran on the build of run
``clean_fc7ef51`` (its final databases, the way's views and the parasitics
of its sign-off runs), at commit ``6e79118`` with the hand-off rules and
scripts not yet committed. Every stage key of the flow matched, so no stage
ran, and the two levels took 2 min 50 s with OpenROAD at 4 threads. The
lines it printed, with the top's GDS check from its log::

  handoff_gds: 174 cells, top ste_way, empty SRAM cells: fakeram_256x128 fakeram_256x64
  handoff_manifest: build/handoff/ste_way/MANIFEST.txt, 13 views, run clean_fc7ef51, commit 6e79118 (tree dirty, 8 paths changed or untracked)
  handoff_gds: block ste_way matches build/flow/ste_way/6_final.gds: 626376 instances, 2821 cell layers
  handoff_gds: 222 cells, top ste, empty SRAM cells: fakeram_256x128 fakeram_256x64
  handoff: 1 driver lines of constraints/ste.sdc left out of build/handoff/work/ste/ste_model.sdc
  handoff_manifest: build/handoff/ste/MANIFEST.txt, 13 views, run clean_fc7ef51, commit 6e79118 (tree dirty, 8 paths changed or untracked)

The top's GDS was already merged by the flow's stream step: the ``ste_way``
cell in it holds the same shapes as the way's own GDS, cell for cell. The
three SPEF files of each level are byte-identical (one checksum in each
manifest). A second run of the target gave the same checksums for the top's
abstract and models.

Abstracts
---------

The tech LEF, the two SRAM LEFs and then both abstracts were read into a
fresh OpenROAD session (``runs/handoff_readback.tcl`` with
``READBACK=lef``)::

  macro ste_way class BLOCK size 209.088 x 138.240 um, 451 pins (449 signal), supplies VSS (GROUND, 380 shapes on M6), VDD (POWER, 380 shapes on M6)
  macro ste_way signal pin shapes by layer: M4 243 M6 206
  macro ste_way obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 RVTN RVTP SLVTN SLVTP
  macro ste class BLOCK size 470.664 x 310.656 um, 508 pins (506 signal), supplies VSS (GROUND, 24 shapes on M9), VDD (POWER, 24 shapes on M9)
  macro ste signal pin shapes by layer: M5 506
  macro ste obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 RVTN RVTP SLVTN SLVTP

The way's supplies are its M6 straps in 10.8 um pieces, and the top's are
its 24 M9 straps of each rail, whole (doc/handoff.rst).

Timing models
-------------

Each Liberty file was read alone into ``sta``, its cell placed once in a
wrapper with every port brought out and 4 fF on the output. Every file reads
as one cell, the way with 32 ports and 451 pins, the top with 17 ports and
508 pins (``VDD`` and ``VSS`` among them, as plain inputs). The
clock-to-output arc of one output a level, rise and fall, in ps:

=========  =================================  ================================
Corner     ``ste_way``, ``clk`` to             ``ste``, ``clk`` to
           ``ret_valid``                       ``rsp_valid``
=========  =================================  ================================
slow       382.63 / 384.50                    750.14 / 762.93
typical    283.41 / 283.68                    561.64 / 566.93
fast       225.95 / 226.14                    453.14 / 456.64
=========  =================================  ================================

The fast models are the fastest at both levels, so no corner took another's
clock-to-output. The report line of the top's fast model::

  clk -> rsp_valid Reg Clk to Q
    ^ -> ^ 453.14:453.14
    ^ -> v 456.64:456.64

The top's fast model was also written once with the driver line of
``constraints/ste.sdc`` left in. The driver added its delay to every arc
(``rsp_valid`` rise at the first load index, 1.44 fF):

=======================  ===========
Model constraints        ``rsp_valid``
=======================  ===========
with the port drivers    457.81 ps
without (hand-off)       449.34 ps
=======================  ===========

Constraints
-----------

Each of the six SDC files was read in a fresh OpenROAD session started in an
empty folder, with the final database, the slow Liberty and the slow SPEF
(``READBACK=sdc``). All six read without a warning. The budgets counted
from these registers::

  sdc ste_way_func: clock clk, period 889.000000, reference {clk,e7_key[21]_reg/CLK}
  sdc ste_way_shift: clock clk, period 10000.000000, reference {clk,e6_key[45]_reg/CLK}
  sdc ste_func: clock clk, period 889.000000, reference {clk,u_displace.insert_key[42]_reg/CLK}
  sdc ste_shift: clock clk, period 10000.000000, reference {clk,u_issue.cmd_key_ce[5]_reg/CLK}

Sign-off loads all three corners at once and may pick another register.

Failures
--------

Every check of the target failed once on a bad input, with the lines listed
in doc/handoff.rst. The missing SPEF was given by pointing
``SIGNOFF_PARASITICS_ste`` at a folder holding only ``SS.spef`` and
``FF.spef``, which leaves the sign-off folder as it is::

  handoff: ste SPEF typical missing: no .../parasitics_missing/TT.spef, which the sign-off run writes (make signoff)
  make: *** [flow/handoff.mk:34: handoff-ste] Error 1

``make`` exited with 2, and the previous ``build/handoff/ste`` was left as
it was. With the top's SPEF given to the way, the target stopped after the
netlist session and left no ``MANIFEST.txt``.

Not checked
-----------

The hand-off GDS had no DRC or LVS run of its own. Sign-off checked the same
file. The netlists with supplies were not put through LVS or simulation. The
top's models were not compared with flat timing. The SPEF check finds nets
and pins that the database lacks, so a SPEF of an older database with the
same names would pass. The top's models give a ``min_clock_tree_path`` above
the ``max_clock_tree_path`` (350 against 171 ps at the slow corner), while the
way's give 210 and 299 ps. This was not looked into. The SRAM layout is
missing from the kit and so from both GDS files.
