Mutation runs
=============

These are ``signoff run --only lock,design,bench,coverage,mutants`` at both
levels with ``signoff 1.6d`` on 2026-12-25 and 2026-12-26, on the working
tree on top of commit ``fdaebe2``. ``git diff --stat rtl/`` was empty, so the RTL is that
commit's. The bench is the one described below. You can repeat a mutant's
last run with the ``.cmd`` file beside its log in the run folder.

=========  ==============  ==============  ======
Level      All modules     Control logic   Result
=========  ==============  ==============  ======
wou_slice  29 of 30, 97%   19 of 20, 95%   pass
wou_top    29 of 30, 97%   18 of 20, 90%   pass
=========  ==============  ==============  ======

The bars are 26 of 30 over all modules and 14 of 20 in control logic. The
slice's mutant run took 300 s and the top's 562 s.

This work answers finding R-7 of the design review. Three survivors of the
earlier record had only a written argument: ``pending_stream == s`` inverted
in the drain tracker, ``header_port`` stuck at 0 in the header-write turn,
and ``ready_q`` stuck at 1 in the input buffer's head gate enable. The first
now fails a new directed case, and the second and third are proved
equivalent to the design at the slice's ports.

The RTL changed under this work (commits ``9592678`` and ``6c017cf`` rewrote
the release and input buffer registers), which moved the draw. The three
mutants kept their text but not their numbers: at the top the drain tracker
mutant is now number 3, the head gate mutant 95 and the header turn mutant
106.

Exact release latency
---------------------

The interface specification (Latency) gives the acknowledgment to first
release beat path as 10 cycles without contention, with a stated limit of
12. ``dr12_latency`` checks only the limit. The drain tracker mutant holds a
drained stream for one cycle while the payload write of another stream's
flag waits, so its releases stay within the limit.

The new case ``release_beside_payload`` (in the flags run) holds a flag on
stream ``s`` of every port with one write, and sends the head and first
payload beat of a flag on stream ``s + 8``, which waits for its own write.
The acknowledgment of ``s`` is then sent, and the last payload beat of the
other flag follows ``d`` cycles later, for every stream and for ``d`` from 0
to 9, which covers the whole path. Nothing else of the slice is eligible,
``rel_ready`` is high, and the two ports of a slice are acknowledged 8
cycles apart, so no release contends with another. Each of the 2,560
releases must then come exactly 10 cycles after its acknowledgment. A
payload beat of another stream is taken as no contention, because it uses
nothing on the release path at the ports. The bench also checks that each
payload beat was transferred exactly ``d`` cycles after its acknowledgment.

The design gave 10 cycles in every release. The case adds 8,320 cycles to
the flags run, which now ends at cycle 23,782.

Head gate proof
---------------

The head gate mutant loads the input buffer's head entry also while the port
is disabled with an empty buffer, always as an invalid entry. The mutant
then differs from the design on ``tag_data`` while ``tag_valid`` is low, and
the interface gives no value there. The mutation check counts an output in
every cycle, so it still reports this mutant as a survivor.

``tests/formal/run_equiv.sh ready_gate`` proves the mutant equivalent to the
design at the slice's ports, as the interface lets a user see them:
``req_ready``, ``tag_valid`` and ``rel_valid`` in every cycle, ``tag_data``
where ``tag_valid`` is high and ``rel_data`` where ``rel_valid`` is high,
with ``scan_en`` at 0 and ``rst_n`` low for the first two cycles. The proof
passed in all four groups in two runs, in 17 and 20 minutes (SymbiYosys,
``smtbmc`` with z3, induction over one cycle). The method, its models and its limits are
described in Mutant equivalence proofs.

The induction needed these facts beside the comparison of each register with
its twin:

* the head entry, the staged payload beats, the header hold, the close
  buffer entries and the last bank write of the two copies agree only while
  each is valid or still to be written
* the input buffer's entries, its ``position`` and the staging's
  ``receiving`` agree with the three-beat order of a flag write, after reset

The runner was seen to fail on a bad input, the drain tracker mutant, which
the bench catches. The proof fails there in 1 minute, because the induction
breaks the twins of ``eligible``, and with ``--bounded`` the pair shows a
different ``eligible`` at step 8 of a trace from reset (3 minutes).

Header turn
-----------

Port 1 wins every tie for the header memory with this mutant. A side-by-side
simulation of the design and the mutant slice on random inputs saw header
grants differ in 9,838 cycles and no output differ in any cycle. It ran four
times for 200,000 cycles, with requests that were 70% flag heads,
acknowledgments and ``rel_ready`` at random, and ``rst_n`` low for one
cycle about every 5,000 cycles. Its harness is not kept in the repository.
The reading of the RTL behind this is that a header written a cycle or two
later still lands before its flag can be eligible and before its port's
next flag head reaches lookup.

No test at the ports can tell this mutant from the design.
``tests/formal/run_equiv.sh header_turn`` now proves it equivalent to the
design at the slice's ports, as the interface lets a user see them, by
induction over one cycle (SymbiYosys, ``smtbmc`` with z3). The proof has two
steps: a harness with one design slice proves facts of the design, and the
pair of slices takes them as given and proves its own groups. Mutant
equivalence proofs describes both steps, the facts and the tasks. Before
this work the runner made a bounded check only, which found no difference
in the first 12 cycles from reset (15 minutes with ``abc bmc3``).

