.. ============================================================================
.. design_review.rst : review findings, fixes and covering tests
.. ============================================================================

===========================
Poblano-KVT Design Review
===========================

1. Plan Review
==============

The plan was reviewed against the requirements before design work began. Each
finding was shown with a failing case worked through the plan. The findings
are listed below with their severity, the fix that the Poblano-KVT Block
Specification now carries, and the test or run that covers it.

====  ================================  ========  ================================  ====================
Id    Failing case                      Severity  Fix, or reason for none           Covered by
====  ================================  ========  ================================  ====================
R1    After the reset sweep every row   Serious   The 8-bit tag field holds a       Bench run
      reads as tag 0 with empty slots.            valid bit and a 7-bit tag, and    both_resets, bench
      A key in a bucket whose tag is 0            bucket numbers are 17 bits. The   run review, case R1
      is then reported missing, and a             sweep clears the valid bit.
      store into that bucket writes
      the empty row over the drive's
      entries.
R2    A delete and a displacement read  Serious   Every row change goes through     Model kvt_pipeline,
      one row and write it back in                one row-update path as a          bench run displace
      turn, so one change is lost, or             read-modify-write in the update
      a deleted key returns with a                slot.
      freed extent.
R3    A retrieve two cycles behind a    Serious   New rows stand in a table of      Model kvt_pipeline,
      delete of its key reads the bank            pending row writes from the read  bench run review,
      after the delete's read and                 to the bank write, and each       case R3
      before its write, outside any               lookup checks it in R2.
      forwarding, and returns the
      freed extent.
R4    The in-flight check in R1 sees    Serious   The displacement register is      Model kvt_pipeline,
      the displacement register one               checked in R2 together with the   bench run review,
      slot before the moved row is                pending row writes.               case R4
      forwarded, so a key moved in
      that slot is found nowhere.
R5    A retrieve or a second store of   Serious   The command table keeps b0 and    Model kvt_messages,
      a key overtakes an unfinished               the fingerprint of unfinished     bench runs same_key
      store of that key. It answers               commands and parks later          and review, case R5
      NOT_FOUND or inserts a duplicate            commands with the same pair
      and leaks an extent.                        behind stores and deletes. A
                                                  store or delete also waits for
                                                  earlier retrieves of its key, a
                                                  rule that model checking added.
R6    At the eighth move with a full    Serious   The path is found and its rows    Model kvt_pipeline,
      stash the victim is lost, and a             locked before any change,         bench runs displace
      core reset during a refill wait             INDEX_FULL ends the insert        and core_reset
      loses the held victim and the               before a row changes, and
      whole stash.                                entries move from the free end
                                                  backwards. The stash is written
                                                  through and reloaded after a
                                                  core reset.
R7    The value-cache tag held 31 of    Serious   Extent starts are 31 bits and     Bench runs
      36 extent bits, so a freed                  the tag holds all of them. Every  delete_list and
      extent reused at the same index             store writes its line's tag, and  review, case R7
      by an uncached value hit the old            freeing an extent invalidates a
      line.                                       line that holds it.
R8    A cached store's value had no     Serious   A store takes its extent at       Bench runs refill
      path to the drive, and a store              ingress. A value of 64 bytes or   and random, with
      parked on a miss lost its value.            less goes to its cache line and   every VALUE_WRITE
                                                  to the drive as a VALUE_WRITE of  checked against the
                                                  up to four data beats.            model
R9    A core reset drops queued bucket  Serious   A response leaves only after its  Bench run core_reset
      writes after their store has                command's writes are accepted on
      been answered, and cuts                     ``bio_``. rst_n is shared with
      multi-beat transfers.                       both neighbours, so a cut
                                                  message is dropped whole on both
                                                  sides.
R10   A one-cycle fabric reset after a  Serious   Each reset has a minimum length   Bench run ahb,
      crossing leaves the core's                  that covers the far side of the   fabric-reset cases
      acknowledge high, and the next              handshake, and the fabric side
      access completes on stale data.             waits for an idle handshake
                                                  before a crossing.
R11   A one-beat key that waits for a   Minor     Two station cycles are held, not  Bench run workload,
      lookup slot takes 10 cycles, and            three.                            figure
      would take 13 with three station                                              hit_latency_cycles
      cycles.
