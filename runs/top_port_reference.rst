Top output budgets: the flow's reference reads late
===================================================

The clean build's top sign-off run missed the output budget of the scan
outputs by 34.2 ps at the slow corner in func and mbist mode, from
``u_way2``'s chain 0 output to ``test_scan_out[24]``. The flow's own timing of
the same path on the same layout read +22.0 ps at global route and -21.4 ps
on the final parasitics. The data arrival agrees within 20 ps, and the
difference is the register that the budgets count from. The SDC counts them
from the register nearest the mean clock arrival (``at_mean_arrival``):

=============================  ====================================  ========
Timing                         Reference register                    Arrival
=============================  ====================================  ========
flow, global route parasitics  ``u_event.g_entry[5].entry[100]``     443 ps
flow, final parasitics         ``u_event.g_entry[5].entry[100]``     419 ps
sign-off, slow corner          ``u_issue.cmd_key_we[3]``             406 ps
=============================  ====================================  ========

The flow loads both corners in one session and estimates the tree's wires at
global route, and its mean arrival comes out 37 ps late there. An output
budget then looks 37 ps easier than sign-off reads it, and an input budget
harder, so only the outputs are at risk. The flow's SDC
(``constraints/ste_flow.sdc``) now sets every output's maximum delay 40 ps
above its budget. Sign-off's SDCs keep the budgets as specified.

A longer limit on unbuffered wire was tried on the same global-route
database first (``repair_design -max_wire_length 100``). It added 1,051
buffers without legalising them, moved the worst slack from -23.6 to
-72.5 ps and left ``test_scan_out[24]`` at -13.7 ps, so it was dropped.
