Own checks
==========

The project's own checks cover what the ``signoff`` command does not
measure. Each reads the final netlists, layouts or a sign-off run's output,
ends with a PASS or FAIL line, and fails when a file, a section or a figure
it needs is missing. ``make signoff`` runs them after both sign-off runs.
Each was seen to fail once on a bad input, listed below with the line it
printed. The bad inputs were made by hand from the routed way of run
``way_r4_route`` (and, for MBIST, the top's netlist at global route) and are
not kept in the repository.

==========================  ==========================================  ===========================================
Target                      What it checks                              Bad input and the line it printed
==========================  ==========================================  ===========================================
check-memory-paths-LEVEL    every load of an SRAM's read data is a      a BUFx2 planted between bank 0's result
                            flop's D pin; at most one 2:1 mux level     SRAM ``rd_out[5]`` and its capture flop:
                            ahead of every SRAM input; SRAM clocks      ``rd_out 1 VIOLATION 1151 ok ... FAIL``
                            through buffers only
check-fourstate-LEVEL       four-state Icarus run of the netlist: no    the buffer of the way's ``ret_valid``
                            control output unknown after reset, and     output reading an undriven wire:
                            the returns as expected                     ``control output unknown: ret_valid=z``,
                                                                        ``FAIL check-fourstate-ste_way: 105 errors``
check-scan-LEVEL            flush through every chain of the netlist,   one flop's scan input tied to 0:
                            chain count and length against the limit    ``chain 0: 189 flops ... 423 of 811 bits
                                                                        wrong``, ``FAIL check-scan-ste_way: 1 of 8
                                                                        chains wrong``
check-mbist-fault,          MBIST at speed on every macro in netlist    the fault run with the expected address
check-mbist-macros          simulation, failing macro and address read  of way 2's planted fault changed to 7
                            back by configuration packet                (``MBIST_EXPECT_WAY_ADDR=7``): ``ERROR at
                                                                        cycle 2896: engine 2 expected fail at
                                                                        macro 9 address 7``, ``FAIL``
check-floorplan-LEVEL       utilization, channels, pin edges, macro     seen failing on a broken layout when it
                            orientation, routing layers, the reserved   was written (commit of the six-bank way's
                            M6 bands (at the top, blocked across the    placement); release 1.1's top grid
                            whole die), chain count and length, SLVT    (``2_2_pdn`` of tag ``v1.1``): ``FAIL
                            share                                       every M6 band of the ways has its routing
                                                                        blockage across the die (20 missing)``
check-macro-power-LEVEL     each SRAM macro's power in the level's      bank 2's key SRAM set to 2.5 mW in a copy
                            sign-off run at least its full-load         of the run's ``ir/VDD.tcl``:
                            estimate (3.0 mW for 256 x 128, 2.0 mW      ``FAIL check-macro-power-ste_way:
                            for 256 x 64)                               g_bank[2].u_bank.u_key_sram.u_macro draws
                                                                        2.500 mW, under its 3.0 mW``
check-m6-bands-ste          no M6 shape of the top, signal or supply    release 1.1's power grid (``2_2_pdn`` of
                            (wires, patches, vias to M6), inside the    tag ``v1.1``, DEF written from it):
                            ways' bands across the whole die, the       ``VDD: M6 wire (213132 283857) to (256548
                            bands computed from the placed ways and     283857)``, ``FAIL, ... 560 supply shapes
                            the way's abstract; an M6 routing           inside them, 30 stretches without
                            blockage over every band from die edge to   blockage``; the routed top of run
                            die edge                                    ``rebuild_0456cd9``: ``FAIL, ... 7 signal
                                                                        and 0 supply shapes inside them``