R12   The south macro row, from x =     Serious   The row starts at x = 40 um with  Floorplan check
      60 um with 12 um channels, ended            10 um channels and 2 um halos     script
      past the 332 um core.                       and ends near 310 um. The
                                                  outline is widened at RTL freeze
                                                  if the first synthesis needs it.
R13   The north-row macros were to      Serious   The north macros stand in (MY,    Floorplan check
      face south, but every macro pin             R0) pairs around a channel that   script, orientation
      is on a vertical edge in M4.                opens south.
R14   The top's IR analysis appeared    Serious   The top's sign-off takes each     Top sign-off ir
      to give the tiles no current.               tile's power from the tile's own  check, with the
                                                  run, and the current enters       tile's power named
                                                  through the tile's M6 supply      in its run record
                                                  pins.
====  ================================  ========  ================================  ====================

2. Second Review
================

A second review worked further cases through the bucket cache, the drive
ordering and the free lists. Its findings are listed below in the same form.

====  ================================  ========  ================================  ====================
Id    Failing case                      Severity  Fix, or reason for none           Covered by
====  ================================  ========  ================================  ====================
S1    Lookups compare fingerprints,     Serious   Every extent begins with a key    Bench run
      not keys. Two keys with equal b0            record, and a fingerprint match   collision, case S1
      and fingerprint are one entry,              is confirmed against it or the
      so a command on one acts on the             value-cache line's key before a
      other's data. A full index holds            command acts on it. Section 3
      about 16 such pairs.                        reviews the change.
S2    While V moves from A to B, a      Serious   Stores and deletes whose buckets  Model kvt_pipeline,
      delete of V clears A, a store               lie on the running insert's       bench runs review,
      then fills A, and V survives in             chain wait for it to end and are  case S2, and
      B. A core reset between the                 looked up again. A delete clears  core_reset
      writes of B and A leaves two                every copy with the same
      copies on the drive.                        fingerprint and extent, and an
                                                  overwrite clears the copies it
                                                  does not rewrite.
S3    An insert's row locks block the   Serious   A chain bucket whose row the      Model kvt_pipeline,
      refill it waits for when two                chain already holds ends that     bench run review,
      chain buckets share a row                   path. A refill for a locked row   case S3
      (0x00005 and 0x00405 of table               is accepted and dropped, and its
      0), and a row locked by an                  commands read the bucket again
      insert holds ``rfl_ready`` low              after the insert.
      against another command's
      refill.
S4    Nothing ordered drive accesses    Serious   The host-queue block completes    Model kvt_messages,
      to one block, so a write of P is            accesses to one bucket or extent  bench run review,
      accepted, P is replaced, and a              in ``bio_`` acceptance order,     case S4
      later read of P served first                and the egress sends all
      returns the old bucket.                     ``bio_`` messages in one order.
S5    A pending row is dropped at its   Serious   A pending row stays after its     Model kvt_pipeline,
      bank write, one cycle before a              bank write until every lookup     bench run review,
      lookup that read the bank                   that read the bank before the     case S5
      earlier reaches R2, which then              write has passed R2.
      uses the old row.
S6    Deletes return extents to lists   Serious   Firmware pops extents (FREE_POP)  Bench runs ahb and
      of 1,024 in all against 524,288             and reads the counts              review, case S6
      keys, and firmware could only               (FREE_COUNT), and a return to a
      add, so the lists overflow and              full list waits for space and
      extents are lost.                           never drops the extent.
====  ================================  ========  ================================  ====================

3. Review of the Full-Key Check
===============================

The full-key check was reviewed against the rest of the plan, the
specification and the interface. Its findings are listed below in the same
form. K1 to K4 work on two keys K and J that share b0 and the fingerprint.

====  ================================  ========  ================================  ====================
Id    Failing case                      Severity  Fix, or reason for none           Covered by
====  ================================  ========  ================================  ====================
K1    A second store of K checks only   Serious   A store reads the record of       Bench run
      the first matching slot, finds              every distinct match and inserts  collision, cases K1
      J's record and inserts K again.             only when none holds its key, so  and orders
      K then holds two extents, one               no key is stored twice.
      leaked, and a retrieve may
      return the old value.
K2    A delete of K waits for its       Serious   The change is a compare-and-      Model kvt_keycheck,
      records while an insert moves K             change on the fingerprint and     bench run
      to its other bucket and writes J            the confirmed extent. A changed   collision, case K2
      into K's old slot. The delete               slot makes the command look
      then clears J.                              itself up again and act on the
                                                  confirmed extent without a
                                                  second record read.
