Mutation runs
=============

``signoff run --only mutants`` at both levels, commit ``0303fc7``.

=========  =============  ==============  ======
Level      All modules    Control logic   Result
=========  =============  ==============  ======
wou_slice  27 of 30, 90%   90%             pass
wou_top    22 of 30, 73%   75%             fail
=========  =============  ==============  ======

The first slice run caught 25 of 30. Its survivors got new bench cases:
``slot_list_reuse`` (a stream whose staging list is empty takes a flag while
its stale tail slot belongs to another stream's list), ``staging_full`` on an
even port, ``open_count_wide`` (more than 1,024 outstanding writes on every
stream of every port) and ``mc3_write_over_ack`` (a write and an
over-acknowledgment of one open epoch in the same lookup cycle). Each was
seen to fail on a copy of the RTL with that mutant applied by hand.

Three slice survivors are left. Two of them were argued to be equivalent, not
run: ``written_valid`` stuck at 1 in the counter bank (every closed epoch is
written through the close buffer before its first bank update, so a stale
write-back register is never selected), and ``flag_accept`` stuck at 1 in
the staging list's link enable (it rewrites the tail link of a stream whose
list is not empty, and that link is rewritten again before it is read). The
third, ``list_empty`` in the same enable on port 0, is killed by
``slot_list_reuse`` on a hand-mutated copy but survived in this run, which
was not looked into yet.

At the top each mutant sits in one slice instance and one port, and the new
cases run on one or two ports, so the same kinds survive there:

* ``next_enable`` of the staging list (slices 3, 5 and 6), the link
  registers' clock-gate enable
* the slot pool's free map and first-one finder (slices 1, 6 and 7)
* ``pending_stream`` in the drain tracker's staged test (slice 0, port 1,
  stream 11)
* the window register select in the configuration decoder (one port reads
  its neighbour's window)
* the hub's round-robin priority update, and the header-write turn in the
  release
* ``out_beat[1]`` stuck at 0 in the release beat select, which is
  equivalent (the select is only used at beats 0 and 1)

The fix is to run those directed cases on every port in parallel. This is
open and listed in signoff/pending.

Before the first slice run, with no mutant on, seven of ten bench runs failed
on the RTL as Yosys reads it. Yosys wrote the counter bank's variable lane
slices as out-of-range shifts, which Verilator evaluated differently. The
lanes are now selected by constant slices (commit ``b460f9c``), and a
side-by-side run of the two forms agreed over 20,000 random cycles.