A first induction with SymbiYosys (``smtbmc`` with z3, over one cycle) was
tried on 2026-12-26 and did not close. Its relation is not kept in the repository,
and the runner and the relation are as they were before the attempt. The
relation asserted these invariants beside the comparison of the twins, all
from the first cycle after the start. None of them was proved in the pair.

* A count of cycles since each port's last flag head was taken, from 1 to
  4, bounds every waiting hold in both copies to three cycles. A hold that
  has waited two cycles with a read picked leaves the other port without a
  hold, a hold in its third cycle is granted, and both ports hold at once
  only when both took a flag head in the same cycle or a read was picked in
  the cycle before. The invariant has the same form in both copies, whatever
  the turn. Each port's next hold can then be taken only after its last one
  is written, so ``hold_ready`` is alike in both copies wherever a flag head
  waits. These states were checked only on a model of the two ports' holds,
  both copies' turns, the pick spacing and the read register, with flag
  heads at most once in three cycles. Every state reached from reset in that
  model met them, and they were closed under every step of it. The script
  that did this is not kept in the repository.
* A flag is received for at least two cycles, and a hold that is still
  waiting after that is covered by the staged payload on the same stream
  and slot, so the drain trackers of both copies block the stream alike.
* A record of the stream and epoch of every staging slot in use, with the
  heads, tails and links of every list consistent with it, no slot in use in
  the free map or offered by the pool, and no two slots in use with the
  same stream and epoch.
* An eligible stream has a flag in its list while the pick spacing is 0,
  and the slot of a flag taken in the last three cycles is no eligible
  stream's head, so no release reads a header that is still waiting.
* The input buffer's three-beat order, as in the head gate proof.

The relation also assumed that each port's ``cfg_window`` stays within 2 to
16, as the interface gives it, because a window limit of 15 lets a stream
close a sixteenth epoch, which reads as an empty list.

=====  ================  ==========================  ===================
Run    Group             Result                      Time
=====  ================  ==========================  ===================
1      ``rest``          induction failed            249 s
2      ``rest``          induction failed            1,202 s
2      ``stream_state``  undecided, stopped          46 min
3      ``rest``          undecided, stopped          55 min
3      ``stream_state``  undecided, stopped          36 min
=====  ================  ==========================  ===================

The groups ``drain_tracker`` and ``counter_bank`` were never run, and the
base cases of all runs above passed. In run 1 the twin assertion of port
1's ``newest_stream`` in the staging failed. Its counterexample starts in
the cycle before the start, where the holds of the two copies are free, so
port 1 took a flag head in the design and not in the mutant. Run 2 added
the assertion that both copies' holds and turns agree before the start. In
run 2 the assertion that a slot in use is neither in the free map nor
offered failed, because the counterexample has the pool's offered slot also
in its free map. Run 3 added the assertion that the pool keeps its offered
slot out of the map. A bounded check with the relation of run 3 was
stopped after 15 minutes with 4 of its 12 steps done, against 15 minutes
for all 12 steps with the short relation.

The slot record seems to be what the solver cannot decide. A harness with one
stream state, picks only on non-empty streams and the slot record's
invariants was undecided after 20 minutes with z3, and after 15 minutes
with Yices, which would not have counted. That harness is not kept in the
repository either. A proof probably needs a cheaper form of the slot
record, or a separate proof of it on one copy of the slice whose result the
pair then takes as an assumption. Whether the other invariants are enough
is not known, because no run got past the slot record. Neither the drain
tracker mutant nor a wrong relation line was run against this relation,
because it proved nothing.

The second attempt, on 2026-12-27, split the proof as that record
suggested. Its runs were made on the working tree on top of ``c799672``,
whose RTL is that of ``6c017cf``. The facts that the pair takes differ from
the first relation in three ways:

* The hold states are written over the pick spacing, a counter of the
  cycles since each port's last flag head (up to 4) and the holds of both
  ports, as the list of states that any turn allows. The list is the set of
  states that an exhaustive search of a model of these registers reached
  from reset, with three more states that close it under every step. The
  search script is not kept, and the harness proves the list on the design
  (task ``order``), so nothing rests on it.
* The slot record holds each slot's stream and epoch, so no rank moves at a
  release. The pair takes nothing of the record itself, only its
  consequence that no release reads the slot of a flag taken in the last
  three cycles.
* Each fact of the record that holds for every stream or slot is written
  once more for a probe, a stream or slot that is a free input in the first
  cycle and is then held. Each task proves the probe's facts with the facts
  of every stream and slot taken as given one cycle earlier. No two slots
  in use share a stream and an epoch, and that fact is proved for a second
  probe slot.

The whole run passed twice, the second time with the final files after
the bad inputs below. Each time is that of one task or group:

==========================  ======  ======  ======
Task or group               Result  Run 1   Run 2
==========================  ======  ======  ======
one copy, record_0_base     PASS    67 s    61 s
one copy, record_0_stream   PASS    20 s    17 s
one copy, record_0_rank     PASS    24 s    21 s
one copy, record_0_pool     PASS    11 s    11 s
one copy, record_0_link     PASS    43 s    41 s
one copy, record_0_pair     PASS    14 s    13 s
one copy, record_1_base     PASS    56 s    49 s
one copy, record_1_stream   PASS    19 s    20 s
one copy, record_1_rank     PASS    25 s    26 s
one copy, record_1_pool     PASS    12 s    12 s
one copy, record_1_link     PASS    45 s    41 s
one copy, record_1_pair     PASS    15 s    12 s
one copy, order             PASS    8 s     8 s
one copy, timing            PASS    172 s   195 s
pair, stream_state          PASS    36 s    44 s
pair, drain_tracker         PASS    51 s    43 s
pair, counter_bank          PASS    12 s    10 s
pair, rest                  PASS    27 s    26 s
whole run                   PASS    669 s   662 s
==========================  ======  ======  ======

