Resolve bound: its conditions
=============================

The interface specification (Waves) bounds the time from a tile's last beat to the last
wave of the pass that ends it, and the plan (Wave builder) gives the same bound from the
hand-over. Tiles were found that break the bound with no wave wrong or lost: a match scan
that stalls, one credit left, and a beat that waits for its descriptor. These runs
decided the conditions that the two documents now state.

What was run
------------

The bench with ``runs/resolve-bound.patch`` applied to a copy of ``tb/``, on ``rtl/`` as
of this commit (unchanged since 41d00a1), with the gate and macro models, run by the
simulator as the Makefile's bench calls run it (``tools/``), at ``+period_ns=1``. The
patch adds two tests and a monitor of the wave builder's ``stall`` and of waves sent at
fewer than two credits. Each tile runs from rest and its bound is 64 cycles a scan and
30 more, held by the first wave of the last run of waves two cycles apart, as the bench's
``resolve_time`` part holds it.

- ``+test=probe +probe_tiles=600``, seeds 1 to 4: a tile of nine survivors in which four
  primitives share the quads of each of two runs of 16 blocks; a beat
  offered 1 to 100 cycles before its descriptor, alone and followed by a closing beat; an
  eight-primitive tile whose last primitive's beats wait; one wide primitive at each entry
  of a 16-survivor pass; then tiles from the bench's generators and tiles in which one to
  four primitives share the quads of runs of blocks, 600 with 32 credit slots, 200 with two
  and 100 with one, every credit back in the cycle after its wave.
- ``+test=probe2 +probe_tiles=1500``, seeds 1 to 4: 1,500 tiles back to back, each counted
  from the later of its last beat and the previous pass's last wave, with 32 credit slots.

Results
-------

.. list-table::
   :header-rows: 1

   * - Tiles
     - Seeds 1, 2, 3, 4: no stall, at least two credits at each send (over the bound)
     - Sends at one credit, no stall (over)
     - Stalled (over)
   * - 600 on 32 slots
     - 435 (0), 434 (0), 430 (0), 431 (0)
     - none
     - 165 (37), 166 (28), 170 (33), 169 (29)
   * - 200 on 2 slots
     - 146 (0), 147 (0), 145 (0), 148 (0)
     - none
     - 54 (11), 53 (9), 55 (10), 52 (13)
   * - 100 on 1 slot
     - none
     - 72 (53), 68 (53), 66 (49), 75 (64)
     - 28 (28), 32 (32), 34 (34), 25 (25)
   * - 1,500 back to back
     - 1,098 (0), 1,059 (0), 1,086 (0), 1,105 (0)
     - none
     - 402 (55), 441 (65), 414 (57), 395 (55)

Without a stall and with two or more credits at each send, the closest tile came 8 cycles
inside the bound (9 back to back). From the hand-over to the buffer's release, when the
last wave is in the FIFO, such passes took at most 23 cycles on top of their scans
(``+test=probe2``, all seeds), within the plan's 24. The tile of nine survivors on shared
quads sent its last wave 245 cycles after its last beat against 222, after 24 stall
cycles. The wide primitive at any of the eight entries gave 229 cycles against 222, with
its run of waves two cycles apart starting at 213.

What the runs decided
---------------------

- **Stalls.** Every stall cycle of ``+test=probe`` was a queue with no room for four more
  quads of the compared block (11,689 over the four seeds). In 561 of them the queue's
  other half still held quads of the scan before, in 9 its descriptor was not yet read, and
  in 1,999 the FIFO was full; the others came where the window's queues received quads
  faster than one wave a cycle. ``+test=probe2`` sent no wave at fewer than two credits. The
  end-of-scan waits (closed quads of the scan before, descriptors still being read) did not
  occur with credits back at once; the bench's ``resolve_stalled`` part reaches them on two
  slow credits. The specification therefore gives the queue's rule and the end-of-scan
  wait, with the shared quads and the full FIFO as examples, not the FIFO alone.
- **Credits.** The wave output reads a wave two cycles before sending it, and only while
  the count is above the waves on the port. With two slots, where the count falls to one
  between sends and is two at each send, no tile without a stall missed the bound; at one
  credit most did. The condition is two or more credits in each cycle that sends a wave
  and more than zero in the others.
- **A beat that waits for its descriptor.** Counted from the edge that takes the
  descriptor, a tile whose last beat waited resolved in 143 cycles, as a tile whose last
  beat and its descriptor are taken at one edge does, and in 144 where a closing beat
  followed the waiting beat, since the closing beat leaves D0 a cycle after it. The
  specification counts from the edge after the one that takes the descriptor.
- **The previous pass.** Back to back, 1,397 to 1,417 of the 1,500 tiles of each seed
  counted from the previous pass's last wave; none without a stall missed the bound.

Not done
--------

No proof: the bound rests on the design's construction and these simulations. The stimulus
is the bench's generators and the shared-quad tiles above; the bench's own tests are
unchanged, and ``runs/resolve-bound.patch`` is not part of ``make`` or CI.
