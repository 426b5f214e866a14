Four-state reset check
======================

The check (``scripts/run_xcheck.sh``, bench ``tests/xcheck/wou_xcheck_tb.sv``)
resets the unit from an unknown state in Icarus and then drives real
traffic, so that every counter-bank, header and payload word that a release
reads has been written first. After 20 idle cycles it sends 21
configuration packets (PORT_ENABLE, all 16 EPOCH_WINDOW registers with the
clamped values 0, 1 and 17, and two unused addresses). Every port then sends
8 ordinary writes and 3 flags with both payload beats on two streams, and
each acknowledgment (count 1, merged in the hub where due together)
arrives about 16 cycles after its tag. Port 15 is disabled for about 28
cycles in the middle of its traffic. ``rel_ready`` is held low for at least
90 cycles and then driven at random. Idle senders drive X on ``req_data``,
``ack_data`` and ``cfg_data``.

Every control output (``req_ready``, ``tag_valid``, ``rel_valid``,
``ack_ready``, ``cfg_ready``) is sampled every cycle through the releases.
The bench also compares every tag and release beat with what was sent,
and fails unless every port returns its 11 tags, all 128 acknowledgments
and 21 packets are taken, and every slice releases its 6 flags with at
least one stalled cycle.

Result on the RTL of ``0c618a5``::

   XCHECK PASS after 227 cycles: 176 tags, 128 acknowledgments, 48 releases, no unknown control output

Bad inputs
----------

Each fault is planted in a copy of the RTL under ``build/xcheck``. The
earlier bench sent four cycles of ordinary writes and nothing else.

=================================================  ===================  ====================================
Planted fault                                      Earlier bench        This bench
=================================================  ===================  ====================================
port enables not reset                             FAIL                 FAIL, ``req_ready`` unknown in idle
release spacing counter not reset                  PASS (227 cycles)    FAIL, ``rel_valid`` unknown first,
                                                                        at the first release (466 samples)
close values never written to the counter bank     PASS (227 cycles)    FAIL, ``rel_valid``, ``req_ready``
                                                                        and ``tag_valid`` unknown together
=================================================  ===================  ====================================

The self-test takes about 40 s (four compiles and runs).

Limits of the check
-------------------

- An unreset port enable shows only in the idle window, because the bench's
  own PORT_ENABLE packet then overwrites it.
- Icarus takes the else branch of an ``if`` on an unknown, so the RTL can
  mask unknowns that gates would not. The check says nothing of a netlist.
- Not exercised: a reset in the middle of traffic, streams at or above
  ``STREAMS``, acknowledgments sent with a count above 1, and the timing of
  the ready outputs after reset, which the main bench covers.
- The ``drained`` bits of the drain tracker have no reset. They are written
  when their epoch closes and read only while the epoch is neither open nor
  the oldest, so no unknown reached an output here, but that gating alone
  keeps them hidden.