Run 1 ended with these lines::

   formal: header_turn, one copy, timing: PASS 0 173 after 531 s
   formal: header_turn, one copy: PASS
   ...
   formal: header_turn, rest: PASS 0 29 after 126 s
   formal: PASS

Every task and group of run 1 asserted what it was meant to: each model
held between 1 and 71 assertions, none empty. The base case and the induction
step passed in each.

The runner was seen to fail on two bad inputs. The drain tracker mutant
still fails (``run_equiv.sh pending_stream``, 72 s): the induction breaks
the twin of ``eligible`` in the group ``rest``. A relation line added on
purpose, which asserts that the holds of both copies agree after the
start, made ``run_equiv.sh header_turn`` fail after 707 s: the one-copy
step passed, and the induction of the group ``rest`` failed on that line.
The line was then removed. A fact of the one copy was also made wrong on
purpose in a scratch copy of the harness, which barred reads of the newest
flag's slot for four cycles and more instead of three, and the task
``timing`` failed on it in 145 s. All three failures are failed induction
steps, not traces from reset.

These runs of the second attempt did not decide and were replaced. Yices
was used only in them, to find counterexamples quickly and on a reduced
package (16 slots instead of 64), and no result above rests on it.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Run
     - Solver
     - Result
   * - one copy, port 0's record written for every slot at once (2,016
       pair facts), full size, with a spacing fact that missed the value 3
     - z3
     - undecided, stopped after 4 minutes to correct the fact
   * - the same, corrected
     - Yices
     - undecided, stopped after 20 minutes
   * - the same, reduced package
     - Yices
     - undecided, stopped after 10 minutes
   * - the same, reduced package, one family of facts at a time with the
       others given one cycle earlier
     - Yices
     - count, eligibility, pool, offer, window, pick and spacing proved in
       5 to 14 s; head, tail, epoch, link and pair undecided at 150 s;
       one stream's head alone proved in 14 s
   * - probes free in every cycle, with the 2,016 pair facts given, full
       size, base task
     - z3
     - undecided, stopped after 14 minutes
   * - timing task with the whole record given, full size
     - z3
     - undecided, stopped after 22 minutes; 242 s with the facts it needs
   * - held probes, with the pair facts written as a row of 64 facts for
       the probe slot, full size
     - z3
     - base task 540 s with every other fact given; stream, epoch, pool
       and link tasks 12 to 40 s; the row undecided, stopped after 19
       minutes

The base and timing tasks therefore take only the facts they need, and
the pair facts use a second probe slot. The runner stops each task and
group after 45 minutes, and none came near that.

These points are weaknesses of the proof. It is a proof at the slice, and
the step to the top, whose tag and release outputs are the slice's, is
argued. It starts with the slice's reset register low, as the head gate
proof does. The pair now takes the interface's window of 2 to 16 as an
assumption, as the one copy does. The header memory's model returns the same
free value to both copies, which the relation's read assertions justify
only together with the argument of Mutant equivalence proofs. The
``--bounded`` mode of the runner now checks the facts as assertions in the
pair, and it passed all 12 cycles in 765 s, which is no proof. The mutation
check still counts the mutant as a survivor, because no test fails on it.
The other cases of the runner were not changed, and of them only
``pending_stream`` was run again.

Tail link mutant
----------------

Mutant 94 of the slice's draw survived the slice's fifth sign-off run and a
rerun of the mutation check on the working tree on top of ``d8f4da1``,
whose RTL is that of ``fdaebe2``. It holds ``flag_accept`` at 1 in
``flag_accept & !list_empty`` of port 1's staging link enable
(``next_enable``). Yosys splits the tail compare of that enable by slot, and
the mutated netlist of the run carries the mutant in the enable of slot 9
only.

The link of slot 9 is then also loaded with the pool's offered slot in every
cycle in which slot 9 is the tail of a list that holds a staged flag, for
the stream of the beat at the head of port 1's input buffer, valid or not.
The design loads that link only when a flag is appended behind slot 9, and
the mutant loads the same value in that cycle, so both copies agree while
slot 9 has a successor. A tail's link is read only by the release that
takes the tail's flag, and that release empties the list: the value read
goes to the head register of an empty list. Nothing reads that head. A
stream with no staged flag is never picked, its next flag loads the head
with the flag's own slot, and a flag taken in the cycle of the release
itself loads it through ``pick_empties``. The earlier written argument,
that the link is rewritten before it is read, holds only while the list
grows.

The cases that a test could try all come back to this. With one flag
staged, its release empties the list. With two, the first release reads
slot 9's link only if slot 9 holds the first flag, and that flag then has a
successor. Port 0 has no mutant. Writes of the same stream change no link,
and the stream field of another beat at the head of the buffer, a payload
beat included, only moves the extra load to the tail of another list. With
``rel_ready`` low the flags stay staged longer, which adds cycles of the
extra load and nothing else. No test at the ports can therefore tell the
mutant from the design while each window is 2 to 16, as the interface
gives it. Above 16, which the top's decoder never passes on, a stream with
16 closed epochs would read as empty.

