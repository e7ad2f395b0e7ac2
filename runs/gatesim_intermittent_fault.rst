Gate-level MBIST fault test from one start state
================================================

Sign-off's gate-level run of ``test=mbist_fault`` on the synthesized top
(``clean_signoff``) failed from start state ``seed1`` alone::

  ERROR cycle 3241: MBIST_RESULT0 0000000000db0b03, expected 0000000000240403

Way 0 reported its planted coupling fault (result SRAM 5, word 219) where the
bench expects its intermittent stuck-at fault first (key SRAM 4, word 36,
bit 5 stuck at 1 for three reads). The run was repeated with sign-off's own
binary and then on a copy built with the same netlist, flags and seeds, with
monitors on that macro. Its accesses to word 36 were:

=====  ===========================================  ==========
Edge   Access                                       Fault left
=====  ===========================================  ==========
3      read, ``rst_n`` still low                    3 to 2
64     clear write after reset, bit 5 still 0       2 to 1
614    MBIST element 0 write                        1 to 0
906    MBIST element 1 read                         none left
=====  ===========================================  ==========

Cause
-----

The bench's SRAM models (``tb/models/fakeram_256x128.v`` and
``fakeram_256x64.v``) counted an intermittent fault down on every access
that met the faulty bit at the opposite value, writes included, where their
own comment and the fault plan count reads. The read at edge 3 comes from
registers that start at random: the reset reaches the way through two
register stages, so the way's command register can hold a power-up value for
the first three edges. Only the synthesized build's ``seed1`` lined up a
start state with a scan read of row 36 in way 0 and bit 5 at 0. Verilator
draws each variable's start value from the seed and its name, and the
netlists name their flops differently, so the same seed is another start
state in each build. Over start states 1 to 60 the old model failed at seed 1
alone.

Fix
---

The models count reads alone (``!we_in``). The fault plan and the expected
values are unchanged. With the fix the case passes from ``seed1``, and
``mbist_fault`` and ``mbist`` pass from ``seed2``, ``seed3`` and ``ones`` on
the rebuilt gate-level simulation, as do all 60 start states. ``make unit``
and ``make bench`` pass. Sign-off's gatesim check runs it again in the next
top run.

The design was left as it is. The random access in reset is expected from
the two reset stages, and nothing relies on SRAM contents across a reset
(doc/interface.rst, Reset). The same probe found that synthesis merges the
four per-way reset registers into one (``way_reset_n[3]_reg`` drives every
way's ``rst_n``), where doc/plan.rst gives each way a register of its own.
That is listed as an open item.