K3    A retrieve with two matches       Serious   Each record read and its reply    Bench run
      sends two record reads under one            carry the slot they confirm.      collision, case K3
      tag, the replies return in the                                                and traffic
      other order, and the wrong
      extent is read.
K4    A record reply from before a      Serious   Reads carry a reset epoch bit.    Model kvt_keycheck,
      core reset arrives during the               Replies of another epoch, and     bench run
      sweep, which hangs, or after it             every ``rfl_`` message other      collision, case K4
      under a reused command tag,                 than a stash refill during the
      which gives a wrong outcome and             sweep, are accepted and dropped.
      leaks an extent.
K5    The size class ignores the        Serious   The class is chosen from the      Bench run
      record, so a payload at the                 value length plus the 80-byte     collision, case K5,
      class size runs past its extent             record, and the interface gives   and the drive
      into the next record.                       the record size and the payload   model's bound in
                                                  offset.                           every run
K6    An entry seen in two places       Minor     Matches are counted once per      Bench run
      during a move counts as two                 fingerprint and extent.           collision, case K6,
      matches and sends a hit down the                                              figure
      slow path.                                                                    moving_key_latency
                                                                                    _cycles
K7    A store that writes its line      Minor     A store confirms an older entry   Bench run
      first cannot confirm the old                through its record.               collision, case K7
      entry from it, and reading the
      line first takes three accesses.
K8    A 65-byte record does not fit     Minor     The interface gives an 80-byte    Every bench run,
      the beat count field, and the               record in five beats, the beats   each ``bio_``
      ``bio_`` load of each store kind            of every message and the          message against the
      was not stated.                             framing of a record reply.        model
K9    The key path of the 512-bit       Minor     The specification chooses the     Bench run workload,
      compare of a cached retrieve was            path and budgets its cells,       cached hits of
      not budgeted.                               wires and macro ports.            two-beat keys
====  ================================  ========  ================================  ====================

4. Review of the Release 1.2 Job
================================

The job of release 1.2 (spare cells and a metal-only ECO stage) was reviewed
against the requirements, the sign-off configurations and the sign-off
command's help. Its findings are listed below in the same form, each with
the run or test that covers it.

====  ================================  ========  ================================  ====================
Id    Failing case                      Severity  Change                            Covered by
====  ================================  ========  ================================  ====================
S1    A rehearsal configuration under   Major     Each rehearsal is a variant of    ``signoff run
      a new name includes the locked              the top's configuration           --only lock`` with
      limits of another name, so the              (``-D variant=rehearsal_a``),     ``-D variant=
      lock check refuses it.                      with its files in an included     rehearsal_a`` and
                                                  file of its own.                  ``rehearsal_b``:
                                                                                    PASS
S2    Tied spares give constant         Major     A logic and timing run on the     Top ``--only
      outputs, a spare flip-flop with             first spared layout finds the     logic,timing`` and
      a tied clock is unclocked, and              checks that see spares, and the   tile whole run on
      spare flip-flops have no partner            specification says how their      the spared layouts:
      in the synthesized netlist.                 pins are held.                    no entry needed;
                                                                                    release runs
S3    Coverage of 35 um and about 1%    Minor     Coverage sets the amount at each  ``make
      of the cells cannot both hold in            level, and the specification      spare-coverage``
      the tile.                                   gives both figures.               and
                                                                                    ``spare-coverage-
                                                                                    bad``
S4    A CI bound of 60 minutes          Major     CI aims at 20 minutes; the        ``make ci`` timed
      contradicted the requirements'              routed base, the ECO stages and   from a clean clone
      20.                                         the routed proof move to          with an empty HOME
                                                  ``make signoff``, and the parts   (runs release-1.2
                                                  run side by side.                 and ci-21)
S5    The tile had no frozen table,     Major     The tile's configuration          Tile whole run,
      so a spare stage that moved its             compares with the routed 1.0      frozen check
      cells would still pass.                     tile.
S6    Rehearsal (b) puts a spare        Minor     The rehearsal's register stays    ``make
      flip-flop to work off the                   off the chains and the scan       scan-shift-
      chains, and a scan check that               check names it and its loss.      rehearsal-b``
      skips spares would not show it.
====  ================================  ========  ================================  ====================