No bench case was added. The mutant was given to the equivalence flow
instead, as ``tests/formal/run_equiv.sh tail_link`` (Mutant equivalence
proofs). The runner applies the mutant to slot 9 of port 1 only, through a
``PORT`` parameter of the mutated module. The relation keeps a record of
port 1's staging slots in the design, each slot in use with its stream and
its rank (the number of flags ahead of it), and asserts:

* each stream's count of closed epochs is at most 15, its head has rank 0
  and its tail the last rank, and both are in use by that stream
* every slot in use has a rank below its stream's count, is neither in the
  free map nor offered, and, unless it is the tail, links to a slot in use
  by the same stream with the next rank
* no two slots in use share a stream and a rank, and the offered slot is
  not in the free map
* the window register is at most 14, a pick is followed by a spacing of 2,
  and a stream is eligible or picked only with a staged flag
* the link of slot 9 agrees in both copies unless only the mutant has
  loaded it, and such a link belongs to a free slot or to a tail
* heads agree for streams with a staged flag, and the release sidebands
  and beat register agree while they are valid

The induction did not close in this first attempt, and its relation is no
longer kept. Tail link proof below closes it. These runs were made, by
induction over one cycle where the table does not say otherwise. The runs
on a one-copy harness of the stream state used the record alone, with
picks only on streams that hold a flag. The bad inputs ran in a copy of
the runner with two more entries. Neither the harness nor that copy is
kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - Solver
     - Result
   * - pair, first relation (an epoch and the slot before it for each slot,
       no pair assertion), relation group
     - z3
     - undecided, stopped after 15 minutes
   * - harness, first record, whole and by fact
     - Yices, z3
     - pool and window facts proved in 28 s and 121 s; the whole record
       and every other fact undecided, stopped after 8 to 40 minutes
   * - harness, record of the final relation, reduced package (1 stream,
       16 slots, windows up to 4)
     - Yices
     - BMC to depth 10 passes; the whole record undecided after 7 minutes;
       every fact but the links proved in 2 to 88 s; the links of all
       slots undecided after 400 s, the link of slot 5 alone proved in 4 s
   * - harness, record of the final relation, full size
     - Yices
     - slot 9's link and rank and stream 3's facts each undecided after
       400 s; the whole link and pair families after 600 s
   * - ``run_equiv.sh tail_link``
     - z3
     - ``FAIL`` after 61 minutes: drain tracker and counter bank groups
       proved in 30 s each; stream state, relation and remainder groups
       stopped at 20 minutes without a result
   * - bad input: the whole term ``flag_accept & !list_empty`` held at 1
       for slot 9 of port 1, the kind of mutant that ``stale_tails`` caught
       in the earlier record, relation group only
     - z3
     - ``FAIL``, but only because the group was stopped at 20 minutes
   * - bad input: the same term held at 1 for slot 0 of port 1,
       ``--bounded``
     - ``abc bmc3``
     - ``FAIL`` after 19 minutes: the twin of port 1's links differs at
       step 6

The second bad input shows that the runner mutates port 1 and that the
pair sees its links differ. The first was meant to fail the relation with a
counterexample, and it gave none in the time, so the relation itself has
not been seen to fail on a bad input.

The first record had no pair assertion, so the solver probably had to show
along a whole list that no two slots held one epoch of a stream. Its
harness run also found a width error in one of its assertions after 7
minutes. Harnesses at reduced sizes gave each counterexample of a wrong
harness within seconds, and gave none for the final record. At the reduced
size the final record is proved fact by fact except for the links, of which
only one slot's was tried alone, and at full size no single fact was
decided. A proof probably needs the record split into many small groups on
the one-copy harness, whose result the pair then takes as an assumption,
and a faster way to decide each group than the 400 s and more seen here.

The mutation check gave the same counts before and after this work, because
the bench did not change:

=============================================  ========  ========  ===============
Run                                            All       Control   Mutant 94
=============================================  ========  ========  ===============
slice sign-off run 5                           29 of 30  19 of 20  survived
rerun on ``d8f4da1``, 308 s                    29 of 30  19 of 20  survived
=============================================  ========  ========  ===============

Tail link proof
---------------

The induction for mutant 94 now closes. These runs were made on
2026-12-27 on the working tree on top of ``ab8e489``, whose RTL is that of
``fdaebe2``, with ``smtbmc`` and z3 and induction over one cycle.

The earlier relation carried its own record of port 1's slots, with ranks,
and the pair could not decide it. The header turn proof had meanwhile
proved a record of the same slots on one copy of the design (Header turn).
That record now sits in its own include, which the one-copy harness and the
pair share, so the pair takes exactly the facts that the one copy proves.
``run_equiv.sh tail_link`` first proves port 1's record tasks and ``order``
on one copy, and the pair then takes the record as given for its copy
``a``. The relation itself only marks slot 9's link as stale while one copy
alone has loaded it, and asserts that a stale link belongs to a free slot
or to the tail of its list, that other links and the heads of streams with
a staged flag agree, and that the release sidebands and beat register agree
while valid. Mutant equivalence proofs gives the details.

==========================  ======  =======  =======
Task or group               Result  Run 1    Run 2
==========================  ======  =======  =======
one copy, record_1_base     PASS    60 s     52 s
one copy, record_1_stream   PASS    23 s     16 s
one copy, record_1_rank     PASS    27 s     19 s
one copy, record_1_pool     PASS    15 s     14 s
one copy, record_1_link     PASS    45 s     41 s
one copy, record_1_pair     PASS    16 s     12 s
one copy, order             PASS    8 s      6 s
pair, stream_state          PASS    43 s     36 s
pair, drain_tracker         PASS    20 s     16 s
pair, counter_bank          PASS    21 s     19 s
pair, relation              PASS    368 s    319 s
pair, remainder             PASS    1,090 s  904 s
whole run                   PASS    1,711 s  1,429 s
==========================  ======  =======  =======