check-flat-timing           both levels' routed netlists with each      the routed top itself: ``flat_timing_route``
                            way's SPEF on its instance, every mode at   failed on setup and hold
                            both corners, every instance and its        (runs/flat_timing_route.rst); no way
                            orientation; port budgets from the top's    view: ``WAY_VIEW is not set``; a
                            own reference register, found by            reference that is no pin: ``PORT_REFERENCE
                            ``checks/port_reference.tcl``; in func      names u_nothing/CLK, which is not one pin``;
                            and mbist, the proof of the scan inputs'    ``test_scan_en`` held at 1 in a copy of
                            false path: every pin they reach is an SI   ``ste_func.sdc`` (run ``top_r12``): ``FAIL
                            pin with SE held at 0                       scan-input false path: ... 40 of 40 pins
                            (``checks/scan_input_proof.tcl``)           reached are not an SI pin with SE at 0``
==========================  ==========================================  ===========================================

Some checks run inside the flow, the bench or the hand-off, and stop them
when they fail:

==========================  ==========================================  ===========================================
Step                        What it checks                              Bad input and the line it printed
==========================  ==========================================  ===========================================
bench run ``basic``,        a burst of 1,024 lookups offered at every   ``rsp_ready`` held low for four edges in
peak bursts                 edge is accepted in full, and aging steps,  the burst: ``peak rate 996 per 1000
                            a sweep and refreshes take exactly the      cycles, below 1000: req_ready low at burst
                            slots that the model of the issue slots     edges 502 503 504 505``, BENCH FAIL; the
                            gives                                       RTL with 10 response places: ``FIGURE
                                                                        peak_permille 910`` and BENCH FAIL
                                                                        (runs/peak_rate.rst)
