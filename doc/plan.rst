Neepawa-STE design plan
=======================

Neepawa-STE is the session table engine of a stateful router chip. Each of
the chip's two forwarding pipelines has one engine, and each engine holds
6,144 IPv4 sessions in a four-way cuckoo hash table. The parser sends
lookups, inserts, deletes, bulk deletes and configuration packets, and the
engine answers one request per cycle at 1.125 GHz. Misses go to an off-chip
table that is not part of this block. Ports, registers and the visible
behaviour are specified in ``interface.rst``. This page covers how the engine
is built: units, pipeline, memories, ordering, modes, floorplan and clocking.

The engine is a top level ``ste`` holding the spine logic and the NAT bitmap
SRAM, and four copies of one hardened partition ``ste_way``, one per cuckoo
way. Each way holds ``BANKS`` banks, and each bank is a 256 x 128 key SRAM and
a 256 x 64 result SRAM. ``BANKS`` is a constant in ``ste_pkg``. It is 6, so
the engine holds 6,144 sessions in 8 x 6 + 1 = 49 macros.

Choice of BANKS
~~~~~~~~~~~~~~~

``BANKS`` was planned at 4 and may be 3 to 6. It is chosen so that the
engine comes nearest 101,000 cells in all, with cells counted at the first
synthesis and nothing padded or cut. The first synthesis at ``BANKS`` = 4
came out below that total, and ``BANKS`` = 6 was taken as the count nearest
101,000. No run record holds the cell counts of that synthesis, so they are
not given here. At ``BANKS`` = 6 the way synthesized to 11,396 cells in run
``way_six_banks``. The estimates of the plan were 21,000 per way and 17,000
at the top, so the way's estimate is corrected to about 11,400. The top's
estimate stays at 17,000 (``signoff/ste.limits.toml`` plans 34,000 cells,
twice that), and the top's own RTL is not down to it: its first synthesis
held two keyed hashes and deep FIFOs that were over the top's flop budget,
and in run ``clean_d79d5ab`` the top's sign-off size check reads 38,330
cells, partitions, buffers and ties aside, against the 34,000 planned. The
check passes, since its limit is 51,000. The probe key copies of each bank
(see Pipeline) raised the way to 13,597 cells at synthesis in run
``way_global_route``. In run ``clean_d79d5ab`` the way synthesizes to 13,171
cells.

Memories
--------

=====================  ==========  ==================================================
Memory                 Macro       Word
=====================  ==========  ==================================================
Key SRAM, per bank     256 x 128   key[111:0], valid[112], port_owned[113],
                                   generation[114], bits 127:115 zero
Result SRAM, per bank  256 x 64    translation[39:0], state[47:40], stamp[63:48]
NAT bitmap, top        256 x 64    bit b of row r is port index 64r + b, 1 = in use
=====================  ==========  ==================================================

A bucket is one row across all banks of a way. A key's four candidate rows are
its Toeplitz hash in each way, so it has 4 x ``BANKS`` candidate slots. The
fakeram macros have no write mask, so every write is a whole word. Key and
result words are in separate macros, so a command can write one and leave the
other.

Every SRAM obeys two rules. Its read data goes straight into a capture flop,
with no gate and no enable or reset on that flop. Each of its inputs is driven
by a flop through exactly one 2:1 mux, the BIST mux inside the wrapper
(``ste_sram_256x128``, ``ste_sram_256x64``), so every decode happens a cycle
earlier. The memory BIST engines read the same capture flops. SRAM clocks are
never gated.

Units
-----

=====  ===================  =================================================================
Level  Module               Job
=====  ===================  =================================================================
top    ``ste_ingress``      Two-entry skid buffer, opcode decode
top    ``ste_hash``         Keyed Toeplitz hash, four 8-bit rows, one stage; also hashes
                            the walk's victims
top    ``ste_hazard``       Lock table: compares a request's four rows with every locked
                            row in one cycle
top    ``ste_issue``        Picks completion commands first, then starting commands, and
                            drives the spine command registers; counts response places
top    ``ste_collect``      Merges the four way returns, decides lookups, inserts and
                            deletes, generates completion commands
top    ``ste_displace``     Cuckoo displacement walk
top    ``ste_scan``         Aging and bulk-delete scanner, init clear, event generation
top    ``ste_nat``          NAT port allocator over the bitmap SRAM, with a prefetched
                            free-port queue
top    ``ste_config``       Configuration registers, epoch counter, counters, occupancy
top    ``ste_response``     Response FIFO
top    ``ste_event``        Event FIFO with place reservation
top    ``ste_mbist_ctrl``   MBIST start and status for the five engines
way    ``ste_way``          Command register, result-SRAM driver register, return select
way    ``ste_way_bank``     One bank: SRAM wrappers, capture flops, key compare, aged and
                            mask compare