Both runs used the final files. Run 1 ended with these lines::

   formal: tail_link, relation: PASS 0 368 after 437 s
   formal: tail_link, remainder: PASS 0 1090 after 1527 s
   formal: PASS

Each group held between 16 and 65 assertions, the relation group 22. The
base case and the induction step passed in each.

The runner was seen to fail on a bad input: the whole term ``flag_accept &
!list_empty`` held at 1 for slot 9 of port 1, which also loads the link
through the stale tail of an empty list, the kind of mutant that
``stale_tails`` catches. It was run from a scratch copy of the runner. The
relation group failed its induction on the stale link assertion after
1,062 s. In the counterexample the link is not stale, the mutant alone
loads it, and slot 9 is in use and is not the tail of its list. The run was
stopped after that group.

Moving the record into the include changed the one-copy harness of the
header turn proof, so that proof was run again in full. It passed, in
446 s on one copy and 108 s in the pair, and each of its models held between
1 and 71 assertions, as before. The runner's other two cases were run once
more on the final files: ``ready_gate`` passed in 1,064 s, and
``pending_stream`` still fails, on the twin of ``eligible`` in the
induction of the group ``rest`` (56 s).

Last write proof
----------------

Mutant 17 of the slice's draw holds the register ``written_valid`` of
port 0's counter bank at 1. The register is read only where an update is
matched against the last bank write, so the mutant also matches the key
that the last-write register took in a cycle without a bank write. In such
a cycle the oldest close entry is invalid, because a valid one is written
whenever no acknowledgment writes the bank. An invalid entry is loaded with
the close key of each cycle in which no flag is taken, and that key is the
open epoch of the beat's stream, which is still open a cycle later. An
acknowledgment of an open epoch is counted in the stream state and never
reaches the bank. Only the entry loaded in a reset cycle may hold another
key, and in the cycle after a reset no acknowledgment reaches the bank
either. No update can therefore match the stale key, and no test at the
ports can tell the mutant from the design. The earlier written argument
gave another reason, that every closed epoch is written before its first
bank update.

``tests/formal/run_equiv.sh last_write`` proves the mutant equivalent at
the slice's ports. The runner gives the counter bank a ``PORT`` parameter,
so only port 0 carries the mutant, and no register may differ between the
copies. The relation asserts that the invalid oldest entry holds the open
epoch of its stream, with the reset register of the cycle before, and that
no update matches a last-write key without a write. The proof assumes in
addition that the bank's update register is low at the start. The first
cycle's update is free, and the mutant could write the bank differently in
it, so this proof starts one cycle later in the reset than the others.

==============  ======  ======  ======
Group           Result  Run 1   Run 2
==============  ======  ======  ======
stream_state    PASS    15 s    11 s
drain_tracker   PASS    21 s    16 s
counter_bank    PASS    11 s    8 s
rest            PASS    19 s    13 s
whole run       PASS    58 s    43 s
==============  ======  ======  ======

The runner was seen to fail on two bad inputs, each from a scratch copy. A
relation line without the condition on the reset register failed the
induction of the group ``rest`` on that line, in a run of 73 s. The
register held at 0 instead, so that a write is never matched, failed the
same group's induction on the counter memory's port comparison, in a run of
106 s, and with ``--bounded`` the pair drove that memory differently at step
6 from the start (105 s). A run without the open epoch assertion also
failed, on the match assertion and the memory port. A run without the match
assertion passed, because that assertion follows in one cycle from the
others. All of these failures are failed induction steps except the
bounded one.

Link reset proof
----------------

Mutant 18 of the top's draw holds ``!reset_n_q`` at 0 in the staging link
enable. The mutated netlist of the top's last mutation run on this RTL
carries it in the enable of slot 36 of port 0 of ``u_slice_3`` only. The
link then skips its load in the reset. That load carries the pool's offered
slot of the reset cycle, not a fixed value, and the design never reads it:
a link is read only once an append has written it, or by the release that
empties its list. No test at the ports can tell the mutant from the design.

The mutant sits inside one slice, and the top passes that slice's tag and
release outputs and ``req_ready`` straight to its pins. The slice's inputs
come from the top's reset register, its decoder, whose windows stay within
2 to 16, and ``scan_en``. The slice pair therefore serves, and a proof at
the slice covers the top, by the argument of Mutant equivalence proofs. A
pair of tops was not tried. Read with the proof models and flattened, the
top holds 42,058 register bits and 2,104 clock gates against the slice's
5,134 and 263, so such a pair would be about eight times the size of the
slice pair, whose groups took up to 18 minutes in the passing runs.

``tests/formal/run_equiv.sh link_reset`` applies the mutant to slot 36 of
port 0 of the slice and uses the relation of the tail link proof, with
port 0's record proved first on one copy.

==========================  ======  =======  =======
Task or group               Result  Run 1    Run 2
==========================  ======  =======  =======
one copy, record_0_base     PASS    59 s     59 s
one copy, record_0_stream   PASS    21 s     15 s
one copy, record_0_rank     PASS    26 s     21 s
one copy, record_0_pool     PASS    14 s     13 s
one copy, record_0_link     PASS    44 s     37 s
one copy, record_0_pair     PASS    16 s     12 s
one copy, order             PASS    8 s      6 s
pair, stream_state          PASS    786 s    626 s
pair, drain_tracker         PASS    20 s     16 s
pair, counter_bank          PASS    21 s     16 s
pair, relation              PASS    792 s    660 s
pair, remainder             PASS    931 s    1,026 s
whole run                   PASS    2,707 s  2,481 s
==========================  ======  =======  =======

