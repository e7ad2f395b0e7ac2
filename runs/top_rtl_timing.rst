Top RTL within the scan budget and placed timing
================================================

After ``top_rtl_cut`` the top still held 7,450 flops against 6,400 for its 8
chains, and its placement missed the -45 ps goal. Rerun on the same RTL at four
threads it gave -274.7 ps. Sorting the endpoints below -45 ps by the units at
their two ends showed three causes in the RTL::

  -274.7    24  u_displace.hash_way    -> u_displace.victim_rows
  -268.7   111  u_scan.read_banks      -> u_issue.cmd_key
  -260.8   181  u_scan.read_banks      -> u_ingress.head_entry
  -247.4   132  u_config.way_count     -> u_response.g_entry
  -222.6   382  u_ingress.head_entry   -> u_config.g_secret

The walk's own one-way hash sat behind a 4:1 secret mux. The scan step's lock
check compared the scanner's command row, which is itself muxed between the
step and the oldest step's reads, so the whole issue decision waited for it
and then fanned out to the command register and to the ingress head's data
mux. The insert placement compared way occupancies in a chain through the
chosen way, and secret writes fed the late write strobe into the data muxes of
476 flops and the occupancy adder into the write status.

Storage was cut where it was held twice or sized beyond what the plan needs
(the plan now derives each depth):

* Slot tag, status, config address and the aux of scan and walk commands ride
  on the command's result word, which every way echoes, instead of an 8-stage
  pipeline beside the ways.
* The walk hashes victims with the request hash as their ``READ`` returns, and
  writes the rows straight into its lock entry, so it keeps no victim key, no
  victim or current rows and no hash of its own.
* Response places are counted at issue, which makes the loop 11 edges instead
  of 13, so 10 places replace 12.
* 7 event places (one step and one delete) replace 12. Steps then start on
  time from a ``SCAN_INTERVAL`` of 27, and the interface now promises it from
  32 (the reset value) instead of 16.
* The NAT reserve and FIFO follow the event places (11 and 15), the SRAM write
  data register is the update register, the range is read from the
  configuration, and the FIFO's free count is derived from its fill count.
* Lock entries derive valid and key from their held bits, and a few counters
  lost a bit they never use.

For timing the scan step's lock check is registered (it can only be too
careful, for one cycle), the ingress head's data mux is steered by
``skid_valid``, lock entry rows are steered by whether a scan step could
start, the insert placement compares occupancies pairwise in parallel, secret
and mask halves have their own clock gates, the empty-table check is a
register (protected writes now wait for two idle cycles), the event count and
the NAT queue take their late strobes a cycle later, and the walk picks way
and bank in two cycles.

Each figure comes from ``make THREADS=4 place-ste`` and the bench
(``BENCH_SEED=N make bench``) at the RTL of that row's column.

================================  ==============  ==============
Figure                            Before          After
================================  ==============  ==============
Top flops (synthesis)             7,450           5,994
Top cells at synthesis            48,740          40,142
Cells after placement             53,639          42,198
Design area, placed               121,057 um2     119,479 um2
WNS, slow corner                  -274.7 ps       -7.6 ps
TNS, slow corner                  -507.7 ns       -15.3 ps
Hold, fast corner (unrepaired)    -8.7 ps         -8.3 ps
SLVT share                        9.1%            10.0%
Lookup latency                    12 edges        12 edges
Sustained rate, seeds 1 to 5      811 (seed 1)    790, 792, 792, 790, 791
================================  ==============  ==============

The worst paths left run from the NAT queue's registered pop into the insert's
result word (``u_nat.pop_q_reg`` to ``u_issue.cmd_result[15]_reg``, -7.6 ps).
Two earlier placements on almost the same RTL gave -69.6 ps and -83.1 ps, so
placement moves the result by about 40 ps from run to run, and the margin to
the goal is smaller than that spread.

The rate fell by about 2%. Eight event places gave 800 on seed 1 and seven
give 790, above the 750 required. All 11 bench runs pass on seeds 1 to 5,
``make unit`` and ``make test-model`` pass, and
``signoff run signoff/ste.toml --only lock,design,bench`` gives SIGNOFF
PARTIAL with nothing failed. The top was placed on the way's placement-stage
views, so its timing is an estimate until the way has a clock tree. Clock
tree, routing and the top's floorplan check were not run.