5. Review of the Release 2.0 Job
================================

The job of release 2.0 (the 1.1 GHz grade) was reviewed against the
requirements, the release 1.2 RTL, bench and configurations, and the sign-off
command's help (Poblano-KVT Plan Review, section 6). The review recomputed
the port shares, uncertainties, SRAM read budget and throughput at the grade
and found them right, and found that the locked bench runs at the grade's
periods. Its findings are listed below in the same form, each with the run or
test that covers it.

====  ================================  ========  ================================  ====================
Id    Failing case                      Severity  Change                            Covered by
====  ================================  ========  ================================  ====================
T1    A two-entry ``bio_`` output       Major     An added output entry takes the   Bench run
      buffer behind a queue of three              place of a queue entry. The       backpressure under
      entries lets five messages stand            engine and the command path are   ``kvt`` and
      ahead of a bucket write that has            let in one entry earlier, so at   ``kvt_1100``, both
      won its turn during the                     most four messages stand ahead    passing
      400-cycle stall of run                      (Block Specification, section
      backpressure. The specification             4.7).
      allows four, and the locked
      bench fails the run.
T2    The job asked for pending rows    Major     The design keeps every behaviour  ``signoff run
      and also for runs with                      that the locked bench checks,     --only lock`` on
      ``--release``, which allow no               and a refusal that the            ``kvt``,
      open item.                                  specification contradicts is      ``kvt_table``,
                                                  listed and reported. If the       ``kvt_1100`` and
                                                  grade is missed, ``kvt`` and      ``kvt_table_1100``,
                                                  ``kvt_table`` make the release    all passing, and
                                                  with ``--release`` and the        the release runs
                                                  grade's configurations run
                                                  without it, each miss listed.
T3    A registered refill input moves   Major     Both rehearsals are rebuilt on    ``make rehearsal-a
      the cycle count from the last               the new RTL, each with its        rehearsal-b``,
      stash page to ``cmd_ready``, so             patch, its bench case and its     passing. The count
      rehearsal (b)'s bench case may              expected failure, and its gate    of (b) did not move
      pass on the new released RTL and            patch. Their whole runs are       (4 cycles on the
      its make rule, which needs a                variants of ``kvt_1100``.         released RTL). The
      failure there, stops. The                                                     whole runs under
      rehearsals were also timed at                                                 ``kvt_1100`` leave
      1.0 GHz on a layout that ships                                                ``equiv`` undecided
      at 1.1 GHz.                                                                   (open)
T4    The top read 1.90% of IR drop     Major     The 3% on each rail is shared as  Sign-off ir check
      against its 2.0% at 1.0 GHz,                2.5% at the top and 0.5% in the   of ``kvt``,
      and the new top adds registers,             tile at both grades, and the      ``kvt_table``,
      so it can pass 2.0% while 0.78              1.0 GHz limits are locked again   ``kvt_1100`` and
      points of the tile's 1.0% stay              with that split.                  ``kvt_table_1100``
      unused.                                                                       (top 1.90% and
                                                                                    2.04%, tile 0.22%
                                                                                    and 0.24%), all
                                                                                    passing
