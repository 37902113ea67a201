.. ============================================================================
.. mend-2.3.rst : misses that found no free read, and the stream rates
.. ============================================================================

================================================
Runs mend-2.3 and streams-2.3: Retried Misses
================================================

1. Fault and Mend
=================

The command table parks a miss one cycle after its search. The park set the
command's miss flag in every outcome, also when the search found neither a
read of the bucket nor a free one and the command was made ready to be
looked up again. That lookup then counted as a miss after a refill although
no refill had come. A retrieve took the guard there, and when that miss too
found no free read, its next lookup was a guard holder's further miss and
went to the displacement engine, which serves one command at a time and
pages each row in with a drive round trip. Streams of misses offered back to
back fell below the rates of the Poblano-KVT Block Specification, section 12.

The refill that releases a command now sets its miss flag, a park on a read
clears it, and a park without a read keeps it and sets a per-tag retry flag.
The probe hands the guard's holder to the engine only on a miss after a
refill. Stores, deletes and lists keep their rule.

Bench run refill had measured its streams over the middle three fifths of
the responses, which leaves out the retrieves answered last. The streams now
stand as the fault was found: 160 keys in slot 0 of their table-0 bucket, no
two on one cache row of either table, retrieves offered back to back after a
core reset, refills a fixed 10, 60 and 138 cycles after each read, in three
forms (both rows cold, 96 keys with the table-1 row cached by a list, 96 with
the table-0 row cached). The rate is taken over all responses, with floors
5% under section 12, and a port-level check fails a retrieve that goes 200
cycles without a read of its own while fewer than 10 reads are outstanding.

2. Run streams-2.3
==================

Each stream was run at one round trip (``+miss_round_trip=R``) at seeds 1 to
4, with the four-state simulator, on the mended RTL (commit ``f8ca7b6``) and
on the RTL before the mend (``7959c86``), with 8 stash entries and with 32
(a copy of the top with the parameter's default changed). The rates in
retrieves per cycle are listed below as the lowest and highest of the four
seeds, 8 entries then 32.

=======  =====  =====================  =====================  =====================
RTL      R      Both rows              Table-0 row            Table-1 row
=======  =====  =====================  =====================  =====================
Mended   10     .0519-.0545 /          .1000-.1004 /          .1000-.1002 /
                .0521-.0529            .1000-.1002            .1002
Mended   60     .0549-.0562 /          .1004-.1092 /          .1008-.1015 /
                .0530-.0554            .1008-.1105            .1004-.1094
Mended   100    .0534-.0556 /          .1056-.1092 /          .1112-.1167 /
                .0536-.0557            .1049-.1159            .1060-.1123
Mended   120    .0534-.0562 /          .1049-.1065 /          .1075-.1131 /
                .0538-.0552            .1022-.1153            .1082-.1131
Mended   138    .0533-.0539 /          .0983-.1094 /          .1046-.1075 /
                .0540-.0571            .1000-.1065            .1026-.1080
Mended   140    .0519-.0557 /          .1019-.1072 /          .1044-.1082 /
                .0508-.0561            .0981-.1075            .1015-.1070
Mended   145    .0514-.0534 /          .0962-.0996 /          .1026-.1065 /
                .0519-.0524            .0954-.1060            .0992-.1051
Mended   150    .0499-.0515 /          .0965-.0979 /          .0975-.1004 /
                .0494-.0517            .0939-.1033            .0963-.1024
Mended   160    .0465-.0485 /          .0900-.0933 /          .0908-.0963 /
                .0470-.0503            .0939-.1049            .0922-.0946
Before   10     .0504-.0525 /          .0967-.0985 /          .0819-.0985 /
                .0480-.0501            .0789-.0969            .0939-.0985
Before   60     .0393-.0503 /          .0956-.1033 /          .0960-.1049 /
                .0392-.0437            .0755-.0975            .0937-.1042
Before   138    .0344-.0410 /          .0841-.0977 /          .0862-.1065 /
                .0338-.0343            .0686-.0847            .0813-.1015
=======  =====  =====================  =====================  =====================

The one-row rate reaches 0.1 in every run up to a round trip of 120 cycles,
and the both-rows rate reaches 0.05 up to 145 cycles. Over 80 whole runs of
refill at 138 cycles the lowest one-row stream was 0.0973. Section 12 now
states 120 cycles for one row and 140 for both rows. The longest wait of a
retrieve without a read of its own, while fewer than 10 reads were
outstanding, was 91 cycles on the mended RTL and 1,961 on the RTL before it.

3. Bench Results
================

The whole run refill, with all three round trips, failed on the RTL before
the mend at seeds 1 to 4 with 8 and with 32 stash entries, each with both
kinds of error, for example:

::

    miss stream, both rows uncached, round trip 10 cycles: tag 15 without a
    bucket read of its own for 201 cycles while fewer than 10 reads were
    outstanding, a retrieve waiting for the displacement engine
    miss stream, table-1 row uncached, round trip 10 cycles: 0.0819 retrieves
    per cycle, below 0.0950

On the mended RTL it passed at seeds 1 to 40 with 8 and 32 stash entries,
except seed 11 with 8 entries. There the probe beside a store that waits 400
cycles for its record shares its table-0 row with that store's random key
and is answered 519 cycles after acceptance against 78 alone, and the bench
before this change fails there in the same way. The sign-off runs use seed 1.

The planted case ``retry_counted_as_miss`` (the miss flag set at a park
without a read, the retry flag never set) was refused by run refill with the
same errors as the RTL before the mend. The cases ``retrieve_through_engine``
and ``guard_holder_starved`` name the probe's decision line, which the mend
split, and were written again. Each was refused by run refill, run alone with
``scripts/bench_bad.py`` as ``make bench-bad`` runs it.

Not caught: a fault that sets the miss flag at a park without a read but
keeps the retry flag passes run refill. It hands stores, deletes and lists
whose miss found no free read to the engine early, and the streams hold only
retrieves, whose holder rule the retry flag still keeps. A single hand-off of
a retrieve to the engine at a round trip of 10 cycles takes about 100
cycles and stays under the port-level bound of 200. In the guard-holder
phase after the streams, 3 of 80 runs at a single round trip answered the
holder 734 to 736 cycles after its refill against the bound of 640, which
depends on the state that the earlier phases leave. None of the 80 whole
runs did.

The 12 bench runs took 64 s together in the sign-off command's build on a
loaded machine, against 40 s recommended, before this change and after it.
