Neepawa-STE interface
=====================

The engine is one clock domain (``clk``) with one synchronous active-low reset
(``rst_n``). It talks to the parser over a request channel and a response
channel, and to the session manager over an event channel. All three are
valid/ready channels: a transfer happens at a rising edge of ``clk`` where
both ``valid`` and ``ready`` are high. A source holds ``valid`` and its data
stable until the transfer. The engine never makes ``rsp_valid`` or
``evt_valid`` depend combinationally on ``rsp_ready`` or ``evt_ready``, and
``req_ready`` never depends combinationally on ``req_valid``.

Field sizes below are for the built ``BANKS`` = 6. ``BANKS`` only changes the
number of sessions (256 x 4 x ``BANKS``) and the range of the bank field.

Top-level ports
---------------

========================  =====  =====  ==========================================
Port                      Dir    Bits   Description
========================  =====  =====  ==========================================
``clk``                   in     1      Core clock, 1.125 GHz (889 ps)
``rst_n``                 in     1      Synchronous reset, active low
``req_valid``             in     1      Request valid
``req_ready``             out    1      Request ready
``req_data``              in     192    Request word
``rsp_valid``             out    1      Response valid
``rsp_ready``             in     1      Response ready
``rsp_data``              out    96     Response word
``evt_valid``             out    1      Event valid
``evt_ready``             in     1      Event ready
``evt_data``              out    128    Event word
``test_scan_en``          in     1      Scan shift enable, 0 in functional use
``test_mbist_mode``       in     1      Memory BIST mode, changed only in reset
``test_scan_in``          in     40     Scan chain inputs, chain n on bit n
``test_scan_out``         out    40     Scan chain outputs, chain n on bit n
========================  =====  =====  ==========================================

Request word
------------

===========  ==========  ==========================================================
Bits         Field       Use
===========  ==========  ==========================================================
191:188      opcode      See the opcode table
187:172      tag         Returned unchanged in the response
171:60       key         Session key (table opcodes) or write data (config write)
59:0         operand     Opcode-specific
===========  ==========  ==========================================================

The key is the IPv4 5-tuple and zone. The engine treats it as 112 opaque bits
except for hashing and the bulk-delete mask, so the layout below is only the
parser's convention.

=========  ====================
Key bits   Field
=========  ====================
111:104    zone
103:96     protocol
95:80      destination port
79:64      source port
63:32      destination address
31:0       source address
=========  ====================

Opcodes
~~~~~~~

======  ===================  ==================================================
Code    Name                 Operand
======  ===================  ==================================================
0       ``LOOKUP``           unused
1       ``INSERT``           translation[39:0], state[47:40], bit 48 allocate a
                             NAT port
2       ``DELETE``           unused
3       ``BULK_DELETE``      unused; the key field is the match value
4       ``CONFIG_READ``      address[7:0], bits 59:8 ignored
5       ``CONFIG_WRITE``     address[7:0], bits 59:8 ignored; data in
                             key[63:0]
6-15    reserved             answered with ``ERROR``, no other effect
======  ===================  ==================================================

Response word
-------------

===========  ==========  ==========================================================
Bits         Field       Use
===========  ==========  ==========================================================
95:80        tag         The request's tag
79:77        status      See the status table
76:75        way         Location of the session (hit, insert or delete), else 0
74:67        row         Bucket row within the way, else 0
66:64        bank        Bank within the row, else 0
63:0         data        Result word, config data or 0, by opcode
===========  ==========  ==========================================================

Status codes
~~~~~~~~~~~~

====  =============  =========================================================
Code  Name           Meaning
====  =============  =========================================================
0     ``OK``         Done. Lookup hit, insert stored, delete removed, config
                     access done, bulk delete started
1     ``MISS``       Lookup or delete found no session with the key
2     ``EXISTS``     Insert found the key already stored; table unchanged
3     ``FULL``       Insert found no slot within the displacement limit;
                     table unchanged
