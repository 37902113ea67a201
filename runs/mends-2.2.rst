.. ============================================================================
.. mends-2.2.rst : the five RTL faults of release 2.1 and their mends
.. ============================================================================

==============================================
Runs mends-2.2: RTL Faults of Release 2.1
==============================================

1. Faults and Mends
===================

Five faults were found in the RTL of the signed-off 2.1 top. Each was mended
at its cause, and each has a bench case that fails on the 2.1 RTL (commit
``7f78882``) and passes on release 2.2 (commit ``6bee3bb``), or, for the
crossing, a case of the four-state reset run. The first error that each case
gave on the 2.1 RTL is listed below. Every bench run of those cases also
failed on the new interface check that bucket reads carry the reset epoch,
so the cases were judged on their own lines.

=====  ==============================  ================================  ==============================================
Fault  Mend                            Case                              First error on the 2.1 RTL
=====  ==============================  ================================  ==============================================
1      Commands finish for their key   Run backpressure, a retrieve      ``VALUE_READ of extent 64b6fc9b accepted at
       chain when their response is    0 to 11 cycles behind a store of  cycle 73086, before the store's response that
       accepted on ``rsp_``            a value over 64 bytes, ``rsp_``   sends its payload (cycle 73106)``
                                       stalled
2      Retrieves that miss again stay  Run refill, misses beside an      ``answered 564 cycles after acceptance, 97
       out of the engine, the guard    insert of eight moves and a       alone`` (485 beside the record read). Streams
       keeps progress                  record read of 400 cycles, miss   0.014 and 0.008 retrieves a cycle (both rows),
                                       streams, guard holder             0.028 and 0.017 (one row)
3      The reload counts only stash    Run both_resets, a second reset   ``core ready (cmd_ready) with 0 of 8 stash
       refills of the current epoch    two cycles after the last stash   pages read back``
                                       read
4      Bucket reads carry the epoch,   Run core_reset, the old refill    ``old row: retrieve ... ended OK, expected
       refills of another epoch are    of a bucket given after a delete  NOT_FOUND``, then the old row written back
       dropped and matched by bucket   rewrote it
5      The crossing's acknowledge      Four-state reset run, accesses    ``STATUS during the power-up core reset reads
       takes the core reset            during core resets                0000000X``, then ``CMD_COUNT read during a
                                                                         core reset still waiting after 2000 fabric
                                                                         cycles``
=====  ==============================  ================================  ==============================================

With the mends, the misses beside the engine are answered 82 to 106 cycles
after acceptance against 82 alone, and the miss streams run at 0.051 to
0.054 retrieves a cycle when both rows miss and 0.110 to 0.120 when one row
misses, at round trips of 10 and 60 cycles (bench run refill, run fn4 below).

2. Findings Along the Way
=========================

2.1 An engine read that nobody waits for
----------------------------------------

An engine command that missed a chain row and saw a refill of that bucket
before its own read was taken still sent the read and went on without it.
The late refill carried the row as it stood before the engine's own
BUCKET_WRITE, and the row update writes a refill into a row that holds
another bucket, so a stale row could enter the cache. The engine now
withdraws the read when the refill comes first. The pipeline model answers
each read with the bucket as it stood when the read was sent, and its fault
run ``withdraw`` fails on ``cached rows agree with the drive``.

2.2 Guard holder starved by engine page-ins
-------------------------------------------

Working cases through the amended plan showed that a stream of lists on
other buckets of the guard holder's table-0 row can keep the holder from
both rows without end: each list misses again, the engine pages its home row
in over the holder's row and locks it before the holder's next refill. The
first mend sent a holder that misses once more to the engine. The bench's new
guard-holder phase still failed on it (``answered 5094 cycles after its
table-1 refill, bound 640``), because the replay of the holder's reserved
turn no longer held the guard and took the plain miss path again. A retrieve
whose reserved turn replays it now stays with the engine, and the phase
answers after 576 cycles.

2.3 Miss-stream rates
---------------------

The Block Specification's section 12 derives 0.1 and 0.05 retrieves a cycle
from the row-update path, which takes 10 cycles a refill. A trace of the
bench's one-row stream showed 92 of 95 gaps between refills at exactly 10
cycles, one BUCKET_READ per retrieve, and no replay ahead of its row's
write. The bench first held the both-rows stream to a floor of 0.1, which
failed against the stated 0.05. The floors are now a tenth under the stated
rates. A private run of the same streams on the 2.1 RTL gave 0.052 to 0.056
(one row) and 0.014 (both rows) at a round trip of 10 cycles, so the mended
design is about twice as fast on one-row misses.

2.4 ECO stage stopped on a port buffer
--------------------------------------

The first layout of the final RTL stopped in the ECO stage, which tried to
move a port buffer that placement had kept from changes (the layout log
excerpt of run top3 in ``tools/logs/kvt_layout.txt``). One input port's net
reached logic and also the port buffer
that placement had added, and the stage moved every load of the net behind
its new buffer. It now leaves such a buffer on the port's net. The tile's
layout did not change (GDS SHA-256 ``a767a723`` as before).

2.5 Bench build time
--------------------

With a ``fork`` in the guard-holder phase, the compiler spent over 25 minutes
on the bench's generated code, and a sign-off run of the bench alone took
35 minutes. Without the fork the run takes 4 minutes again.

3. Runs
=======

==========  ====================================  ================================================
Run         What                                  Result
==========  ====================================  ================================================
fn1         ``--only design,bench,coverage,       bench 15 of 16: run refill below the floor of 0.1
            mutants`` on the merged mends         on the both-rows stream (0.054)
fn2         ``--only design,bench`` with the      16 of 16
            first guard mend
fn3         The same with the guard-holder phase  stopped after 25 minutes of compiling
fn4         The same on ``6bee3bb``               16 of 16, runs 56 s in all on a loaded machine
top3        Flow of the final RTL                 stopped in the ECO stage
top4        Flow with the ECO stage mended        routed, flow slack +20.6 ps at 1.1 GHz
==========  ====================================  ================================================

``make bench-bad`` ran the thirteen planted cases on ``6bee3bb`` in 136 s.
Twelve were refused, each at the check that its case names, for example
``guard holder: ... answered 5252 cycles after its table-1 refill, bound
640`` and ``miss beside an insert of eight moves, 20 cycles after it: ...
answered 583 cycles after acceptance, 96 alone``. The case
``refill_any_bucket``, which matches refills by tag and space alone, passed
run core_reset and stays listed as a miss. Since the engine waits for every
read it sends and refills of another epoch are dropped, no refill reaches a
waiting command with its tag and space but another bucket, so the bench
cannot make the case that the bucket match guards.

The sign-off command notes that the bench's runs take 56 s in all, against
the 40 s that it recommends, on a machine running a layout beside it. The
2.1 bench took 54 s on the same machine under load, and no run on an idle
machine was made.
