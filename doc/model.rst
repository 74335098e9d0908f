==============================
Kythnos-CSEQ protocol models
==============================

Every read reserves its return cycle on a shared TSV return bus before it is
issued, so the reservation protocol between each ``chan_rsv_client`` and its
``top_rsv_sched`` decides whether data ever lands on the bus with the wrong
owner. We check it with two small Murphi models, run by Rumur, before relying
on the RTL. Both follow the specification sections *Column pipeline and read
reservations* and *Order between the two queues*, with the scheduler's
cycle-level choices from *Unit details*. ``make model`` builds and runs them
outside CI. It fails when a model reports an error or runs past five minutes,
and also when one of the faulty variants listed below does not show its
error.

Both models step in whole core_clk cycles. One rule firing is one clock edge,
and the host's choices for that edge are the rule's parameters. Time is kept
relative to the current cycle (wheel entries, R_prev, counters), so the state
space is finite. Fields that are not in use are undefined, which keeps idle
entries from multiplying states.

Message model
=============

``model/rsv_messages.m`` holds the column pipeline of one PC and the scheduler
of its bus. A second PC of the bus sends requests of its own (one that can go
at once, or one with the largest ``early``) with at most two waiting, so the
two PCs compete for the wheel. Between the client and the scheduler sit the
four registers that the grant timing names: the request register, the top's
input register, the grant register and the partition's input register.

The client dispatches, in host order, nothing, a write or a read in each cycle.
Each command has its bank's tRCD offset, either ready or far off. A read
requests with ``early`` and ``space`` as the specification gives them. A write
issues at the first cycle that its tRCD, tCCD and every older command allow,
and a granted read issues exactly d cycles after its grant reaches the
partition. Dispatch pauses for one cycle after every write.

The scheduler keeps per-PC input registers, queues with the ``early``
countdown, R_prev, the round-robin pointer and the wheel. It searches every
head, grants the first one in round-robin order that found a free entry,
marks and records in the same cycle, and drives the return select from the
wheel entry of the cycle about to start.

Checks, each an error in the model:

.. list-table::
   :header-rows: 1

   * - Check
     - How it is seen
   * - Unexpected message
     - A grant reaches the client with no read waiting, or a request reaches a
       full scheduler queue.
   * - Host order
     - A read becomes due while an older column command has not issued.
   * - tCCD and tRCD
     - A read issues less than tCCD after the previous column command of its
       PC, or before its bank's tRCD.
   * - Return owner
     - In every cycle the return select names the PC exactly when a read of
       that PC returns (slot pin plus RL), and names no PC otherwise.
   * - No double booking
     - A grant marks a wheel entry that is already taken.
   * - Delay range
     - Every grant carries d from 1 to the largest delay (a range type).
   * - Bookkeeping
     - The requests in the four registers and the queue always equal the
       client's ungranted reads.
   * - Bounded wait
     - A head request waits at most 5 cycles in the scheduler. A bound of 5
       fails and 6 passes, so 5 cycles is reached.

Wheel model
===========

``model/rsv_wheel.m`` is the scheduler alone, as the RTL holds it: the wheel
as a shift register indexed by issue delay, with booked entries carried down
to the return-select tap at entry −2 − RL, and R_prev as a delay counted down
and stopped. Three PCs of one bus send requests freely. PC 0 may have two
waiting, the others one each. Each grant is followed by a separate record of
its return cycle (the grant cycle plus 3 + d + RL), so that the return select
at the pins is compared with what the grants promised rather than with the
wheel itself.

Checks: return owner at the pins against the grants, no double booking, no two
returns of one PC in one cycle, no queue overflow, bookkeeping of the waiting
requests, a bounded wait of 5 cycles (5 fails, 6 passes) and Rumur's
``liveness`` property that every request can drain.

Sizes and run times
===================

The specification's sizes are scaled down so that collisions still happen
within a wheel of a few entries.

.. list-table:: Model sizes, with states and run times from run ``model2``
   :header-rows: 1

   * - Parameter
     - Specification
     - Message model
     - Wheel model
   * - PCs per bus
     - 4
     - 2 (one full client)
     - 3
   * - tCCD
     - 2 to 7
     - 3
     - 2
   * - RL
     - 4 to 20
     - 1
     - 1
   * - Bookable delays
     - 1 to 29 − RL
     - 1 to 3
     - 1 to 3
   * - Column pipeline, waiting reads
     - 8, 4
     - 3, 2
     - none
   * - Scheduler queue
     - 4
     - 2
     - 2 for PC 0, 1 for the others
   * - ``early`` limit
     - 31
     - 5
     - 6
   * - tRCD offsets offered
     - 2 to 63
     - 0 or 6
     - none
   * - States
     -
     - 617,230
     - 438,554
   * - Run time (2 threads)
     -
     - 45 s
     - 103 s

Both finish well inside five minutes. Larger settings were tried first, by
hand while the models were written. Two full clients with a pipeline of four
ran past five minutes at more than 15 million states, and three PCs with two
waiting reads each passed 4 million states without finishing, so both models
were cut to the sizes above. These trials are not rows of the run table and
were not repeated.

What the models leave out
=========================

* Row commands, refresh, power-down and slot arbitration against row
  commands. Column commands never wait for row commands, so they do not
  change the reservation timing.
* The order between the row and column queues. It is decided before dispatch
  and reaches the client only as the order of dispatched commands, which the
  host picks freely here.
