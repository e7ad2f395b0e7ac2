Top setup: a later clock for registers that launch with slack to spare
======================================================================

In the clean-checkout run ``clean_fc7ef51`` sign-off's worst setup path ran
from the event ready input into the event FIFO's head (slow corner, func
and mbist)::

  0.4500   u_displace.insert_key[42]_reg/CLK    reference of the port budget
  0.9300   input external delay (480 ps)
  1.2352   u_event.head_data[7]_reg/D            13 cells, 305 ps
  1.2722   u_event.head_data[7]_reg/CLK          capture clock, 0.3832 after the edge
  -0.0087  slack (VIOLATED)

The port budget counts from the register nearest the mean clock arrival
(450 ps with the late derate), and the head's registers were clocked 67 ps
earlier with the early derate, about 42 ps of it the 5% derate on each side
of a clock path that has no common part with the reference. The head's own
outputs, ``evt_data``, had 175 ps to spare, and the same registers capture
every FIFO entry on the same edge. So the head can take its clock later.

The tree stage now does that for any register in that position
(``flow/cts_skew.tcl``, top only). After the stage's setup repair, every
register whose D pin has less than 5 ps of setup slack, while the paths it
launches keep at least 60 ps and its D pin at least 20 ps of hold, gets a
BUFx2 ahead of its clock pin, one buffer for the chosen registers of each
leaf net, and setup repair runs again. Scan paths into the SI pins are left
to hold repair.

In run ``top_r14`` it moved 140 registers on 54 leaf nets (the event
head 62, response FIFO entries 39, hazard rows 19, and 20 more in the
response head, issue and event pointers); 23 were refused for their launch
or hold slack. The setup repair after it found 3 endpoints below zero (the
first had found 823). The tree stage's flow figures, slow corner, with the
outputs under the flow's 40 ps margin:

==============================  ==================  ==================
Tree stage                      clean_fc7ef51       top_r14
==============================  ==================  ==================
setup worst / total             -13.4 ps            -3.5 / -17.3 ps
hold worst                      +5.1 ps             +4.6 ps
SLVT share                      not recorded        11.5%
==============================  ==================  ==================