Both runs used the final files, and each group held as many assertions as
in the tail link runs.
The stream state group took 626 s and more here against 43 s and less in
the tail link runs, on the same relation.

The runner was seen to fail on a bad input: the link enable's reset term
held at 1 for slot 36 of port 0, so that the link loads in every cycle, the
kind of mutant that ``staging_full`` caught in the earlier record. It was
run from a scratch copy of the runner. The one copy passed in 197 s, the
stream state group passed in 1,488 s, and the relation group failed its
induction on the stale link assertion after 1,475 s. As in the tail link
bad input, the counterexample starts with a link that is not stale, which
the mutant alone loads while slot 36 is in use and is not the tail of its
list. The run was stopped after that group.

Hand mutants
------------

Each row was run with the final bench on the RTL of ``fdaebe2``, with the
mutant set by a ``MUTATE`` parameter only on the path from ``wou_top`` to the
chosen slice and port.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Mutant (instance)
     - Case that failed
     - First failure
   * - ``pending_stream == s`` inverted for stream 11 (slice 0, port 1)
     - ``release_beside_payload``
     - ``release_beside_payload: port 1 stream 11 seq 14 released 11 cycles
       after its ack, expected 10 (payload beat of stream 3 4 cycles after
       the ack)``
   * - ``header_port`` stuck at 0 in the header-write turn (slice 0)
     - none
     - ``BENCH PASS`` in all ten runs
   * - ``ready_q`` stuck at 1 in the head gate enable (slice 1, port 1)
     - none
     - ``BENCH PASS`` in all ten runs, proved equivalent at the ports

The top's own mutant run failed the drain tracker mutant with the same line.

Survivors
---------

=========  ======  ==================================================  ========================================
Level      Number  Mutant                                              Status
=========  ======  ==================================================  ========================================
wou_slice  17      ``written_valid`` stuck at 1 in the counter bank    proved equivalent at the ports
wou_slice  94      ``flag_accept`` stuck at 1 in the link enable       proved equivalent at the ports
wou_top    18      ``!reset_n_q`` stuck at 0 in the link enable        proved equivalent at the slice's ports
wou_top    95      ``ready_q`` stuck at 1 in the head gate enable      proved equivalent at the ports
wou_top    106     ``header_port`` stuck at 0 in the header turn       proved equivalent at the ports
=========  ======  ==================================================  ========================================

Numbers 17, 94 and 18 are proved in Last write proof, Tail link proof and
Link reset proof. No test at the ports can fail any of the five, so the
mutation check still counts each of them as a survivor. The mutation check
was not run again for these proofs, because the bench and the RTL did not
change. The proofs of the top's mutants are made at the slice, and the step
to the top is argued.

Before and after
----------------

=============================================  =========  ========  ========
Run                                            Level      All       Control
=============================================  =========  ========  ========
bench of ``a46c352``, RTL of ``319c50d``       wou_slice  29 of 30  19 of 20
bench of ``a46c352``, RTL of ``319c50d``       wou_top    28 of 30  18 of 20
this bench, RTL of ``fdaebe2``                 wou_slice  29 of 30  19 of 20
this bench, RTL of ``fdaebe2``                 wou_top    29 of 30  18 of 20
=============================================  =========  ========  ========

The two rows of each level do not share one draw, because the RTL changed
between them. At the top the drain tracker mutant moved from survivor to
caught. The slice's draw in this run holds none of the three mutants.

The bench's ten runs took 33.6 s and 36.9 s together in two runs on the
final tree (``make bench``, load average about 6 and 10), against the bench
budget of 40 s. The flags run, which holds the new case, took 4.4 s and
4.7 s, against 2.9 s without it at the start of this work. The count run
still takes most of the time (16.0 s and 20.1 s).

Open items
----------

* The header turn mutant has a proof and no failing test. The interface
  leaves the order of header writes free, so no test can fail it, and the
  mutation check still counts it as a survivor.
* The equivalence proofs start with the slice's reset register low, so the
  cycle in which both copies run on their power-up state before the reset
  reaches them is not covered. They are proofs at the slice, and the step
  to the top, whose tag and release outputs are the slice's, is argued.
* The mutation check still counts the head gate mutant as a survivor,
  because it compares ``tag_data`` in every cycle.
* The tail link and link reset proofs take the slot record that the one
  copy proves as given, and the pair assumes each port's window to be 2 to
  16, as the interface gives it. The last write proof also starts with the
  bank's update register low, one cycle later in the reset than the others.
* The bad inputs of the tail link and link reset proofs failed induction
  steps, and neither gave a trace from reset. The ``--bounded`` mode of
  these two runners, which checks the slot record in the pair, has not been
  run.
* ``release_beside_payload`` reads the interface's 10 cycles as exact when
  the only other traffic on the port is a payload beat of another stream.
  If the interface meant only the limit of 12, the case checks more than it
  promises.

Earlier record: all-port directed cases
---------------------------------------

The rest of this page is the record of the earlier run, on commit
``319c50d`` with the bench of ``a46c352``. Its survivor arguments for the
three mutants above are superseded by the sections above.