* Clock crossings and the queues before dispatch. The host dispatches
  directly into the column pipeline.
* Register changes while reads are in flight (RL is fixed, as the
  specification requires).
* The second PC of the message model is a free request source. Its own
  column pipeline is not modeled, so its tCCD and host order are unchecked.
* Liveness in the message model is checked as the bounded wait only. Rumur's
  ``liveness`` property asks that a state where every request has drained can
  be reached from every state, which is weaker than eventual progress on every
  path. A bounded-wait invariant covers every path, so we use it in both
  models and add ``liveness`` only to the wheel model, where it runs in time.
* Long waits under sustained full load. The models' host may overload the bus
  at any time, yet the wait stays bounded at this size. Whether a PC can wait
  without bound at full size under overload, which the traffic envelope rules
  out, is not shown.

Decisions made for the models
=============================

The specification leaves a few points open, and the models take these
readings:

* ``early`` for a write W counts W's own tRCD and the writes between it and the
  read, not the previous read, whose cycle may not be known. The previous
  read is covered by R_prev + ``space``. Once the previous read has issued,
  the client raises its bound to that cycle plus tCCD for each write behind
  it, because the scheduler no longer knows of those writes once ``space``
  has saturated.
* A request in the input register is searched in the same cycle as the
  queued heads (the bypass). When the PC's queue is not empty, the new
  request goes behind it.
* When the PC picked by the round robin has no free entry, the next PC in
  round-robin order that has one is granted in the same cycle. The pointer
  moves only on a grant.
* A reservation without a read and a read without a reservation are both
  errors at the return select.

Counterexamples and specification changes
=========================================

Each counterexample below is a directed testbench case in ``tests/cases``.

Early above 31
--------------

With ``early`` held in five bits and saturated, a read whose bank's tRCD is
further off than 31 cycles was granted too soon. The model found a read
issued before tRCD (``read before tRCD``). The specification now
states that a read is not dispatched while its ``early`` would exceed 31,
which the model checks as ``EARLY_HOLD`` and which passes. Case:
``rsv_early_saturates.txt`` (tRCD 45, ACT and RD together).

Space above 31
--------------

``space`` saturated at 31 as first written, but a read can follow its PC's
previous read by up to eight column commands, so ``space`` reaches 8 tCCD (56
at tCCD 7). The model found the second read of R, W, R placed one cycle short
of tCCD behind the write (``read closer than tCCD to the previous column
command``). The first read was granted quickly, the write was ready, and only
the saturated ``space`` held the second read back. At full size this needs five
column commands at tCCD 7 or eight at tCCD 4. Case:
``rsv_space_saturates.txt``.

The specification now carries ``space`` in 6 bits (``rsv_req*_space``) and does
not dispatch a read while its ``space`` would exceed 63, so the field is exact
whenever it is sent. The RTL does not raise the bound when a read issues, as
the models do (*Decisions made for the models*). With an exact ``space`` the
existing bound needs no change: it covers each write's own tRCD and the writes
after it, and R\ :sub:`prev` + ``space`` covers the chain that starts at the
previous read, so together they give the cycle of the last write plus tCCD.

A run longer than 63 cycles (ten column commands at tCCD 7) can only happen
after the previous read has issued, because the pipeline holds 8. The RTL holds
such a read until its pipeline is empty and tCCD has passed since the last
column command, and then sends 63. By then the previous read lies more than 63
cycles back, so R\ :sub:`prev` has stopped and cannot bind, and nothing older
is left to wait for. The message model still uses the raised bound with
``space`` counted up to its pipeline depth. It never saturates there, but the
hold itself is not part of ``make model``.

R_prev stops too early
----------------------

With ``space`` widened, R_prev must not stop before the largest ``space``.
*Unit details* first stopped prev at a delay of −32, so a ``space`` of 56 would
ask for a delay of at least 24, above the largest bookable delay 29 − RL for RL
above 5, and the PC would never be granted again. The model with R_prev stopped
short of its largest ``space`` fails the bounded wait. The scheduler now stops
prev at −64, where no ``space`` up to 63 can reach entry 1. To keep the wider
sum out of the grant loop, the RTL adds prev and ``space`` in the cycle before
the search, for the queue head and for the input register. Case:
``rsv_prev_stop.txt`` (seven writes between two reads at tCCD 7).

Collisions
----------

``rsv_collide.txt`` puts four PCs of one bus on the same return cycles. It is
not a counterexample but the state that both models reach most often, and the
testbench checks it with its return-bus checker.

Failing variants
================

Each variant below is built by ``make model`` from the model with one
constant changed, and must show its error.

.. list-table::
   :header-rows: 1

   * - Model
     - Variant
     - Error shown
   * - Message
     - ``early`` saturates (specification as first written)
     - read before tRCD
   * - Message
     - ``space`` saturates at 5 (scaled 31)
     - read closer than tCCD to the previous column command
   * - Message
     - R_prev stops 3 cycles past
     - bounded wait
   * - Message
     - wait bound 5
     - bounded wait
   * - Message
     - grant at R_min without the free-entry search
     - return cycle booked twice
   * - Message
     - R_prev not recorded at a grant
     - tCCD or host order
   * - Wheel
     - wait bound 5
     - request waited too long
   * - Wheel
     - return select tapped one entry late
     - return owner