both   ``ste_mbist``        March C- engine for a group of macros, at speed
both   wrappers             ``ste_sram_256x128``, ``ste_sram_256x64`` (BIST mux and
                            macro), ``ste_clock_gate`` (ICGx1 with SE on ``test_scan_en``)
=====  ===================  =================================================================

Lookup pipeline
---------------

Edges are counted from the request's acceptance. Every request flows through
the same stages, and a table request answers at E11 unless it needs a
displacement walk.

=====  =====  ========================================================================
Edge   Level  Register
=====  =====  ========================================================================
E0     top    Request accepted into the ingress register
E1     top    Hash register: four rows; config writes take effect here
E2     top    Hazard check and issue: spine command register
E3     way    Way command register, drives the key SRAMs through the BIST mux
E4     way    Key SRAMs read
E5     way    Key capture flops; each bank's copy of the probe key
E6     way    Compare; result-SRAM driver register
E7     way    Result SRAM read
E8     way    Result capture flops
E9     way    Return register
E10    top    Collect register
E11    top    Response register (decision made from the collect register)
E12           Response transferred with ``rsp_ready`` high
=====  =====  ========================================================================

Each bank compares its captured key word with a probe key register of its
own, loaded at E5 only when that bank's key SRAM was read. A single register
driving the key across all six columns used most of the compare stage in
wire (``runs/way_global_route.rst``), so the copies cost 672 flops per way
(six registers of 112 bits; the way's flops went from 2,897 to 3,569 in run
``way_global_route``) and give the broadcast the whole E4 to E5 cycle.

Lookup latency is 12 edges from acceptance to the response transfer, one
under the limit of 13. The spine is crossed once each way, flop to flop
(E2 to E3 and E9 to E10), and no stage can be added on that round trip
without breaking the limit. The return comes exactly eight edges after issue,
for every command, and a way that gets no command returns ``ret_valid`` low
eight edges later, so the top reads the issued way from ``ret_valid``.

Requests that do not use the table (config reads and writes, bulk delete,
reserved opcodes, every table opcode in MBIST mode) still take an issue slot
at E2 with no way command, so that their responses stay in acceptance order.

Commands between top and way
----------------------------

The spine command register drives all four ways. Each way has its own
``cmd_valid`` and ``cmd_row``, and the other fields are shared. One command
issues per cycle.

=================  ==========================================================================
Command            Way behaviour
=================  ==========================================================================
``PROBE``          Read every bank's key word, compare with ``cmd_key``, read the hit bank's
                   result word (lowest hit bank). Return hit, bank, valid vector, the key
                   word flags of the hit, and the result word; on a miss ``ret_result``
                   echoes ``cmd_result``. ``ret_key`` always echoes ``cmd_key``
``TOUCH``          As ``PROBE``, but write ``cmd_result`` into the hit bank's result word
                   instead of reading it. Writes nothing on a miss
``WRITE``          Write the key word (``cmd_key``, ``cmd_flags``) and the result word
                   (``cmd_result``) of bank ``cmd_bank``
``WRITE_KEY``      Write only the key word of bank ``cmd_bank``
``CLEAR``          Write zero to the key word of every bank in ``cmd_key_we``
``READ``           Return the key word, flags and result word of bank ``cmd_bank``
``SCAN``           Return, for every bank, valid, aged, mask-match (old generation only) and
                   old-generation bits; ``cmd_result`` carries ``NOW``, ``TIMEOUT``, aging
                   enable, sweep flag and the old generation value
``LOAD_MASK``      Load ``cmd_key`` as the bulk-delete value (``cmd_bank`` = 0) or mask
                   (``cmd_bank`` = 1)
=================  ==========================================================================

The top decodes the key SRAMs' chip enables and write enables per bank
(``cmd_key_ce``, ``cmd_key_we``), because the way command register drives
them straight into the SRAMs. The result-SRAM enables are decoded in the way
at E6, from the hit vector or ``cmd_bank``. Because a ``PROBE`` return echoes
the probed key and result word, the top keeps no copy of an insert's data
while its probe is in flight.

The slot details use the same echo. Every way registers ``cmd_result``
at each stage whether or not it got a command, and returns it unchanged on
``ret_result`` unless it returns a stored word (the hit bank of a ``PROBE``, or
the bank of a ``READ``). So the result word of a command carries the details
that the decision stage needs and that the command does not use itself, and
the collect register takes its echo from the lowest way that returns no
stored word. A ``PROBE`` hits in at most two ways and a ``READ`` addresses one,
so such a way always exists.

==========  ===============================================================
Bits        Echoed detail
==========  ===============================================================
63:48       Tag of a request (every request slot and a waiting insert's
            probe). An insert's own word fills bits 47:0.
47:40       Config address of a config access, or the aux field of a scan
            or walk command (bank, remove and bulk flags, path step)
34:32       Answer status of a request answered without the table
31:0        Rows of a lookup or delete
==========  ===============================================================