These are ``signoff run --only mutants`` at both levels with ``signoff 1.6d``
on 2026-12-25. The final runs are on the working tree on top of commit
``319c50d``, with that commit's RTL and the bench described here. You can
repeat a mutant's last run with the ``.cmd`` file beside its log in the run
folder.

=========  ==============  ==============  ======
Level      All modules     Control logic   Result
=========  ==============  ==============  ======
wou_slice  29 of 30, 97%   19 of 20, 95%   pass
wou_top    28 of 30, 93%   18 of 20, 90%   pass
=========  ==============  ==============  ======

The bars are 26 of 30 over all modules and 14 of 20 in control logic. Note
that the sign-off of ``wou_top`` still ends in FAIL on one item: its pending
list holds a row for the top's mutants, and a pending row that no longer
fails must be removed from that list.

Cause
~~~~~

At the top every drawn mutant sits in one slice instance and one port. The
directed cases that killed the slice's survivors ran on one or two ports, so
the same kinds of mutant survived at the top in other instances. The first
top run of this work, with the bench of ``d25fe38``, caught 23 of 30 and 15
of 20. Its survivors were the staging list's link enable (``next_enable``)
in slices 3, 5 and 6, the slot pool's free map and first-one finder in
slices 1, 6 and 7, the window register select in the configuration decoder,
the hub's round-robin priority update, the header-write turn in the release,
and ``pending_stream`` in the drain tracker.

Fix
~~~

The directed cases now run on every port of every slice at once. Each port
has its own acknowledgment input, which it uses for its own port, so the
cases keep the timing that they had on one port.

=======================  ==================  ===============================
Case                     Ports before        Now
=======================  ==================  ===============================
``dr1_payload_gap``      1 to 3              all 16
``slot_list_reuse``      2 and 13            all 16
``mc3_write_over_ack``   6 and 9             all 16
``dr7_window_full``      14                  all 16, every release held
``sr2_window_clamp``     8                   all 16, each value on each port
``staging_full``         1 and 2, 0 and 3    even ports full, then odd
``open_count_wide``      all 16              unchanged
=======================  ==================  ===============================

The window cases now share one check. Every release channel is held while
each port sends its window plus two flags on one stream. Window minus one
closed epochs stay in staging on each port, and a slice's two release
registers take two more flags from either port. So a port must admit
between window - 1 and window + 1 flags, and the two ports of a slice must
admit exactly the sum of their windows. In ``staging_full`` the ports beside
a full port send their ten flags only after it is full, so that staging
shared between the two ports would show.

Three cases are new:

* ``window_per_port`` writes window ``2 + p % 15`` to port ``p``, then the
  reverse order, with the port number in the ignored bits 15 to 5. Any two
  ports whose numbers differ in one bit then have different windows, so a
  port that reads another port's register admits the wrong number of flags.
* ``ack_round_robin`` makes all 16 inputs, and then a random subset of
  them, send acknowledgments for one port at a time, each input on its own
  stream at or above ``STREAMS`` (so nothing merges and the slices ignore
  them). An input of a set of ``n`` must be served at least once in every
  ``n + 2`` cycles while it still has acknowledgments to send. The design
  gave at most ``n`` in the run.
* ``stale_tails`` leaves a stale list tail in every staging slot in turn.
  Each round fills the 64 slots with flags held by one write each, and nine
  streams then release their only flag, so their lists are empty while their
  tails still name the freed slots. Other streams take those slots and link
  them to later flags, and a write and then a flag on each stale stream must
  leave those links alone. The run log reports that every port had a stale
  tail in all 64 slots.

``stale_tails`` was needed because two survivors touched the link of one or
two slots only. Yosys had split the tail compare of ``next_enable``, so the
top's survivor affected slot 52 of ``u_slice_3`` port 0 and the slice's
affected slots 58 and 59 of port 0 (read from the mutated netlist of each
run). ``slot_list_reuse`` leaves a stale tail only in the last free slot.

Hand mutants
~~~~~~~~~~~~

