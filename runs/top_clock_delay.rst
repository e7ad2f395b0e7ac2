Study top_clock_delay: a chain for each way's clock and a delayed register tree (taken)
=====================================================================================

Question: the tree stage hung each way's clock pin on the register tree's
trunk, and every way came out later than its target (the registers' mean
arrival less the way's own insertion delay): by 28 to 92 ps in
``top_grid_ways`` and by 43 to 120 ps in the study ``top_pin_slew``. Flat
timing then found the ways' registers 105 to 113 ps after the spine
registers (``way_clock_balance`` in signoff/pending). No trunk buffer and no
dedicated chain arrives early enough (``top_way_clock_chains.rst``). Can the
top instead wait for the ways: give each way pin a chain of its own from the
clock input buffer, and delay the register tree's root until its registers
line up with the latest way's?

Run: ``cts.tcl`` of this commit on the placed database of study
``top_pin_slew`` (``3_place.odb``; the top's RTL before the per-way reset
registers, placed on the clean way's abstract, whose pins are the same),
at 6 threads, with the timing models of way run ``way_r9``, whose own
insertion delay is 254.6 ps (mean of its shortest and longest clock paths at
the slow corner). Only the tree stage ran, judged on placement parasitics.

The stage now:

* builds each way pin a chain of BUFx12f from the clock input buffer, up the
  spine and across to the pin, one stage every 80 um at most (2 stages for
  the south ways, 4 for the north ways);
* moves every other load of the input buffer (the register tree's root)
  behind a BUFx16f at the input buffer, and puts BUFx2 delay buffers ahead of
  it until the registers' mean arrival reaches the latest way's registers;
* puts BUFx2 delay buffers at the head of each earlier way's chain;
* counts each buffer's delay from a measurement: after each round the cells
  are legalized and the parasitics estimated again.

First try: the delay buffers were counted from timing without new
parasitics, and the register tree's new root net was driven by a BUFx2. The
tree came out 23 ps late of its target and the south ways' chains took nine
delay buffers each, which placement then spread: the south ways ended 79 ps
after the registers, and the stage's setup repair ended at -121.2 ps, on
``u_way0`` to ``test_scan_out[8]``.

Second try, as committed (``cts_block_clocks.txt``)::

  registers' mean arrival 387.9 ps before the delay, latest block's registers 448.9 ps
  register tree behind a BUFx16f and 1 delay buffers: mean arrival 437.5 ps
  u_way0: chain of 2 buffers and 3 delay buffers, pin at 173.2 ps, insertion 254.6 ps, registers at 427.8 ps, off by -9.7 ps
  u_way1: chain of 4 buffers and 0 delay buffers, pin at 182.0 ps, insertion 254.6 ps, registers at 436.6 ps, off by -0.9 ps
  u_way2: chain of 2 buffers and 3 delay buffers, pin at 175.4 ps, insertion 254.6 ps, registers at 430.0 ps, off by -7.5 ps
  u_way3: chain of 4 buffers and 0 delay buffers, pin at 184.8 ps, insertion 254.6 ps, registers at 439.4 ps, off by +1.9 ps
  after placement: registers' mean arrival 435.0 ps
  u_way0: registers at 427.8 ps, off by -7.2 ps
  u_way1: registers at 436.6 ps, off by +1.6 ps
  u_way2: registers at 430.0 ps, off by -5.0 ps
  u_way3: registers at 439.4 ps, off by +4.3 ps

==========================  =============================  ======================
After the tree stage        top_pin_slew (trunk hanging)   top_clock_delay
==========================  =============================  ======================
ways against registers      +43 to +120 ps                 -7.2 to +4.3 ps
worst setup (slow)          -66.8 ps                       -28.0 ps
worst hold (fast)           +7.1 ps                        +7.1 ps
worst setup path            ``u_way0`` to                  ``u_way0`` to
                            ``test_scan_out[8]``           ``test_scan_out[8]``
==========================  =============================  ======================

The worst path left is a south way's scan output to a test port on the north
edge: 410 ps of the way's clock to output, then about 250 ps of wire and
buffers up the spine, against the 445 ps budget of the test pins. The
registers' mean arrival is about 50 ps later than with the trunk hanging,
paid once in the common clock path, which the timer's reconvergence
pessimism removal takes back on paths between registers.

Decision: taken into ``flow/cts.tcl``. The balance is judged again by flat
timing on the routed top (``checks/flat_timing.tcl``), since the estimate
here uses placement parasitics and the way's model.