4     ``NO_PORT``    Insert asked for a NAT port and the pool is exhausted;
                     table unchanged
5     ``BUSY``       Bulk delete while a sweep is running; nothing started
6     ``REFUSED``    Config write not allowed now (see the register map);
                     nothing written
7     ``ERROR``      Reserved opcode, unknown config address, or a table
                     opcode in MBIST mode
====  =============  =========================================================

Data field by opcode:

=================  ==========  ===================================================
Opcode             Status      Data
=================  ==========  ===================================================
``LOOKUP``         OK          Stored result word (as read, before any refresh)
``INSERT``         OK          Result word as stored (NAT port and stamp filled)
``INSERT``         EXISTS      Stored result word of the existing session, with
                               its location
``DELETE``         OK          Result word of the removed session
``CONFIG_READ``    OK          Register value
``CONFIG_WRITE``   OK          Register value after the write
all others         any         0
=================  ==========  ===================================================

Result word
-----------

The result word is what the table stores for a session and returns on a hit.

========  ============  ======================================================
Bits      Field         Use
========  ============  ======================================================
63:48     stamp         Epoch of the last insert or refresh, written by the
                        engine
47:40     state         Session state, the parser's own encoding
39:0      translation   NAT translation; bits 15:0 hold the port
========  ============  ======================================================

On insert the engine writes the stamp with the current epoch (``NOW``) and, if
operand bit 48 is set, replaces translation[15:0] with the allocated port.

Event word
----------

=========  ============  ======================================================
Bits       Field         Use
=========  ============  ======================================================
127:126    reason        1 ``AGED``, 2 ``BULK``, 3 ``DELETED``
125        port_owned    The engine had allocated this session's NAT port and
                         has returned it to the pool
124:120    0
119:112    state         The session's state field
111:0      key           The session's key
=========  ============  ======================================================

Every session that leaves the table, other than by reset, leaves exactly one
event: ``DELETED`` for a ``DELETE`` that hit, ``AGED`` for a session removed by
aging, and ``BULK`` for one removed by a bulk delete (by the sweep or by a
displacement walk that meets it). A session that matches both aging and a
running bulk delete in the same scan step leaves as ``BULK``.

Configuration registers
-----------------------

Registers are 64 bits wide and are read and written by ``CONFIG_READ`` and
``CONFIG_WRITE`` packets. Fields not listed read as 0 and ignore writes. An
address not in the table answers ``ERROR``. A write to a read-only register,
or to ``MBIST_CONTROL`` outside MBIST mode, answers ``REFUSED`` and writes
nothing. Config writes take effect in acceptance order: a request accepted after a config write sees its effect,
and one accepted before does not.

======  ======================  ====  ================  =====================================
Addr    Name                    Acc   Reset value       Fields
======  ======================  ====  ================  =====================================
0x00    ``ID``                  RO    see fields        [15:0] 0x5354, [23:16] version 1,
                                                        [31:24] ``BANKS``
0x01    ``STATUS``              RO    0                 [0] 0 (clear sweep, during which no
                                                        request is accepted), [1] bulk sweep
                                                        running, [2] displacement walk busy,
                                                        [3] MBIST mode
0x02    ``CONTROL``             RW    0x1               [0] aging enable
0x03    ``EPOCH``               RW    0x100000          [23:0] epoch length in cycles; values
                                                        below 16 are written as 16
0x04    ``TIMEOUT``             RW    1024              [15:0] session timeout in epochs
0x05    ``SCAN_INTERVAL``       RW    32                [15:0] cycles between aging scan
                                                        steps; 0 stops aging scans, values
                                                        below 10 act as 10
0x06    ``SWEEP_INTERVAL``      RW    4                 [15:0] cycles between scan steps while
                                                        a bulk sweep runs; 0 is written as 1,
                                                        values below 10 act as 10