``flow/eco_faults.tcl``     each fault in the way's ECO router report   a wire of a new net laid across an M2 VSS
(way's ECO stage)           is checked again on the written database,   rail of the way's ECO database, with its
                            in a box 4 um around it, and the stage      box in the report: ``eco_faults: 1
                            fails on any that the check confirms        distinct faults in the router's report, 1
                                                                        confirmed on the written database`` and
                                                                        the stage's error
``flow/route_faults*.tcl``  every line of a router report is read,      a report with a line it does not know
(fault rounds, off for the  and every net it names is found in the      (``comment: an extra line``):
top)                        database; after each round the checker      ``route_faults: cannot read the line
                            reads the written database in a process     ...``; a fault naming ``no_such_net``:
                            of its own, in squares around the           ``route_faults: the report names the net
                            rerouted wires and again with its tiles     no_such_net, which the database lacks``;
                            moved, and its markers on a rerouted net    a check stopped by the kernel:
                            off the tiles' edges are the next round's   ``route_faults: the check of round 1
                            faults                                      failed (child killed: kill signal)``
                                                                        (runs/route_faults.rst). The two checks
                                                                        found 143 of the 144 faults that
                                                                        sign-off's routing check found on
                                                                        ``top_r17``
ECO name lookups            the pin that a DRT-1231 stop names, and     a register pin with escaped brackets
(``flow/eco_names.tcl``,    each net that a router fault report         (``e3_bank\[0\]_reg/SE``) and the net of
runs/eco_pin_names.tcl)     names, is found as the router writes it,    the way's one ECO fault
                            escapes included; the script fails when a   (``...u_result_sram.macro_wdata\[47\]``
                            stage lookup misses                         of bank 0): ``old lookup not found, stage
                                                                        lookup found``; a report naming a net
                                                                        that is not in the database: ``stage
                                                                        lookup not found`` and the script's
                                                                        error (runs/eco_net_names.txt)
``make handoff``            every view is written and read back: the    sign-off's SPEF folder given without
                            GDS's blocks against their own GDS, the     ``TT.spef``: ``handoff: ste SPEF typical
                            SPEF against the final database, the SDC    missing``, and more in
                            with all its sources                        runs/handoff_readback.rst
==========================  ==========================================  ===========================================

The fault rounds are off for the top. The router does not keep the
corner-spacing and end-of-line rules against the held wires, and a round on
the 143 faults of ``top_r17``'s routed top left 418 by the check in its own
process (runs/route_faults.rst). The top's detailed route instead starts from
guides that leave its layer changes room outside the M6 bands
(``flow/band_guides.tcl``).

The static drop limits of each level (0.5% in the way, 2.0% at the top) are
judged by the sign-off runs themselves; ``check-macro-power-LEVEL`` only
confirms that the power those runs fed to the drop analysis is not below the
plan's estimate for each macro.

Surviving mutants
-----------------

Sign-off's mutant check runs the bench against single-point mutants of each
level's RTL. Six survive the current draws: the top's run on the sources of
run ``walk_event_place`` (RTL of ``3dc2729``) and the way's on those of run
``rebuild_0456cd9``. A reading of the RTL found no behaviour at the engine's
ports that any of them changes, so none has a test. Mutants 92, 102, 105, 17
and 21, applied by hand, passed every bench test; 90 was not run.

=======  =====  =================================================  ==================================================
Level    Draw   Mutant                                             Why the ports cannot see it
=======  =====  =================================================  ==================================================
ste      90     ``u_displace.rotate_bank[0]`` inverted             It only changes which bank a walk picks its victim
                                                                   in. The interface leaves that choice free, and the
                                                                   held-row and path rules still apply.
ste      92     ``rotate_way + 1`` becomes ``rotate_way``          The walk then always tries the same way first, which
                                                                   is again a free choice.
ste      102    ``u_scan.slot_remove`` loads on every cycle        Each scan step reserves six of the seven event
                                                                   places, so a third step can never come back while
                                                                   the oldest one still has reads to issue, which is
                                                                   the only time the overwritten slot is live.
ste      105    the ``WALK_WAIT_READ`` arm taken in every state,   Only the walk's victim ``READ`` returns as
                in ``u_displace.free_way``'s logic                 ``SLOT_WALK_READ``, and it returns while the walk
                                                                   waits for it in ``WALK_WAIT_READ``, which it
                                                                   leaves only on that return.
ste_way  17     bank 1's key SRAM enable stuck on at E3            It adds SRAM reads whose data no command uses,
                                                                   which costs power only.
ste_way  21     BIST start accepted while the engine drains        Config writes are at least 10 cycles apart and the
                                                                   drain lasts 4, so done comes at most 3 cycles
                                                                   later, within the interface's allowance.
=======  =====  =================================================  ==================================================

Sign-off of run ``top_r15`` on commit ``709b7ba``, after the eleventh
response place, drew one more survivor in the top, within the bars. In run
``rebuild_0456cd9`` sign-off set it aside by its own rule, as a change of RAM pins or
unused reads only, and drew another mutant in its place, which was caught:

=======  =====  =================================================  ==================================================
Level    Draw   Mutant                                             Why the ports cannot see it
=======  =====  =================================================  ==================================================
ste      104    the case match for ``WALK_WAIT_READ`` in the       ``free_way`` also loads ``path_way[step]`` when a
                logic of ``u_displace.free_way`` stuck at 1        walk READ comes back with ``victim_bulk`` set in
                (``rtl/ste_displace.sv``, line 443)                another state. That cannot happen: the walk waits
                                                                   in ``WALK_WAIT_READ`` for its only READ in flight,
                                                                   the collect pipeline shifts every cycle, and
                                                                   reset clears both.
=======  =====  =================================================  ==================================================

The mutant was read from sign-off's mutated netlist, in which the
``WALK_WAIT_PROBE`` arm keeps priority, so ``free_way <= probe_way`` is not
lost. Sign-off's own mutant binary (``+signoff_mutant=104``) passed all 12
bench tests at seeds 1 and 2. A temporary monitor on the unchanged RTL
counted the walk READ returns over the whole bench at seeds 1 and 2
(``displace`` 5,045 and 5,174, ``bulk`` 1,196 and 1,234, ``aging`` 355 and
356), and none came back outside ``WALK_WAIT_READ``. A stronger change, in
which that arm takes over ``WALK_WAIT_PROBE`` too, moves the last victim into
a stale way, and the existing ``test=displace`` and ``test=bulk`` fail on it
(a lookup of the moved session misses).

The bench tests added for the earlier survivors catch mutants 13, 23, 30 and
31 of the top's previous draw and 12 of the way's. One of them found the walk
bug of runs/walk_scan_race.rst.
