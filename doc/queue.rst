Dump queue
==========

The dump queue keeps every dump record in SDRAM until the host has
acknowledged it, so a reboot of the flight computer loses no data. The SDRAM
holds one ring of 2,048 slots of 16 KiB, exactly 32 MiB. At 10 ms dumps the
ring holds 20.48 s of records.

Pointers
--------

Three 32-bit counters live in the system clock domain. A slot's index is its
counter modulo 2,048. The depth is the parameter ``QUEUE_SLOTS`` of
``ffts_top``, which only a simulation build sets smaller (a power of two),
and the ring and the space check below then use that depth in place of
2,048.

=======  ==================================================================
Pointer  Meaning
=======  ==================================================================
W        records committed since the run started
S        next record to send
A        records acknowledged by the host
=======  ==================================================================

The queue keeps ``A <= S <= W`` and ``W - A <= 2048`` at all times. Only a
system reset changes the run number and clears the pointers, and with them
the queue.

Producer
--------

At the start entry of a record the producer checks ``W - A < 2048``. If the
check passes, slot ``W`` is reserved and the record is written into it;
otherwise the whole record is dropped and the drop counter ``D`` counts it.
Space is checked at the record start and not at its end, so no word of a
record can be written into a slot that still holds an unacknowledged record.
``A`` only grows within a run, so a value read at the record start is safe.
The check is a register, made in the cycle before the start entry is taken,
and a commit in that cycle is counted into ``W``. A stale ``A`` can therefore
hold a record back by a cycle but never let one into a full queue.

While the record passes, the queue replaces three header words:

=====  ===================================================================
Word   Value written by the queue
=====  ===================================================================
2      run number ``R``
3      sequence number, the value of ``W`` for this slot
12     ``D``, the records dropped since the last stored record
=====  ===================================================================

At the end entry ``W`` advances and ``D`` returns to zero. An abort entry
discards the slot's contents and leaves ``W`` unchanged.

The sequence number is the write count ``W`` and not the dump number, so the
host's acknowledgements always name queue positions. The dump number of frame
control is carried in header word 4 for the host's information only.

Sender
------

While the link is up, ``S != W`` and ``S - A`` is below the window (register
``QUEUE_CONTROL``), the sender latches ``current = S``, reads the slot and
sends it as its datagrams. When the last datagram has been handed to the
transmitter, ``S`` becomes ``current + 1``. With acknowledgement disabled,
``A`` becomes ``current + 1`` at the same time.

Acknowledgement
---------------

The host acknowledges by writing the run number and then the sequence number
of the highest record it has received in order (``ACK_RUN``, then
``ACK_SEQUENCE``, in one burst write). The write of the sequence number
submits it. An acknowledgement is accepted only when acknowledgement is
enabled, its run equals ``R`` and ``A <= sequence < S``. Then ``A`` becomes
``sequence + 1``, which frees every slot up to it. Any other acknowledgement
is counted and ignored. It is answered without an error, because a late or
repeated acknowledgement is normal.

An acknowledgement of the record being sent (``sequence = current``) fails
the check until ``S`` has advanced and is ignored. The host repeats its
acknowledgement with its next datagram, so nothing is lost.

Rewind
------

If ``A`` has not advanced for ``ACK_TIMEOUT`` while ``S != A``, or when the
link goes down, ``S`` is set back to ``A`` (go-back-N). The host drops
duplicates by run and sequence number. The queue keeps the time-out limit in
a register of its own, so a new ``ACK_TIMEOUT`` applies from the second
cycle after the write.

Where requests meet
-------------------

===============================================  ==========================
Requests in the same cycle                       Outcome
===============================================  ==========================
rewind and an accepted acknowledgement           ``S`` takes the new ``A``
rewind and a send completion                     the rewind wins
rewind while a slot is being sent                the completion of that
                                                 send changes nothing
rewind and a completion with acknowledgement     ``S`` takes the ``A``
disabled                                         written by the completion
acknowledgement and a send completion            the check is made
                                                 again in the next cycle
                                                 against the new ``S``
acknowledgement checked while ``A`` or ``S``     the check is made
moves (an accepted acknowledgement or a          again in the next cycle
rewind)
record commit and an acknowledgement             independent
system reset and anything                        the reset wins, the queue
                                                 is empty
===============================================  ==========================

Run number
----------

The run number changes at each system reset and at each load of the image.
It is formed as ``{load_count[15:0], reset_count[15:0]}``. The load count is
kept in its own flash sector and advanced at each start of the image before
the first record is queued. The reset count is the number of system resets
since the load. A host that sees a new run number expects sequence 0 next,
and discards records of an older run.

Model checking
--------------

The protocol was checked with two Murphi models before its RTL was written,
run by ``make model`` with Rumur. Both use two slots, a window of two and four
records per run, the smallest size at which a full queue, a drop, a rewind
and an acknowledgement of a sent record can all occur together.

``queue_messages.m`` models the messages: producer, sender, a link that
loses, duplicates and reorders datagrams, a host that drops duplicates and
acknowledges in order, acknowledgements that are lost, repeated or late, link
loss and return, timeout rewind, and a system reset with a new run number.
An acknowledgement of the current run for a record never stored is an error.
It checks pointer order, that every slot in ``[A, W)`` holds its own record,
that the host receives records in order with their own data, and that from
every state the queue can still drain (a liveness property).

``queue_pipeline.m`` models the drain pipeline cycle by cycle. The sender
reads ``S`` and ``A``, reads a slot for two cycles and writes ``S`` in its
third, while acknowledgements (any sequence number), rewinds, link changes
and record starts and commits arrive in any cycle. It has exactly the
bypasses of the table above and no stalls. The RTL makes the range check of
an acknowledgement one cycle ahead and repeats it when ``A`` or ``S`` moved
in that cycle, which is the model's case of an acknowledgement that arrives
one cycle later. It checks pointer order, that the
slot being written is free, that the slot being read stays owned, that the
reader and writer never share a slot, and that no record is skipped.

========================  ============  ======================================
Run                       States        Result
========================  ============  ======================================
messages                  366,166       no error
pipeline                  2,478         no error
========================  ============  ======================================

Each model carries a planted fault behind a constant, and ``make model`` runs
it and fails unless the fault is found.

==========================  =================================================
Planted fault               Found as
==========================  =================================================
dump count as sequence      liveness violated: after a drop the host's
                            acknowledgements never match the pointers, so
                            the queue cannot drain until a system reset
rewind takes the old A      pointer order: with acknowledgement disabled, a
                            link loss in the cycle of a send completion
                            leaves ``S < A``
space checked at commit     a record is written into a slot that still holds
                            an unacknowledged record
==========================  =================================================

The counterexamples become directed tests of the queue RTL:
``queue_sequence_after_drop``, ``queue_rewind_at_completion`` and
``queue_full_at_record_start``.

What the models leave out: a record is one datagram (fragments are not
modelled), counters do not wrap (32-bit wrap needs 2\ :sup:`32` records), the
SDRAM timing and refresh, the window beyond two, and more than one system
reset. Every run finishes in a few seconds.