0x07    ``NOW``                 RO    0                 [15:0] current epoch
0x08    ``MASK_LO``             RW    0                 [63:0] bulk-delete mask, key bits 63:0
0x09    ``MASK_HI``             RW    0                 [47:0] bulk-delete mask, key bits
                                                        111:64
0x10+   ``SECRET``\ k ``_LO``   RW    see below         [63:0] hash secret of way k, bits
2k                                                      63:0
0x11+   ``SECRET``\ k ``_HI``   RW    see below         [54:0] hash secret of way k, bits
2k                                                      118:64
0x20    ``NAT_BASE``            RW    0xC000            [15:0] port number of pool index 0
0x21    ``NAT_RANGE``           RW    0x3FFF_0000       [13:0] first index, [29:16] last index
0x22    ``NAT_FREE``            RO    16384             [14:0] free ports in the range
0x30    ``COUNT_LOOKUP``        RO    0                 [31:0] lookups answered ``OK`` or
                                                        ``MISS``
0x31    ``COUNT_HIT``           RO    0                 [31:0] lookups answered ``OK``
0x32    ``COUNT_INSERT``        RO    0                 [31:0] inserts answered ``OK``
0x33    ``COUNT_DELETE``        RO    0                 [31:0] deletes answered ``OK``
0x34    ``COUNT_EVENT``         RO    0                 [31:0] events transferred
0x35    ``COUNT_FULL``          RO    0                 [31:0] inserts answered ``FULL``
0x38    ``OCCUPANCY``           RO    0                 [15:0] sessions stored
0x39+k  ``WAY_OCCUPANCY``\ k    RO    0                 [15:0] sessions stored in way k
0x40    ``MBIST_CONTROL``       WO    0                 [0] start (MBIST mode only)
0x41    ``MBIST_STATUS``        RO    0                 [4:0] done per engine, [12:8] fail per
                                                        engine
0x42+e  ``MBIST_RESULT``\ e     RO    0                 [0] done, [1] fail, [11:8] failing
                                                        macro, [23:16] first failing address
======  ======================  ====  ================  =====================================

Counters wrap at 2^32 and count a response or event one cycle after its
transfer, so a config read reflects every transfer that ended at least two
cycles before the read was accepted. Reads of ``MBIST_CONTROL``, and the
answer to a write of it, return 0.

Writes that are refused
~~~~~~~~~~~~~~~~~~~~~~~

A write to a ``SECRET`` register, ``NAT_BASE`` or ``NAT_RANGE`` changes where a
stored session lives or which port it owns, so it is allowed only when the
table is empty and nothing is in flight. The engine holds such a write at the
ingress until no earlier request, displacement walk or scan step is in
flight, then checks ``OCCUPANCY``. If it is 0 the write is done and answered
``OK``, else it is answered ``REFUSED`` and nothing changes. A ``NAT_RANGE``
write whose first index is above its last index is also ``REFUSED``. A write
to ``NAT_BASE`` or ``NAT_RANGE`` restarts the port allocator (see below).

In MBIST mode every config register can be read, ``MBIST_CONTROL`` can be
written, and every other write to an address in the table answers
``REFUSED``.

Default hash secrets
~~~~~~~~~~~~~~~~~~~~

===  ==============================================
Way  Secret (119 bits, hexadecimal)
===  ==============================================
0    3a_6f1c_9b2e_d457_08c3_f1a9_62d5_7e14
1    51_c8e3_27f0_9ad6_4b1e_85c7_3f20_d96a
2    2d_94b7_e06a_3c15_f8d2_7a49_b1e6_053c
3    6c_0e5a_d3b8_4f71_29c6_e0b4_5d83_a71f
===  ==============================================

Hash
----

Each way k has its own 119-bit secret S. The row of key K in way k is the
Toeplitz hash of K under S: bit i of the row (i = 0 to 7) is the XOR over
j = 0 to 111 of K[j] AND S[i + j]. So row bit i uses the secret window
S[i+111:i]. A key therefore has four candidate rows, one per way, and
4 x ``BANKS`` candidate slots. Rows of different ways are independent, so two
keys share all four rows with a chance of 2^-32.