T5    A stage on the hit path, an       Minor     The output buffers take the       Bench run workload,
      output buffer ahead of the                  place of the output registers,    figure
      output register and one bus                 and the two spare cycles stay     hit_latency_cycles
      station add up to 13 cycles                 reserved for stations unless the  at both grades (10
      against the bound of 12.                    grade's bus plan shows that none  cycles), and the
                                                  is needed.                        bus plan at the
                                                                                    grade
====  ================================  ========  ================================  ====================

The review's first reading of T2 held that the locked pending list refuses
rows with colons under its row ``*``. A lock-only run showed that it accepts
them.

6. Review of the Release 2.2 Mends
==================================

The mends of release 2.2 were reviewed against the requirements and the
Poblano-KVT Block Specification, Interface Specification and Integration
Notes, since the miss path moves the progress of misses from the
displacement engine to the bucket cache. P1 and P2 are the faults that the
mends answer. P3 to P8 were found by working cases through the amended
plan. The review recomputed the refill period (10 cycles, 8 for a dropped
refill), the rates of section 12 at both grades, the 140-cycle round trip
that 16 outstanding reads cover, the tags held at those rates, the one-bit
epoch across two quick core resets, the completion of a command at its
accepted response against a stalled ``rsp_``, and the acknowledge of the
crossing against the 2.5 ns fabric cycle, and found them right. All traces
are at 1.0 GHz after a reset sweep.

====  ================================  ========  ================================  ====================
Id    Failing case                      Severity  Fix, or reason for none           Covered by
====  ================================  ========  ================================  ====================
P1    A retrieve that misses again      Serious   A retrieve that misses again      Model kvt_pipeline,
      after its refill goes through               stays a miss. The first one that  assertion guarded
      the engine, which takes one                 does so while the guard is free   retrieve loses its
      command at a time. A lookup                 takes it, and a refill of         refilled row, fault
      reads only b0 when both rows                another bucket into its b0 or b1  run guard; bench run
      miss, so every such retrieve                row is dropped until its lookup   refill, misses
      misses again. 160 retrieves on              finds both rows (Block            beside an insert and
      rows not cached, with a round               Specification, section 4.1).      a record read, and
      trip of 10 cycles, run at 0.020             Stores, deletes and lists that    the miss streams,
      a cycle and at 0.011 with 60,               miss again still go to the        bench case
      and a miss behind an insert of              engine.                           ``retrieve_through_
      eight moves, or a record read of                                              engine``
      400 cycles, is answered about
      500 cycles after acceptance
      against 97 alone. Leaving
      retrieves out of the rule lets
      six retrieves on one cache row
      with different tags replace
      each other's refills without
      end.
P2    Section 12 stated that a stream   Major     Section 12 derives the rates      Bench run refill,
      of misses runs at the full rate             from the shared resources. The    miss streams at
      while the round trip and the                row-update path takes 10 cycles   round trips of 10,
      pipeline stay within 128                    a refill, so misses of one row    60 and 138 cycles,
      cycles. Every miss takes its                run at 0.1 retrieves a cycle and  and run
      first lookup and its replay in              misses of both rows at 0.05. The  streams-2.3 (Q2)
      the lookup slot, one slot every             round trips up to which the 16
      two cycles, so no stream of                 outstanding bucket reads hold
      misses exceeds one retrieve                 them are given as measured (Q2).
      every four cycles.
P3    Retrieve R holds the guard on     Major     A guard holder that misses once   Bench run refill,
      rows r0 and r1. A list of                   more gives the guard up and is    guard holder beside
      another bucket on r0 misses                 handed to the engine, whose       a stream of lists,
      again, goes to the engine, which            queue serves waiting commands in  bench case
      pages its home row in over P.               turn (section 4.1).               ``guard_holder_``
                                                                                    ``starved``
      R misses P again, and each next
      list on r0 locks the row before
      R's refill arrives, so R never
      finds both rows and keeps the
      guard from every other retrieve.
P4    A guard holder that found both    Minor     None. The storm lasts only while  Reason only
      rows but retries (``rsp_``                  the response queue or the
      stalled, a busy confirm entry)              confirm entry is held, makes no
      keeps the guard, and the other              wrong result and ends with the
      buckets of its two rows re-read             stall. Giving the guard up at a
      their refills every round trip.             retry would let the row go
                                                  before the retry's lookup.
P5    With a round trip over 140        Minor     None. A miss that finds no free   Reason only
      cycles all 16 reads can be busy,            read is looked up again, and the
      and the guard holder takes its              holder takes a freed entry as
      turn for a freed entry with the             often as any miss. Its wait is
      commands that its guard keeps               bounded by the drive's answers.
      missing.
P6    The one-row rates printed by the  Minor     The rate is taken over all        Bench run refill
      bench (0.11 to 0.12) lie above              responses, with floors 5% under
      the stated 0.1, since the count             the stated rates (Q3), and the
      is taken over the middle of the             refill gaps on ``rfl_`` are
      responses.                                  exactly 10 cycles at saturation.
P7    Section 4.1 said that a retrieve  Minor     Section 4.1 names the two cases   Text
      never waits for the engine,                 in which a retrieve waits for
      while a row held by a running               the engine.
      insert makes it wait.
P8    The bench held the both-rows      Major     The floors follow section 12      Bench run refill
      stream to 0.1 retrieves a cycle             (0.095 and 0.0475, Q3).
      against the stated 0.05, so run
      refill failed.
====  ================================  ========  ================================  ====================

The faults in payload order, the stash reload cut by a second core reset,
refills of reads sent before a core reset and the crossing's acknowledge at a
core reset change no unit's structure. Each has a bench case or, for the
acknowledge, a case of the four-state reset run, listed in the test plan of
the testbench, and a planted-fault case of ``make bench-bad``.

7. Review of the Release 2.3 Mend
=================================

The mend of release 2.3 changes the rule by which the command table marks a
miss as one after a refill, and no unit's structure. It was reviewed against
the Poblano-KVT Block Specification, sections 4.1, 4.8 and 12, by working the
miss of a retrieve, a guard holder, a store and a list through each park
outcome (a read joined, a read issued, a refill in the same cycle, no free
read). Q1 is the fault that the mend answers, and Q2 to Q6 were found on the
way. The rates quoted are those of run streams-2.3, at 1.0 GHz after a core
reset.

====  ================================  ========  ================================  ====================
Id    Failing case                      Severity  Fix, or reason for none           Covered by
====  ================================  ========  ================================  ====================
Q1    A miss that found no free read    Serious   The refill that releases a        Bench run refill,
      set the miss flag, so its next              command sets its miss flag, a     miss streams with
      lookup counted as a miss after a            park on a read clears it, and a   the check that no
      refill. A retrieve took the                 park without one keeps it and     retrieve waits for
      guard there, and when that miss             sets a retry flag. The guard's    the engine, bench
      also found no free read, its                holder goes to the engine only    case ``retry_``
      next lookup went to the engine              on a miss after a refill          ``counted_as_miss``
      as a holder's further miss.                 (section 4.1).
      Streams of 160 retrieves that
      miss both rows ran at 0.039 to
      0.050 a cycle with a round trip
      of 60 cycles and 0.034 to 0.041
      with 138, and a retrieve went
      1,961 cycles without a read of
      its own while reads were free.
Q2    Section 12 held both rates up to  Major     Section 12 gives the round trips  Run streams-2.3,
      140 cycles. A read is also held             as measured: up to 120 cycles     bench run refill at
      while its refill waits for the              for one row and 140 for both      138 cycles
      row-update path, and one-row                rows (0.05 was reached up to
      streams ran at 0.098 to 0.109               145).
      at 138 and 140 cycles.
Q3    The bench took the rate over the  Minor     The rate is taken over all        Bench run refill
      middle three fifths of the                  responses, with floors 5% under
      responses, which leaves out the             the rates of section 12 (0.095
      retrieves answered last. On the             and 0.0475).
      faulty RTL it read 0.0495 to
      0.053 with both rows missing.
Q4    The bench may not look inside     Minor     None. Only a retrieve queued      Reason only
      the block, so its engine check              behind the engine's work passes
      counts the cycles in which a                the bound of 200 cycles, and
      retrieve has no read of its own             one hand-off at a round trip of
      while reads are free. One                   10 cycles (about 100 cycles)
      hand-off alone goes unseen.                 does not. The faulty RTL failed
                                                  at every seed tried, 1 to 4 at
                                                  8 and 32 stash entries.
Q5    A fault that sets the miss flag   Minor     None in the bench. It hands a     Not covered
      at a park without a read but                store, delete or list whose miss
      keeps the retry flag passes run             found no free read to the engine
      refill.                                     early and lets a retrieve take
                                                  the guard early, and the streams
                                                  are retrieves, whose holder rule
                                                  the retry flag still keeps.
Q6    The retry flag stays set after a  Minor     None. The flag is read only with  Reason only
      lookup that does not miss.                  a miss of the guard's holder,
                                                  and every park of a miss writes
                                                  it again.
====  ================================  ========  ================================  ====================

8. Test Names
=============

Tests are named as follows. A bench run is a run of the testbench selected by
``+test=NAME``, and a case is a directed case inside the run ``review`` or,
for the findings of section 3, inside the run ``collision``. A model is one of
the Murphi models run by ``make model``. The floorplan check
script holds the placed design to the floorplan and scan targets in CI, and
the top sign-off ir check is the static IR drop check of the top's sign-off
run. A configuration is one of the sign-off configurations, ``kvt`` and
``kvt_table`` at 1.0 GHz and ``kvt_1100`` and ``kvt_table_1100`` at 1.1 GHz.
A bench case is a planted fault of ``make bench-bad``, an edit of a copy of
the RTL in ``tests/cases`` that a named bench run must fail on. A run such as
streams-2.3 is a set of runs kept in a run record under ``runs``.
