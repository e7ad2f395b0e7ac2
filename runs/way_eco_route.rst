Way route with the ECO stage
============================

This run took the fixes of ``way_first_route`` (1.08 um between the SRAMs of a
column, a registered one-hot read select, 20 ps of setup margin at global
route), buffers on every port with timing repair no longer allowed to remove
them, supply pins along the whole M6 straps, and the new ECO stage.

The M4 spacing faults at the key SRAMs' feet are gone. Detailed routing left
three shorts of one net at the pin field of bank 4's key SRAM::

  violation type: Short
    srcs: inst:g_bank\[4\].u_bank.u_key_sram.u_macro net:net3083
    bbox = (142.2130, 98.0160) - (142.4320, 98.0400) on Layer M4

The ECO stage repaired slew and timing on the extracted parasitics, routed
the 644 nets of changed cells again, and ended with no router fault. Its
timing was worse than before it, though. Repair had buffered the mask
broadcast with a BUFx2 (``wire7330``, 55 fF, 369 ps slew), which the estimate
had judged good enough, and the rerouted nets came out longer::

  match_mask[33]_reg/QN (SDFHx1_ASAP7_75t_L)     438.3
  wire7330/Y (BUFx2_ASAP7_75t_L)                 561.7
  _18468_/Y (OA22x2_ASAP7_75t_R)                 831.2
  ...
  e6_match_vec[0]_reg/D (SDFHx1_ASAP7_75t_L)    1155.3   slack -108.3

==========================  ==============  ==============
Figure                      Routed          After ECO
==========================  ==============  ==============
Router faults               3 (shorts)      0
WNS, slow                   -37.4 ps        -108.3 ps
TNS, slow                   -428.2 ps       -236.9 ps
Worst hold, fast            -1.6 ps         -8.3 ps
Cells (no fill, taps)       18,699          18,822
==========================  ==============  ==============

Both the return mux (``e6_key``) and the mask compare (``e6_match_vec``) cross
all six bank columns within the compare stage. The ECO cannot fix that, so the
cause goes back to the RTL, and the ECO is cut down to changes that keep
cells in place.