Table operations
----------------

Normal operation
~~~~~~~~~~~~~~~~

``LOOKUP``
  Answers ``OK`` with the stored result word and its location if the key is
  stored, else ``MISS``. If a session is briefly stored twice during a
  displacement (see below), the copy in the lower way is returned. A hit whose
  stamp differs from ``NOW`` refreshes the stamp to ``NOW`` after the answer;
  the response carries the word as it was read.

``INSERT``
  Answers ``EXISTS`` with the stored word if the key is stored. Otherwise it
  stores the session in a free slot of its candidate rows and answers ``OK``
  with the location. The way is chosen among those with a free slot at the
  key's row as the one with the lowest ``WAY_OCCUPANCY`` (lowest way number
  on a tie), and the bank as the lowest free bank of that row. If every
  candidate slot is full, the engine displaces sessions (see below), and
  answers ``OK`` once the session is stored or ``FULL`` with the table
  unchanged. The stored key word has valid = 1, port_owned = operand bit 48,
  and generation = the current insert generation.

``DELETE``
  Answers ``OK`` with the removed result word and its former location and
  emits a ``DELETED`` event if the key was stored, else ``MISS``. A port that
  the engine had allocated for the session returns to the pool.

``BULK_DELETE``
  Removes every session stored by a request accepted before it, and not
  removed since, whose key matches the value in
  the masked bits, that is ((key XOR value) AND mask) = 0 with the mask of
  ``MASK_HI``:``MASK_LO``. Answers ``OK`` at once when the sweep starts, or
  ``BUSY`` if a sweep is already running. Each removed session leaves a
  ``BULK`` event. Sessions inserted after acceptance are never removed by
  this sweep. ``STATUS`` bit 1 is high until the sweep has passed every
  way-row. A mask of 0 matches every session.

Aging
~~~~~

An epoch counter ``NOW`` advances once every ``EPOCH`` cycles and wraps at
2^16. A new ``EPOCH`` applies to the epoch under way, which ends once it has
lasted the new length, but not before the second edge after the write is
accepted. A session is aged when aging is enabled and (``NOW`` - stamp) mod
2^16 is at least ``TIMEOUT``.

The scanner visits one way-row per step, in the order way 0 row 0, way 1
row 0, way 2 row 0, way 3 row 0, way 0 row 1 and so on, and removes every aged
session it finds, with an ``AGED`` event. Steps come due every
``SCAN_INTERVAL`` cycles, counted from when the previous step came due, not
from when it started. A due step starts once the event places it needs are
free and its way-row is unlocked, and a step that is still waiting when the
next one comes due stands for both. While a step is due, a ``DELETE`` waits
at issue rather than take a place the step needs, except the first
``DELETE`` after each step, which takes the one place that the step leaves
it.

With ``SCAN_INTERVAL`` of 32 or more (the reset value), ``evt_ready`` high
and no write traffic on its rows, every step starts at most 16 cycles after
it comes due, whatever the request stream, and on time when no delete has
issued in the 12 cycles before. A full pass of 1,024 steps then takes 1,024 x ``SCAN_INTERVAL``
cycles, and a session is removed between ``TIMEOUT`` epochs after its last
refresh and one full pass plus 16 cycles later. A displacement walk can move
a timed-out session behind the scan, and the session is then removed within
one pass of its last such move, so within two passes of its timeout if it is
moved once.

Steps are at least 10 cycles apart, so an interval below 10 acts as 10. With
``evt_ready`` high and no ``DELETE`` waiting, a step at an interval below 32
starts on time after a step that removed at most one session, and at the
earliest 21 + r cycles after one that removed r sessions.

The wait to the next step is loaded when a step comes due, so a new
``SCAN_INTERVAL`` or ``SWEEP_INTERVAL`` leaves the wait under way unchanged
and first applies to the step after it.