Only the slot kind, the lock entry, the insert generation and four insert
flags (NAT port, waiting, ticket) travel beside the way pipeline in the top,
since an insert's result word has no spare bits. The walk keeps its insert's
tag itself, because its final ``WRITE`` stores the whole word.

Ordering and locking
--------------------

Every table change holds a lock on the rows it touches, and every lock is a
set of (way, row) pairs. ``ste_hazard`` keeps 16 entries for requests and scan
steps and 4 more reserved for the displacement walk. Each entry holds one row
per way with a held bit per way. A request's four rows are compared with
every entry in one cycle, and the same comparators answer two questions:

* A write-class request (insert, delete) stalls at E2 if any of its rows is
  held by any entry, or if the 16 request entries are all in use.
* A lookup stalls at E2 only if one entry holds the same four rows (held or
  not), which means the same key is being written or moved. Two keys share all
  four rows with a chance of 2^-32, and then the lookup only waits.

An insert or delete takes an entry with its four rows when it issues and
frees it when its last write issues. A scan step takes one (way, row) pair. A
walk step takes a reserved entry with the victim's four rows, marking as held
only the rows that no other entry holds.

Commands are of two kinds. Completion commands (an insert's ``WRITE``, a
delete's ``CLEAR``, a scan step's ``READ``, ``CLEAR`` and ``WRITE_KEY``, the
walk's ``READ`` and ``WRITE`` commands, and ``TOUCH``) belong to a sequence
that already holds its locks. They never check locks and issue ahead of every
starting command, in the order they were generated. ``TOUCH`` takes no lock
and writes only where the key still matches. Starting commands (new
requests, scan steps and walk ``PROBE`` commands) check locks. A scan step
that is blocked waits in the scanner, and a walk step never waits: it treats a
row held by another entry as unusable. So no command waits for a lock that a
command queued behind it would free. The way pipeline is in order, so a
command issued after a write always sees it.

Further stalls at E2, each holding no lock while it waits:

* Every request stalls while all ``RESPONSE_PLACES`` response places are
  taken. A request takes its place when it leaves E1, and the place comes back
  when its response is transferred (see Response places below).
* An insert stalls while four inserts are between issue and their final
  write (``INSERT_LIMIT``). This bounds the inserts that can wait for the walk
  to three.
* A delete stalls until it can reserve one event FIFO place, and while a
  scan step is due, until the step keeps its ``BANKS`` places besides, unless
  it is the first delete since the last step (see Event FIFO). The place is
  released if the delete misses.
* An insert that asks for a NAT port stalls while the free-port queue is empty
  and the allocator has not found the range exhausted. It takes its port at
  issue, and the port travels with it.
* A bulk delete stalls while any insert is between issue and its final
  write, which covers every displacement walk. The walk
  checks a victim against the sweep when the victim's ``READ`` returns but
  locks the victim's rows only at the following ``PROBE``, so a sweep started
  in between could pass the victim's destination row first and let a
  matching session survive.
* A secret, ``NAT_BASE`` or ``NAT_RANGE`` write stalls until nothing has been
  in flight for two cycles: no earlier request between E2 and its response, no
  walk, no scan step. The second cycle is there because the empty-table check
  reads a registered copy of the occupancy, which lags the last decision by a
  cycle.

Insert
  The probe's returns give every way's hit and valid vector at the key's row.
  A hit answers ``EXISTS``. Otherwise, with a free slot, the top picks the way
  with the lowest occupancy (lowest way on a tie) among those with a free
  slot, and its lowest free bank, queues a ``WRITE`` and answers ``OK``. With
  every slot full, the insert goes to the displacement queue, keeping its
  lock, its NAT port and its response place.

Delete
  A hit queues a ``CLEAR`` of the hit bank (``cmd_key_we`` one-hot), answers
  ``OK`` with the removed word, emits a ``DELETED`` event into its reserved
  place and returns the session's NAT port if it owned one. If two ways hit
  (a walk's transient copy cannot be seen here, since the delete holds all four
  rows), the lower way is taken.

Lookup
  The lowest hitting way answers. A hit whose stamp differs from ``NOW``
  queues a ``TOUCH`` with the stamp set to ``NOW``.

Displacement walk
~~~~~~~~~~~~~~~~~

``ste_displace`` holds one insert at a time. An insert that needs it while it
is busy keeps its lock, NAT port and response place, and probes its own rows
again every nine cycles until its turn, so the top stores no key for a waiting
insert. Inserts are served in the order they first found their rows full, and
a waiting insert's probes take issue slots while a walk runs. The walk has no
hash of its own. In the cycle a victim's ``READ`` comes back, ``ste_hash``
hashes the victim's key from the collect register instead of the ingress head,
whose move to E1 waits that one cycle, and the rows go straight into the walk's
free lock entry for that step. The walk then reads the current item's rows and
the victim's rows back from the lock table, so it keeps no key and no rows of
its own. For the walking insert X it searches a path of at most
``WALK_STEPS`` = 4 victims, then executes it.

Search, step k with current item C (X first):

1. Pick a victim slot S\ :sub:`k` in C's rows: a row held by this walk or by X,
   in a way other than C's own slot for k > 1, and not already on the path.
   The choice rotates over ways and banks; it is not specified.
2. Issue ``READ`` of S\ :sub:`k` (a completion command, the row being held) to
   get victim V\ :sub:`k`.
3. If a bulk sweep is running and V\ :sub:`k` matches it with the old
   generation (the walk learns this from a ``SCAN`` of the victim's row just
   before its ``READ``, so the top keeps no copy of the mask), the walk
   removes V\ :sub:`k` with a ``BULK`` event in its own event place
   (returning its port), and S\ :sub:`k` becomes the path's free slot. The
   place is always free here, because while a sweep runs the walk takes an
   insert only once its previous ``BULK`` event has left the FIFO (see Event
   FIFO).
4. Hash V\ :sub:`k` into reserved entry k, take the entry, and issue a
   ``PROBE`` of V\ :sub:`k`'s rows (a starting command, which never waits).
   The walk uses only the valid vectors of that probe, so the probe carries
   X's key, which no row holds, and the walk keeps no copy of V\ :sub:`k`'s key.
5. At the return, a free slot in a usable row of another way ends the search.
   Otherwise C becomes V\ :sub:`k` and the next step begins, up to four. After
   four, the insert answers ``FULL``, and every lock and its NAT port are
   released.

Execution then moves the path from its far end. It issues ``READ`` of
S\ :sub:`k`, S\ :sub:`k-1` ... S\ :sub:`1` back to back, and as each returns
issues ``WRITE`` of that session to its destination (the free slot for
V\ :sub:`k`, S\ :sub:`j+1` for V\ :sub:`j`), and finally ``WRITE`` of X into
S\ :sub:`1`. These reads come after the last search ``PROBE`` returned, so a
``TOUCH`` from any lookup issued before the walk locked the victim is already
ahead of them in the completion queue, and the moved word carries the
refreshed stamp. Lookups of a victim issued after its lock stall at E2, since
the walk's entry holds the victim's four rows. While a sweep runs, a moved
session of the old generation that does not match is written with the new
generation. Locks are released after X's ``WRITE`` issues, and X answers
``OK``.

Scanner
~~~~~~~

``ste_scan`` visits one way-row per step, in the order way 0 row 0, way 1
row 0, way 2 row 0, way 3 row 0, way 0 row 1 and so on. A step comes due
every ``SCAN_INTERVAL`` cycles, or every ``SWEEP_INTERVAL`` cycles while a bulk
sweep runs. The interval counts from when the previous step came due, so a
step that starts late does not delay the next, and a step still waiting when
the next comes due stands for both. Before a step it reserves ``BANKS`` event
places and then takes the lock of its (way, row). While either is not
available it waits, holding neither, so a stalled event consumer only pauses
the scan. Then it issues ``SCAN``.

At the return, each bank that is valid and either aged or a sweep match gets
``READ`` and ``CLEAR`` and one event (``BULK`` if it matches the sweep, else
``AGED``), and its NAT port is returned. While a sweep runs, each valid bank of
the old generation that stays gets ``READ`` and ``WRITE_KEY`` with the new
generation, so that the next bulk delete sees every survivor. The lock is freed
after the step's last command issues, and unused event places are released.
A removal's event place stays reserved until its ``READ`` returns, which can
be after the step has freed its row and the next step has started. The
generation written by a survivor's ``WRITE_KEY`` is the insert generation at
the time its scan step issued. The order among a new request, a walk
``PROBE`` and a scan step at issue is not specified.

A bulk delete flips the insert generation when it issues, loads the mask and
value into every way with ``LOAD_MASK``, and starts a sweep of 1,024 steps from
the scanner's position. An insert carries the generation of its issue. Any row
that an insert holds when the sweep starts is scanned after its write, because
the scan step waits for the lock. After one pass every old-generation entry has
been removed or rewritten, so the sweep ends and the next bulk delete may flip
the bit again.

After reset the scanner first clears every row of every key SRAM with
``CLEAR`` commands (all banks at once, one row per cycle), in 256 cycles, while
``ste_nat`` clears the bitmap.

Event FIFO
~~~~~~~~~~

``ste_event`` has 8 places. Scan steps and deletes share 7 of them
(``EVENT_PLACES``), one scan step's worth at ``BANKS`` = 6 and one more for a
delete, and the eighth belongs to the walk. A shared place is reserved before
the command that produces its event issues, by a scan step (``BANKS`` at once)
or a delete (one, at issue), and the reservation is consumed when the event
enters the FIFO. Because every producer holds a place before it starts, no
event is ever dropped and no producer waits while holding a lock.

The walk removes at most one bulk victim, since the victim's slot ends the
search, so one place is enough for it. Its event carries a tag bit through
the FIFO, and its transfer frees the walk's place instead of a shared one.
While a sweep runs, the walk takes its next insert only when that place is
free. It waits, if at all, while it is idle and holds no lock, and an insert
that needs it meanwhile waits in the same way as for a walk still under way.
With ``evt_ready`` high the place is free again a few cycles after the
removal, long before the walk has finished its moves, so in practice the wait
only appears with a stalled event consumer. A sweep can never start while a
walk runs, because a bulk delete waits for every insert in flight to finish.
The eighth place and the tag bit cost 134 flops (``ste_event`` has 1,008
after synthesis in run ``top_r18``).

The size follows from the slowest step, one that removes all six banks. Say
its ``SCAN`` is in the spine command register at edge T. The return is in the
collect register at T+8, the scanner loads its read vector at T+10, and the
six ``READ`` commands issue at T+11 to T+16, followed by the ``CLEAR``. The
``READ`` of bank i is collected at T+18+i, its event enters the FIFO at
T+19+i and, with ``evt_ready`` high, leaves at T+20+i. The free count takes a
transfer a cycle late, since ``evt_ready`` arrives late in the cycle, so the
step's places come back from T+22 to T+27. The next step needs ``BANKS`` free
places in the cycle before it issues. With 7 places, five of the six must be
back, which is the case from T+26, so steps start on time for any
``SCAN_INTERVAL`` of 27 or more. The interface promises it from 32, the reset
value, which leaves five cycles for completion commands (a lookup's ``TOUCH``, say) that issue ahead of
the step's reads. A step that removes nothing gives its places back at T+9.

Steps and deletes share the places so that neither can keep the other
waiting. A delete holds its place for about 12 cycles, from its issue until
its event has left with ``evt_ready`` high, so deletes at one every other
cycle would keep most places taken and a step, which needs six at once, would
never see them free. While a step is due, a delete therefore issues only if it
leaves the step its ``BANKS`` places, and the step waits at most until the
places taken before it came due are back. The other way round, a step that
issues while a delete waits and no delete has issued since the previous step
leaves that delete one place, so it needs all 7, and the delete takes that
place next whatever the interval. Steps at a short interval thus let one
delete through each, and a stream of deletes holds a step back by at most 16
cycles.

In run ``scan_delete_sharing`` (``runs/scan_delete_sharing.rst``), with a
``DELETE`` in every second request and every session aged at
``SCAN_INTERVAL`` 32, 312 steps started in 10,000 cycles, each at most 10
cycles after it came due, and 1,439 deletes issued.

Twelve places would keep steps on time down to an interval of 16 for any
number of removals, but they cost 615 flops, a tenth of the top's scan budget,
for a rate that only an interval shorter than the reset value needs. The
workload run, with deletes competing for the seventh place, loses about one
percent of its rate against eight places (790 against 800 per 1,000 cycles
on seed 1).

Response places
~~~~~~~~~~~~~~~

The response FIFO has 11 places (``RESPONSE_PLACES``), and the issue stage
counts them. A request takes a place in the cycle it leaves E1 and gives it
back when its response is transferred, so every response pushed at E11 finds
room and the decision stage never waits. Requests that wait at the ingress
hold no place.

A place is used again 11 edges after it was taken. A request that leaves E1
at edge t is pushed at t+9 (E11) and transferred at t+10 with ``rsp_ready``
high. The count is updated at t+10, and the next request can leave E1 at
t+11. The stall decision reads the count and a registered copy of the last
pop, so the late pop never reaches the counter. Eleven places therefore
carry one request per cycle with ``rsp_ready`` high, the peak rate. Ten
places, as first built, carried 10 requests in 11 cycles (0.91 a cycle), and
the bench's burst measured 910 per 1,000 cycles. Counting places at
acceptance instead would make the loop 13 edges, since the request also sits
in the ingress register and E1, and would need 13 places. With ``rsp_ready``
low the engine accepts up to 14 requests: 11 with places, one in E1 and two
in the skid buffer.

NAT allocator
~~~~~~~~~~~~~

``ste_nat`` keeps a queue of four free port indices. When the queue has room it
reads bitmap rows in the configured range, from a rotating pointer, and takes
the first free bit of the range in each row it reads, setting the bit in the
same read-modify-write. Ports returned by deletes and removals clear their bit,
and a returned port that is still queued never exists, since a queued port
belongs to no session. Returned ports wait in a 15-place FIFO
(``NAT_RETURN_PLACES``), and starting commands stall while fewer than 11 places
are free (``NAT_FREE_RESERVE``). The reserve covers every return that work
already in flight can still make: one for each of the 7 shared event places
(a delete or scan removal returns at most one port and holds an event place
until then) and one for each of the 4 inserts between issue and their final
write (an ``EXISTS`` or ``FULL`` answer returns the insert's own port, and a
walk that removes a bulk victim returns the victim's port instead). The other 4
places buffer returns while the allocator drains them, one per five-cycle
read-modify-write. The workload returns about 0.03 ports a cycle, against a
drain rate of 0.2. When a whole pass of the range
finds no free bit and the queue is empty, the range is exhausted until a port
is returned.

Reset and init
--------------

There is one clock, ``clk``, and one synchronous active-low reset, ``rst_n``,
so every flop is a plain or scan flop without asynchronous pins. The top
registers ``rst_n`` and drives each way's ``rst_n`` from a flop of its own.
Reset must be held for at least 16 cycles, which covers the two register
stages of the reset, the eight-edge way pipeline and the deepest internal
pipeline. After release the engine clears the table and the NAT bitmap in
256 cycles while ``req_ready`` stays low. ``req_ready``, ``rsp_valid`` and
``evt_valid`` are gated by the registered reset, so a request taken at the
edge where ``rst_n`` is first sampled low is dropped without an answer.

Modes
-----

=========  ===========================================  ==========
Mode       Pins                                         Clock
=========  ===========================================  ==========
``func``   ``test_scan_en`` = 0, ``test_mbist_mode``    889 ps
           = 0; scan flops and clock gates in
``shift``  ``test_scan_en`` = 1                         10 ns
``mbist``  ``test_mbist_mode`` = 1, ``test_scan_en``    889 ps
           = 0; BIST muxes select the engines
=========  ===========================================  ==========

Clock gates are ``ICGx1`` behind ``ste_clock_gate``, with SE on
``test_scan_en``. Scan has 40 chains of at most 800 flops: chains 0 to 7 at
the top, and chains 8 + 8k to 15 + 8k in way k on its own ``test_scan_in`` and
``test_scan_out`` bits 7 to 0.

Throughput
----------

Every request takes one issue slot, and internal commands take the rest. On
the workload of 85% lookups, 7.5% inserts and 7.5% deletes with aging running,
100 requests need these slots:

==============================================================  =======
Item                                                            Slots
==============================================================  =======
85 lookups                                                      85
7.5 inserts (probe and write)                                   15
7.5 deletes (probe and clear)                                   15
Aging scan, one way-row per 32 cycles                           4
Evictions (read and clear) and displacement                     4
Touches, 6,144 x 124 / 2^20                                     1
Write-class stalls (15% of requests x 1.9% x 5 cycles)          2
Total                                                           126
==============================================================  =======

So the engine sustains 100 / 126 = 0.79 requests per cycle against the
required 0.75. The touch line assumes the default epoch of 2^20 cycles. With
an epoch as short as one scan pass (``SWEEP_STEPS`` = 1,024 way-rows in
``ste_pkg``, one every 32 cycles at the reset ``SCAN_INTERVAL``: 32,768
cycles) about 5,970 of the 6,144 sessions would be refreshed per epoch and,
counted as in the table, the rate would fall to 0.67, which is why the epoch
is long by default. The bench's ``test=workload`` run measures the rate with
about 1,500 sessions stored (``runs/bench_workload.rst``): 805 requests per
1,000 cycles in run ``rebuild_0456cd9``. With 4,096 sessions stored, the capacity
the rate is specified at, the same shares of lookups of stored
keys, inserts of new keys and deletes at reset settings give 807 to 811 per
1,000 cycles over three seeds (run ``scan_delete_sharing``). The rate falls
below 750 from about 5,400 stored sessions (742 to 766 there, 651 to 678 at
5,600 and 270 to 340 at 6,000), because most inserts must then walk.

Floorplan
---------

The way is drawn with its spine edge to the east. Each bank is a column, key
SRAM over result SRAM with 1.08 um between them, 127.1 um tall, mirrored (MY)
so that the macro pins face
east, with a strip for that bank's logic on its pin side. The column pitch
is the outline's width less the control strip, over the banks, and each
column is snapped to a 0.432 um grid from the west edge
(``flow/floorplan_ste_way.tcl``). In run ``clean_d79d5ab`` the floorplan
reads a column pitch of 31.18 um, the columns stand 31.10 or 31.54 um apart
(the floorplan check reads "columns repeat every 31.10 um"), and each
16.72 um macro leaves a logic strip of 14.4 to 14.8 um. A 22 um control
strip with the port registers and the MBIST engine lies along the east edge. Every pin is on the
east edge, on M4, and on M6 outside the reserved bands. Commands travel west
over the columns and returns come back east. The gap between the two SRAMs
keeps the key SRAM's lowest read-data pin, 48 nm above its foot, clear of the
result SRAM's obstruction (``runs/way_first_route.rst``).

A third of the M6 tracks is reserved for chip buses that cross the engine.
The reservation is a set of horizontal bands 9.6 um high on a 28.8 um pitch,
counted from each way's south edge. The north ways stand five pitches above
the south ways, so the bands of all four ways lie on one grid, and the top
carries each band across the spine and the die margins. Neither level puts an
M6 shape in a band, signal or supply: the way keeps its own bands free, and
the top blocks M6 over each band from die edge to die edge, which its power
grid and router both respect. A bus can thus cross the whole engine on M6.

=============================  ==============  ============================================
Item                           Value           Derivation
=============================  ==============  ============================================
Macro area per way             12,640 um2      6 x (16.72 x 84 + 16.72 x 42)
Way cell area                  1,993 um2       synthesized; 2,631 um2 expected once placed
                                               (x 1.32 for scan, taps and repair)
Way core                       28,791 um2      (12,640 + 2,631) / 0.53
Way outline                    209.1 x 138.2   five M6 band pitches less the channel in
                                               height (127.1 um columns and their halos);
                                               the core area over that height, on the
                                               1.728 um grid, in width
Top outline                    470.7 x 310.7   2 ways and a 48.4 um spine across (40 um
                                               planned, widened for routing,
                                               ``runs/top_route_congestion.rst``); 2 ways,
                                               a 5.76 um channel, 2 x 12 um I/O strips and
                                               2 um margins up
=============================  ==============  ============================================

The top places ``u_way0`` (south-west) and ``u_way1`` (north-west) in R0,
and ``u_way2`` (south-east) and ``u_way3`` (north-east) in MY, so that every
way's pin edge faces the central spine. Mirrored ways share one abstract, so
the way's port budgets are derived for both orientations. The north and south
ways are 5.76 um apart (``WAY_CHANNEL`` in ``flow/flow.mk``), and that
channel and the die margins hold no rows. A
12 um strip along the south edge holds the request and response pins and
registers, and one along the north edge holds the event and test pins and
``rst_n``. The spine holds ingress and hash at its south end, hazard, issue
and collect in its middle level with the way pins, and the walk, scanner,
config, NAT allocator with its SRAM, event FIFO and MBIST control towards the
north. Top signals route on M2 to M7 and the ways' on M2 to M6, clock nets on
M4 to M6 at both levels (``flow/route.tcl``); M1 holds the cells' pins and rails.

Clocking
--------

There is one clock. ``clk`` enters at the south edge at the spine and is
balanced by the top's tree against each way's own insertion delay, so that
the way's port registers and the spine registers they talk to see the same
mean arrival. SRAM clocks are never gated, and the SRAM clock pins hang on the
register tree rather than on a separate macro tree. Registers with a rare
enable and a wide word (hash secrets, bulk-delete mask and value, FIFO
storage) are clocked through ``ste_clock_gate``, as long as the enable is
known early in the cycle. A gate is clocked ahead of its registers, so an
enable that carries the issue decision (the ingress head and E1 registers,
the hash rows and the lock-table rows) uses a data enable instead, and the
FIFO gates leave out the late ready inputs (``runs/top_gate_enables.rst``). Each level's clock port
drives one BUFx16f placed at the pin, which then drives the root of the tree,
so that no long wire hangs on the port's own driver.

At the top, the tree builder would balance the registers against the ways'
own insertion delay and the clock gates' subtrees by slowing the whole
register tree, which put the top's registers at 682 ps and the clock gates up
to 370 ps ahead of the registers that launch their enables. The flow
therefore splits every clock gate into copies of at most 24 registers
placed among their registers. In the way a gate is split only where its
registers leave a gap of more than 8 um, which puts one copy in each bank
strip that the gate clocks. The flow builds the tree without the
ways' clock pins. Each way's clock pin then gets a chain of its own from the
clock input buffer: BUFx12f stages up the spine and across to the pin, one
every 80 um at most. The register tree's root moves behind a BUFx16f at the
input buffer, and BUFx2 delay buffers go ahead of that until the registers'
mean arrival matches the latest way's registers (its pin arrival plus its own
insertion delay, the mean of the shortest and longest clock paths of its
slow timing model); the earlier ways' chains get delay buffers at their head
(``cts_block_clocks.txt``, ``runs/top_clock_delay.rst``). Hanging the pins
on the register tree's trunk instead had left every way 28 to 120 ps late,
since no trunk buffer arrives early enough from a clock port on the south
edge (``runs/top_way_clock_chains.rst``).

Power grid
----------

The way's grid has M1 and M2 rails, M5 straps laid column by column, and M6
straps (``flow/pdn_ste_way.tcl``). Over each SRAM column the M5 VDD and VSS
pairs are 0.12 um wide and at most 5.4 um apart, the pitch that joins the
SRAM supply pins. Over each logic strip they are 0.216 um wide, at most
5.4 um apart and spread from halo edge to halo edge, so that no M2 rail is
left unfed beside a halo. In run ``clean_d79d5ab`` the way's static drop
reads 0.436% on VDD and 0.411% on VSS. Its supply pins are
the whole M6 straps, so that the top's M7 straps join them at every crossing
and the way's own drop is judged with the straps fed along their length. In the
spine and the I/O strips the top has M5 and M6 straps on a 5.4 um pitch,
none of them M6 in a chip bus band (``flow/pdn_ste.tcl``, which leaves the
floorplan's band blockages free). Around the NAT SRAM the core grid's vias
stop 0.5 um from the macro, inside the 1 um to which the floorplan keeps its
rows, so that every rail beside the SRAM meets each M5 strap that crosses it
(runs/rebuild_0456cd9.rst, The static drop read again). The top adds M7 straps and an M8 and M9 mesh, fed at bumps on a 40 um
pitch per rail, each bump given as three feed points 6 um apart along the M9
strap under its pad (``flow/bumps.tcl``, the ``[power]`` section of
``signoff/ste.toml``). The static drop budget is 0.5% inside a way and 2.0% at the top, 2.5% per
rail in all. The fakeram Liberty gives every macro 2.69 pJ a cycle and
0.13 mW of leakage, 3.16 mW at 1.125 GHz, which covers the full-load estimates
of 3.0 mW (256 x 128) and 2.0 mW (256 x 64), so no macro power is added. In
run ``clean_d79d5ab`` the power check reads 60.84 mW for a way, 38.10 mW of
it in its twelve macros, and 274.5 mW for the engine with each way counted at
that figure, on the bench run ``test=workload`` in mode func at the typical
(TT) corner. Its activity comes from a simulation without cell delays, so
glitch power is left out.

Scan
----

ASAP7 scan flops (SDFH) have only an inverted output and no reset, so the
RTL uses synchronous resets only, and chains invert at each flop. The layout
flow swaps flops for scan flops and stitches the chains by location: 8 chains
of at most 800 flops at the top and in each way, 40 in all. The flop budgets
are therefore 6,400 per level.

RTL freeze
----------

The RTL is frozen at commit ``f50b8c8``, the clock-gate enable change that
the top's first clock tree called for (``runs/top_gate_enables.rst``). Every
later RTL change needs a reason from a report, a review or a failing test,
and is recorded with that reason beside it.

The placed outlines at the freeze, for the limits:

=========  ======================  ===========  ==================================================
Level      Outline                 Die area     How it follows
=========  ======================  ===========  ==================================================
ste_way    209.088 x 138.240 um    28,904 um2   core of 28,791 um2 = (12,640 um2 of SRAM + 1,993 um2
                                                of synthesized cells x 1.32) / 0.53, over the
                                                height of five M6 band pitches less the channel
ste        470.664 x 310.656 um    146,214 um2  two ways and a 48.384 um spine across, plus 2 um
                                                margins; two ways, the 5.76 um channel and two
                                                12 um I/O strips up. The spine and strips hold the
                                                top's 5,332 um2 of synthesized cells
=========  ======================  ===========  ==================================================

The way is placed at 53% utilization of its core by construction (macros and
the expected placed cell area over the core). At the top, the ways fill the
outline and the utilization that counts is that of the spine and strip rows.


Changes after the freeze:

==========================  ===========================================================
Change                      Reason
==========================  ===========================================================
``ste_hazard``: the lowest  The top's sign-off run ``top_signoff`` missed setup by
free request entry loads    36.4 ps at the slow corner in func and mbist over 565
the offered rows in every   endpoints, the worst a lock-table row register, through
cycle; the allocation       the compare of the hash rows against every entry, the
strobe sets only the held   issue decision and the allocation strobe in the rows'
bits                        load enable (``runs/top_signoff.rst``). A free entry's
                            rows are never compared or read, since every compare is
                            qualified by the held bits.
``ste_config``: the clock   The clean build's top sign-off run missed setup by 52.5 ps
gates of the hash secrets   at the slow corner on these gates' enables, through the NAT
and the key mask take the   range compare on the write data and the write status
write status reduced for    (``runs/clean_signoff.rst``). At these addresses the range
their addresses             compare never refuses, so the reduced enables equal the
                            old ones, which a sequential equivalence proof of the two
                            modules confirms (``runs/config_gate_enables.rst``).
``ste_config``: the small   Run ``top_grid_ways`` missed setup by 33.6 ps at the slow
registers' load enables     corner on these registers' load enables, through the same
take the write status       range compare (``runs/top_grid_ways.rst``). Only the NAT
reduced for each address    range register keeps the compare; a sequential
                            equivalence proof shows the module unchanged
                            (``runs/config_load_enables.rst``).
``ste_displace``: the walk  A bench test written for a surviving mutant found that a
takes its victim's SCAN     victim's SCAN can come back before its READ is granted,
return while its READ is    when refresh writes hold the READ back. The walk then
still waiting for a grant   missed the sweep check and moved a matching session into a
                            row the sweep had passed, so it stayed in the table with no
                            BULK event (``runs/walk_scan_race.rst``).
``ste_pkg``: 11 response    The bench's lookup burst (run ``basic``) measured 910
places, up from 10          requests per 1,000 cycles against the one per cycle of
                            the statement of work: a place comes back 11 edges after
                            it is taken, so 10 places carried 10 requests in 11
                            cycles. With 11 the burst reads 1000 and the workload
                            814, from 790 (``runs/peak_rate.rst``).
==========================  ===========================================================
