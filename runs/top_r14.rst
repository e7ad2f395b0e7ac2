Top run top_r14: the tree-stage fixes on the RTL before the response places
===========================================================================

Run ``top_r14`` took the top from placement to GDS with the flow of commit
``9dd7d17`` (mirroring in a session of its own, the later clock for
registers behind late inputs, clock buffers off crowded rail crossings, the
scan inputs given the shift period in the flow SDC, and slew swaps in the
ECO), by ``make final-ste`` at 8 threads in the working build, from
22:35 to 00:29. Its RTL is that of ``f69d110``, before the response
FIFO's eleventh place (runs/peak_rate.rst), so its layout cannot be signed
off; run ``top_r15`` repeats it on the new RTL. The way was untouched: its
placement and tree stages ran again with the split and wrote the same
databases.

Flow figures, slow corner for setup and fast corner for hold, outputs with
the flow's 40 ps margin:

==============  =========================  ==========================
Stage           clean_fc7ef51              top_r14
==============  =========================  ==========================
placement       not recorded               +0.2 / -2.0 ps
tree            -13.4 / +5.1 ps            -3.5 / +4.6 ps
global route    -45.3 / +9.2 ps            -10.0 / +10.0 ps
detailed route  clean, 70 min              clean, 65 min (7 passes)
after route     not recorded               -33.8 / -12.2 ps
ECO             826 Vt swaps               407 Vt swaps, no slew pin over 300 ps
final           -52.8 / +1.3 ps            -4.2 / -12.2 ps
SLVT share      15.4%                      14.5%
==============  =========================  ==========================

A preview of sign-off on the final layout (``signoff run signoff/ste.toml
--only slack,electrical,clocks,ir``, the whole run was not made):

============================  ==========================  ==========================
Check                         clean_a867d00               top_r14 (preview)
============================  ==========================  ==========================
setup, slow, func and mbist   -8.7 ps                     +4.4 ps
hold                          -2.8 ps (shift, slow)       -8.8 ps (every mode, fast),
                                                          26 endpoints
slew                          one pin at 0.326 ns         none over
clock skew, port skew         37.5 ps port skew           75.4 ps skew, 36.3 ps port skew;
                                                          clocks pass
static drop VDD / VSS         2.39% / 2.20%               2.05% / 2.14%
============================  ==========================  ==========================

Setup, slew and the drop moved the way the fixes aimed, and the drop is
still over (runs/top_ir_spread.rst). The hold misses are scan paths out of
the event FIFO's head, whose clock the tree stage now delays, into the next
flop of the chain; detailed routing took them from the 10 ps that global
route left to -8.8 ps. The ECO's hold swaps (runs/top_eco_hold.rst) were
written for them after this run. The preview's electrical check failed only
because ``signoff/pending`` still held the slew row of the clean build.