NAT ports
~~~~~~~~~

The pool has 16,384 ports, index i being port number ``NAT_BASE`` + i (mod
2^16). Only indices from the first to the last index of ``NAT_RANGE`` are
given out. An insert with operand bit 48 set takes one free port, which is
written into translation[15:0]; the port is in use until the session leaves
the table by any means (delete, aging, bulk delete), when it is returned. An
insert that takes a port and answers ``EXISTS`` or ``FULL`` returns it at once.
When every port in the range is in use, such an insert answers ``NO_PORT``
and the table is unchanged, even if the key is stored, because the port is
taken before the table is probed. A port is never given to two sessions at once.
Which free port is given is not specified. A write of ``NAT_BASE`` or
``NAT_RANGE`` (allowed only on an empty table) clears the pool; inserts asking
for a port wait until the allocator has restarted, which takes at most 300
cycles.

A returned port is counted in ``NAT_FREE`` once the allocator has cleared its
bit. Returns wait in a 15-place FIFO, which the allocator drains one per
five-cycle bitmap access, and an allocation access goes first whenever its
queue of free ports is empty. The count therefore follows the transfer of the
response or event that returned the port by at most 100 cycles, plus five
cycles for each allocation access in that time that finds no free port in the
row it reads.

Ordering
~~~~~~~~

Responses leave in acceptance order, with one exception: an insert that
needs displacement answers when its walk ends, and requests accepted after it
may answer first. Two requests on the same key are always carried out in
acceptance order. The cases where requests can meet are these.

=============================================  ===============================================
Requests that meet                             Outcome
=============================================  ===============================================
Any two requests on one key                    Carried out in acceptance order; each answer
                                               reflects all earlier requests on that key
