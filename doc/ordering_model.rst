Ordering models
===============

The ordering rules of the engine (locks, completion and starting commands,
the displacement walk, the scanner and event places) are checked in two
Murphi models before ``ste_hazard``, ``ste_collect``, ``ste_displace`` and
``ste_scan`` are written. Both are in ``model/murphi`` and run with
``make model``, which builds each model with rumur, compiles it with
``cc -O2 -mcx16`` and fails if either checker reports an error.
``make model-faults`` builds copies with one deliberate fault each and
expects every one of them to fail.

Both models use the smallest table on which requests collide: two ways of
two rows with one bank, and three keys. The hash is a fixed table, so keys 1
and 2 share their way-0 row and keys 1 and 3 their way-1 row. The table
starts in every legal placement of the three keys, and the scanner starts at
every position.

What is checked
---------------

==========  ==========================================================
Property    Check
==========  ==========================================================
Ownership   No (way, row) pair is held by two lock entries. Every
            ``WRITE``, ``WRITE_KEY``, ``CLEAR`` and ``READ`` goes to a row
            that its own sequence holds when it issues (``TOUCH`` is
            exempt).
Data        No write overwrites the last copy of a session. A removal
            leaves no copy behind. A key has at most one copy, or two
            while a walk moves it. A lookup never misses a session stored
            from its acceptance to its probe. Once the engine is idle,
            every stored session has a stamp at least as new as the last
            refresh that a lookup asked for.
Order       When a request probes or writes a key, every earlier
            request on that key is done (earlier lookups have probed).
            A sweep removal finds every lookup accepted before the bulk
            delete already probed, and never removes a session stored by
            a request accepted after it. Once the engine is idle after a
            bulk delete, no matching session from before its acceptance
            is left.
Events      Once the engine is idle, every removed session has produced
            exactly one event. An event without a reserved place is an
            error.
Progress    A state in which nothing can change while work is left is a
            deadlock. Only the idle state at the end of the input steps
            to a twin, so it is the one place where the checker may stop.
==========  ==========================================================

Message model
-------------

``ste_messages.m`` has the units (issue, ways, collect, hazard, walk,
scanner and event FIFO) as state machines that exchange commands on the
spine, returns, completion commands, lock takes and frees, and event
reservations. Channels keep their order but have no timing, so every
interleaving of unit steps is tried. A return that its owner is not waiting
for, a second answer to a request, a free of a lock that is not held and an
event without a place are errors. It has up to three requests (lookup,
insert or delete of any key), a scanner that flags any valid slot as aged,
and a one-step walk. A second insert that needs a walk while one runs
answers ``FULL`` here, to keep the model small.

Pipeline model
--------------

``ste_pipeline.m`` is cycle by cycle. One rule is one clock, and its
parameters are that cycle's input: a new request (lookup, insert, delete or
bulk delete of any key), which starting command wins issue, whether the
event consumer takes an event, whether the epoch advances and whether the
scanner wants a step. It has the lock table (three request entries and two
walk entries), the completion queue, ``INSERT_LIMIT``, the event FIFO with
reservations, ``TOUCH`` with stamps, the walk with its search and execution
phases, and the scanner with aging, bulk sweeps, the generation bit and the
rewrite of survivors. The way is a three-stage pipeline with its SRAM
access in the second stage. Because commands stay in order and each SRAM is
read and written at one fixed stage, one access stage stands for the key
and result SRAMs. Only the stalls in the plan's section on ordering and
locking are modelled.

Runs
----

The figures are from ``make model`` with four threads.

==================  ============  ==========  ========
Model               States        Rules       Time
==================  ============  ==========  ========
``ste_messages``    4,900,066     14,226,588  29 s
``ste_pipeline``    3,197,776     11,878,834  91 s
==================  ============  ==========  ========

The pipeline model takes two requests per run besides the scanner and the
epoch change. With three requests it passed 11.7 million states without an
error but did not finish in five minutes, so it is cut to two. Every review
case needs at most two requests on a table that starts full, so they are all
inside the model.

Limits
------

These are left out of both models, and the testbench must cover them:

* NAT ports, config registers, the hash secrets, MBIST and reset.
* The response FIFO and ``rsp_ready`` (responses are taken at once).
* More than one bank, so the choice of bank and two hits in one row.
* Walks of more than one step. The pipeline model allows two steps, but
  with three keys and four slots every walk ends at its first step.
* The occupancy rule for the insert's way (the model takes the lowest free
  way), and the scan interval (a step may start in any cycle, and aging
  steps run only while a session is aged).
* Stamp wrap (``NOW`` goes from 0 to 1 once, with a timeout of one epoch).
* The exact eight-edge latency. The pipeline model has a three-cycle round
  trip, so windows are shorter than in the RTL.