Every new or widened check was seen to fail on a copy of the RTL with one
mutant applied by hand in one instance. A ``MUTATE`` parameter was set only
on the path from ``wou_top`` to the chosen slice and port. Each row below
was run with the final bench on the RTL of ``319c50d``.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Mutant (instance)
     - Case that failed
     - First failure
   * - ``flag_accept & !list_empty`` stuck at 1 for slot 52 (slice 3, port 0)
     - ``stale_tails``
     - ``slice 3 beat 0 of port 6 stream 13 seq 75: got ... expected ...``
   * - ``!list_empty`` stuck at 1 for slots 58 and 59 (slice 0, port 0)
     - ``stale_tails``
     - ``slice 0 beat 0 of port 0 stream 12 seq 109: got ... expected ...``
   * - ``flag_accept & !list_empty`` stuck at 1 for every slot (slice 3,
       port 0)
     - ``slot_list_reuse``, ``dr7_window_full``
     - ``slice 3 beat 0 of port 6 stream 9 seq 1: got ... expected ...``
   * - ``taken_mask[54]`` stuck at 0 in the free map update (slice 1, port 1)
     - ``staging_full``
     - ``staging: 80 flags admitted on port 3, expected 64 to 66``
   * - ``free_map[36]`` stuck at 1 (slice 7, port 1)
     - ``staging_full``
     - ``staging: 80 flags admitted on port 15, expected 64 to 66``
   * - first-one ``found`` stuck at 1 (slice 6, port 0)
     - ``staging_full``
     - ``staging: 80 flags admitted on port 12, expected 64 to 66``
   * - tail compare for slot 37 stuck at 1 (slice 3, port 1)
     - ``staging_full``
     - ``slice 3 beat 0 of port 7 stream 14 seq 4: got ... expected ...``
   * - link enable's reset term stuck at 1 for slot 21 (slice 6, port 0)
     - ``staging_full``
     - ``slice 6 beat 0 of port 12 stream 3 seq 11: got ... expected ...``
   * - port 1 of slice 4 takes a flag head only while port 0 has a free
       slot (a fault with an added port, not a netlist mutant)
     - ``staging_full``
     - ``staging: port 9 admitted 0 of 10 flags beside a full port``
   * - hub ``request_prefix`` bit 0 stuck at 0 for port 14
     - ``ack_round_robin``
     - ``ack input 1 waited 19 cycles for port 14, limit 18``
   * - window select of port 5 reads port 4
     - ``window_per_port``
     - ``windows ascending: slice 2 admitted 12 flags, windows 6 and 7
       allow 13``
   * - window select of port 12 reads port 13
     - ``window_per_port``
     - ``windows ascending: slice 6 admitted 30 flags, windows 14 and 15
       allow 29``
   * - window select of port 3 reads port 11
     - ``window_per_port``
     - ``windows ascending: port 3 admitted 7 flags with window 5,
       expected 4 to 6``
   * - ``window_open`` with ``<`` for ``<=`` (slice 6, port 1)
     - ``dr7_window_full``
     - ``DR-7: slice 6 admitted 31 flags, windows 16 and 16 allow 32``
   * - ``newest_blocks`` stuck at 0 (slice 5, port 0)
     - ``dr1_payload_gap``
     - ``slice 5 beat 1 of port 10 stream 4 seq 1: got 0000... expected ...``
   * - saturated ``request_drop_plus`` gives 0x2000 (slice 5, port 0)
     - ``mc3_write_over_ack``
     - ``mc3_write_over_ack offset 0: flag of port 10 stream 12 seq 0 not
       released within 100 cycles``
   * - ``pending_stream == s`` inverted for stream 11 (slice 0, port 1)
     - none
     - ``BENCH PASS`` (see below)

Survivors
~~~~~~~~~

Both levels were left with these survivors. None was proved, so each is a
reading of the RTL.

* ``pending_stream == s`` inverted for stream 11 (top). The payload write
  always lands before a pick that the mutant allows could read it, because
  the staged flag still blocks its stream through ``newest_blocks`` in the
  cycle of its second beat. What is left is a stream held for one extra
  cycle while another stream's payload write waits, which is a latency
  change within the stated limit of 12 cycles.
* ``!reset_n_q`` stuck at 0 in the link enable for slot 52 (top). The link
  then skips its reset load, but a link is read only after an append has
  written it (``pick_empties`` covers the append in the cycle that empties a
  list), so no output changes.
* ``header_port`` stuck at 0 in the header-write turn (top, control). Port 1
  then wins every tie for the header memory. Each port has at most one
  header every three cycles and the release read takes one cycle in three,
  so port 0's header still lands within two cycles and no flag head waits.
* ``ready_q`` stuck at 1 in the input buffer's head gate enable (top,
  control, new with ``319c50d``). The head entry is then also loaded while
  the port is disabled with an empty buffer, always as an invalid entry. The only
  output that shows it is ``tag_data`` while ``tag_valid`` is low, and the
  interface gives no value for that.
* ``written_valid`` stuck at 1 in the counter bank (slice). Every closed
  epoch is written through the close buffer before its first bank update, so
  a stale write-back register is never selected.
* ``flag_accept`` stuck at 1 in the link enable (slice, control). It
  rewrites the tail link of a stream whose list is not empty, and that link
  is rewritten again before it is read.

Before and after
~~~~~~~~~~~~~~~~

==========================================  =========  ========  ========
Run                                         Level      All       Control
==========================================  =========  ========  ========
bench of ``0303fc7``, earlier record        wou_slice  27 of 30  90%
bench of ``0303fc7``, earlier record        wou_top    22 of 30  75%
bench of ``d25fe38``, RTL of ``d25fe38``    wou_top    23 of 30  15 of 20
all-port cases, RTL of ``d25fe38``          wou_top    27 of 30  19 of 20
with ``stale_tails`` (writes only)          wou_top    28 of 30  19 of 20
with ``stale_tails`` (writes only)          wou_slice  27 of 30  18 of 20
final bench, RTL of ``319c50d``             wou_slice  29 of 30  19 of 20
final bench, RTL of ``319c50d``             wou_top    28 of 30  18 of 20
==========================================  =========  ========  ========

The top's run takes about 7 minutes and the slice's about 5. The bench's ten
runs took 32.8 s and 35.6 s together in two runs on the final tree, against
the bench budget of 40 s. Both were measured with the machine loaded by
other jobs (load average about 9). The count run takes most of the time
(19.3 s and 20.1 s there, and 13.6 s in an earlier run of this work on a
quieter machine), so you should expect the total to come near the budget on
a busy machine.

Earlier history
~~~~~~~~~~~~~~~

Before the first slice run, with no mutant on, seven of ten bench runs failed
on the RTL as Yosys reads it. Yosys wrote the counter bank's variable lane
slices as out-of-range shifts, which Verilator evaluated differently. The
lanes are now selected by constant slices (commit ``b460f9c``), and a
side-by-side run of the two forms agreed over 20,000 random cycles.