Lookup and a later insert, delete or sweep     The lookup sees the table before the write
removal of the same key
Insert or delete and a later lookup of the     The lookup sees the write (it waits at issue
same key                                       while the write holds the key's rows)
Two inserts or deletes of different keys       Carried out in acceptance order; the second
that share a row                               waits at issue until the first has written
Two inserts of keys competing for one free     The earlier accepted insert takes the slot; the
slot                                           later finds the row full and takes another slot
                                               or displaces
Lookup racing an aging removal of the same     The lookup answers ``OK`` if it is issued before
session                                        the scan step that removes the session, else
                                               ``MISS``; which of the two is not specified,
                                               and the event is emitted either way
Lookup refresh racing an aging removal         Not specified which comes first; if the refresh
                                               lands first the session may still be removed,
                                               since the scan step has read its stamp already
Insert or delete racing an aging removal of    The request waits at issue while the scan step
the same session                               holds the way-row; a delete after the removal
                                               answers ``MISS``
Lookup of a session that a running sweep       ``OK`` or ``MISS``
must remove
Delete of a session that a running sweep       ``OK`` with a ``DELETED`` event, or ``MISS``
must remove                                    after the sweep removed it with a ``BULK``
                                               event; one event in all
Insert of the key of a session that a running  ``EXISTS``, or ``OK`` once the sweep has
sweep must remove                              removed it
Insert made during a bulk delete               Never removed by that sweep, whether or not it
                                               matches, and whether or not the sweep has passed
                                               its rows
Session displaced during a bulk delete         If it matches and was present at acceptance, it
                                               leaves with a ``BULK`` event (by the sweep or by
                                               the walk) and exactly one event in all
Two bulk deletes                               The second answers ``BUSY`` while the first
                                               sweep runs; after it ends, the second removes
                                               every matching session present at its own
                                               acceptance, including survivors of the first
Insert with a NAT port and any removal of a    The port of a removed session can be given to a
session that owns a port                       later insert only after its event is queued; it
                                               is never given twice
Config write and any later request             The later request sees the new value
Secret, ``NAT_BASE`` or ``NAT_RANGE`` write    Waits until nothing earlier is in flight, then is
                                               done on an empty table or refused
Events and responses                           Unordered with respect to each other
Events among themselves                        Not specified beyond each session's single event
=============================================  ===============================================

Displacement
~~~~~~~~~~~~

An insert whose candidate slots are all full starts a displacement walk. One
walk runs at a time, and an insert that needs one while another runs waits
its turn in acceptance order. The walk searches for a path of at most four
moves: it picks a victim in the key's rows, looks for a free slot among the
victim's other rows, and if there is none takes a victim from those rows in
turn. Then it moves the sessions along the path starting from its far end,
each move writing the session to its new slot before its old slot is
overwritten, and finally writes the new session. During a move a lookup may
find the session in two ways, and answers with the lower way. The walk never
uses a row that another request or scan step holds, neither as a destination
nor as a source of victims. If the search ends without a free slot, the insert
answers ``FULL`` with the table unchanged. Which victims a walk picks is not
specified, so a test may accept ``OK`` or ``FULL`` from an insert into a table
whose candidate rows are full, and must then find every other stored session
still stored and the new key stored or absent as answered.

A walk that meets a victim that matches a running bulk delete and was present
at its acceptance removes it with a ``BULK`` event instead of moving it, and
uses the slot. The walk has an event place of its own for this, and while a
sweep runs it starts only once the ``BULK`` event of its previous removal has
been transferred. With ``evt_ready`` held low, an insert that needs a walk can
therefore wait for the consumer, and so can the requests that stall at issue
while it is in flight: a lookup of its key, an insert or delete that shares
one of its rows, an insert that finds four inserts in flight, and a secret,
``NAT_BASE`` or ``NAT_RANGE`` write. Requests issue in acceptance order, so
every request behind one of those waits as well; other requests accepted
after the insert may answer first, as Ordering allows.

MBIST mode
~~~~~~~~~~

With ``test_mbist_mode`` high (changed only while ``rst_n`` is low) the engine
answers every table opcode with ``ERROR``, accepts config reads, and starts
March C- on all five memory BIST engines (one per way, covering its 2 x
``BANKS`` macros, and one for the NAT SRAM) on a write of 1 to
``MBIST_CONTROL``. When an engine is done, its ``MBIST_RESULT`` gives pass or
fail, the first failing macro and its first failing address. Macros of a way
are numbered key SRAM of bank b as b, result SRAM of bank b as ``BANKS`` + b;
the NAT engine's only macro is 0. All engines run at once, and a
``MBIST_STATUS`` read accepted 2,558 cycles or more after the start's
acceptance shows every engine done, provided no other request was in flight
when the start was accepted. Engine e is way e for e = 0 to 3, and engine 4
is the NAT SRAM. An engine reports the first read of its March C- sequence that
returns a wrong word, and the lowest macro number when several macros fail on
that read. A start clears done, fail, macro and address, and a passing
engine's macro and address read 0. A write of 1 to ``MBIST_CONTROL`` while
an engine is running is ignored by that engine. A reset must follow before table use, since the test
overwrites every word.

Request rate
------------

The engine sends one command per cycle to its ways, and every request and
every piece of internal work takes one such issue slot. A request is issued
two cycles after its acceptance if its slot is free. It also needs one of
the 11 response places, which it holds from its issue until its response is
transferred. With ``rsp_ready`` high a place comes back 11 cycles after it was
taken, so the places never hold back a request stream of one per cycle.

``req_ready`` is registered and backed by two buffer places. When a slot is
lost, the request accepted in that cycle waits in the buffer and ``req_ready``
is low at the next edge only. No request is dropped or reordered.

Conditions for one request per cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A stream of lookups offered on every cycle is accepted at one per cycle, for
as long as it lasts, under all of these conditions:

* ``rsp_ready`` is high, so every place comes back 11 cycles after it was
  taken (each cycle with ``rsp_ready`` low while a response waits costs one
  request)
* every request is a ``LOOKUP``, and no insert, delete or displacement walk
  is in flight
* no scan step is due, that is aging scans are stopped (``SCAN_INTERVAL`` 0
  or ``CONTROL`` bit 0 clear) and no sweep runs
* every hit finds its stamp equal to ``NOW``

Internal commands take slots ahead of requests:

=========================================  ==================================================
Internal command                           Slots and timing
=========================================  ==================================================
Refresh of a hit whose stamp differs       1 slot. ``req_ready`` is low 12 edges after the
from ``NOW`` (``TOUCH``)                   lookup was accepted, or later if the lookup waited
                                           in the buffer
Aging scan step                            1 slot every ``SCAN_INTERVAL`` cycles, at least
                                           10 apart
``BULK_DELETE`` that starts a sweep        1 slot besides its own, to load the match value
                                           and the mask. The first sweep step takes the next
                                           slot, so ``req_ready`` is low 3 and 5 edges after
                                           the ``BULK_DELETE`` was accepted
Sweep step                                 1 slot every ``SWEEP_INTERVAL`` cycles, at least
                                           10 apart
Scan step that finds sessions              1 more slot per bank it removes or rewrites, 1 per
                                           rewritten bank to write the new generation, and 1
                                           to clear the removed banks
Insert that stores, delete that hits       1 slot to write or clear the slot
Displacement walk                          1 slot per command of the walk, and 1 per
                                           repeated probe of an insert that waits for it
=========================================  ==================================================

A ``DELETE`` also waits at issue while a scan step is due and its places are
taken, except the first ``DELETE`` after each step (see Aging). With
``evt_ready`` high and no write traffic on the step's rows, that wait ends
within 16 cycles, when the step starts. A request stream with many deletes
is slowed that much so that the scan keeps to its interval, and while steps
are due back to back (short intervals, or a sweep) deletes go at one per
step.

Each internal command therefore costs exactly one request, as the bench run
``basic`` (seed 1) shows for bursts of 1,024 cycles:

=========================================  ========  ==========  ========  ======
Burst                                      Accepted  Per 1,000   Internal  Place
                                                     cycles      slots     stalls
=========================================  ========  ==========  ========  ======
Lookups only                               1024      1000        0         0
Aging steps, ``SCAN_INTERVAL`` 32          992       968         32        0
``BULK_DELETE`` and sweep steps,           959       936         65        0
``SWEEP_INTERVAL`` 16
16 refreshes                               1008      984         16        0
=========================================  ========  ==========  ========  ======

Reset
-----

``rst_n`` must be held low for at least 16 cycles. While it is low, and for
256 cycles after it rises while the engine clears every key SRAM row and the
NAT bitmap, ``req_ready``, ``rsp_valid`` and ``evt_valid`` are low. A request
is first accepted on the cycle after the clear ends; the first edge at which
``req_ready`` is high can
be at most 260 cycles after ``rst_n`` is sampled high. A transfer offered at
the edge where ``rst_n`` is first sampled low is dropped without an answer,
and every response and event not yet transferred is dropped. Reset returns
every register to its reset value, empties the table, frees every NAT port and
sets ``NOW`` to 0. There is one reset, so no part of the engine is ever reset
alone.

The reset reaches the ways through two register stages, so in the first
three edges after power-up the SRAMs can see reads and writes at random
addresses from registers that start in any state, even with ``rst_n`` low.
No SRAM content is relied on across a reset: the clear rewrites every key row
and the NAT bitmap, and MBIST writes its background first.

Test pins
---------

``test_scan_en`` high shifts the 40 scan chains from ``test_scan_in`` to
``test_scan_out``, chain n on bit n, at up to 100 MHz; it is 0 in functional
and MBIST use. Chains 0 to 7 are in the top level and chains 8 + 8k to
15 + 8k in way k. Chains hold at most 800 flops. The ASAP7 scan flop has only
an inverting output, so a chain inverts at each flop; the chain order and
polarity are written by the layout flow.