Decisions
---------

The plan did not settle these, and the models take them as stated here:

* Among starting commands (a new request, a walk ``PROBE``, a scan step) the
  issue order is free. The models try every order, so any fixed priority in
  the RTL is covered.
* An insert answers ``OK`` when its ``WRITE`` is queued, and its lock is freed
  when the ``WRITE`` issues. A delete emits its ``DELETED`` event into its
  place when its ``CLEAR`` is queued.
* A scan step frees its row when its last command issues, but the ``READ``
  that carries a removed session's key returns later. Its event place stays
  reserved until that return, and the scanner may start its next step
  before it. The message model first failed with this return arriving at a
  scanner that had gone idle.
* The generation written by a survivor's ``WRITE_KEY`` is captured when the
  scan step issues, not when the ``WRITE_KEY`` is generated, because a new
  bulk delete can flip the bit in between.
* A sweep ends when its last step has issued all its commands.
* A walk entry marks its rows held from the other entries at the moment its
  ``PROBE`` issues.
* The walk has an event place of its own, taken by its ``BULK`` event and
  freed when the consumer takes that event. While a sweep runs, a walk starts
  only with that place free. A start state may have the place still taken by
  an earlier sweep's event, which the consumer takes in some later cycle.
* A bulk delete issues only while no insert is between issue and its final
  write, so a sweep never starts while a walk runs.
* The completion queue needs a stated depth. Starting commands issue only
  while it is empty, and each command in the round trip adds at most one
  entry, except a ``SCAN`` return (2 x ``BANKS``) and the walk's last
  execution ``READ`` (two). The pipeline model passes with 6 entries, which
  is 3 + 2 x 1 + 1 for its three-stage trip and one bank. The same sum gives
  8 + 2 x ``BANKS`` + 1 = 17 entries in the RTL.

Faults
------

Each fault is switched on by the constant ``FAULT`` in the model.

======  ===================  ========================================================
Model   Fault                Failure found
======  ===================  ========================================================
msg 1   ``TOUCH`` waits for  Deadlock
        locks
msg 2   Walk takes rows      Two entries hold one row
        held by others
pipe 1  ``TOUCH`` waits for  Deadlock. Key 2 at (0, 0) with stamp 0. ``NOW`` becomes
        locks                1 and a lookup of key 2 issues. The scan step of (0, 0)
                             takes the row. The lookup's ``TOUCH`` is queued and waits
                             for the row, and the step's ``READ`` and ``CLEAR`` are
                             queued behind it, so the row is never freed.
pipe 2  Walk uses rows held  Command to a row its owner does not hold. Keys 2 and 3
        by others            fill key 1's rows. The insert of key 1 walks key 2 from
                             (0, 0) while a scan step holds (1, 1), and writes key 2
                             into (1, 1).
pipe 3  No rewrite of sweep  Matching session left after a bulk delete. Key 3 at
        survivors            (0, 1). A bulk delete of key 1 sweeps all four rows and
                             leaves key 3 at generation 0. A bulk delete of key 3
                             flips the insert generation back to 0, so the second
                             sweep takes key 3 for a new session and keeps it.
pipe 4  Walk moves the word  Refresh lost. The insert of key 1 picks key 2 at (0, 0)
        of its search read   and reads it. A lookup of key 2 issues before the walk
                             locks key 2's rows, ``NOW`` becomes 1 and its ``TOUCH``
                             refreshes (0, 0). The walk writes the old word to (1, 1)
                             and key 1 overwrites (0, 0), so key 2 keeps stamp 0.
pipe 5  Delete emits no      Removed session without an event
        event
pipe 6  Walk starts while     Event FIFO overflow. The walk's place still holds the
        its event place is   ``BULK`` event of an earlier sweep when an insert walks
        taken                into a victim that the new sweep matches.
======  ===================  ========================================================

Bulk delete during a walk
-------------------------

The walk checks a victim against a running sweep when the victim's ``READ``
returns, and takes the victim's lock with the ``PROBE`` that follows. A bulk
delete accepted between the two could start a sweep that passes the victim's
free destination row before the walk locks it. The walk would then move the
matching, old-generation victim into a row the sweep has already passed, and
it would survive the sweep. The models did not reach this while the bulk
delete could issue at any time, because with two requests the walk's
``PROBE`` issues within a cycle or two, whereas in the RTL a full completion
queue can hold it back for longer than a scan step. A bulk delete therefore
stalls at E2, holding no lock, while any insert is in flight, which covers
every walk. The walk never waits for a bulk delete, so this cannot deadlock.
The pipeline model has the same stall, and the directed test is
``tests/cases/bulk_delete_during_walk.txt``.
