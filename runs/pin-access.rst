Pin access through the abstract
===============================

We placed the ECO level's abstract (``views/silvereye_hsr.lef``) in a small top and
routed to every signal pin, to see whether a top can reach the 904 pins. The top holds
the block and one ``BUFx2_ASAP7_75t_R`` for each signal pin, 4 to 10 um outside the
edge and level with its pin, so each net has two pins. The die leaves 25.344 um around
the block (a multiple of 0.576 um, the common pitch of M2 to M7), signals route on M2
to M7 with the kit's tracks, and there is no power grid, tap or timing. ``make
pin-access`` runs the trial at R0 and ``make pin-access-mx`` at MX, with the scripts in
``tests/pin_access/``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Orientation
     - Abstract
     - Pins off the top's tracks
     - Overflow
     - Router violations
     - Pins without access
     - Unrouted nets
   * - R0
     - ECO
     - none
     - 0
     - 16 at 15 pins
     - 0
     - 0
   * - R0
     - frozen
     - none
     - 0
     - 15 at 14 pins
     - 0
     - 0
   * - MX, origin y 25.014
     - ECO
     - 325 on M6 (8 nm)
     - 0
     - not routed
     - 42
     - not routed
   * - MX, origin y 25.344
     - ECO
     - 472 on M4 (6 nm), 325 on M6 (2 nm)
     - 0
     - not routed
     - 171
     - not routed

The router counted the pins without access at MX, and its log names only some of them
one by one, so ``make pin-access-mx`` reports at least 21 at origin y 25.014 and fails.

At R0 every net routes, and no routed shape reaches more than 58 nm inside the block
edge, well within the 2 um band where the abstract keeps the block's wiring. Of the 16
violations, 15 are spacing to the block's obstruction (4 on west M4, 6 on west M6, 2
on east M6, 3 on north M5) and one is a short on M7 between ``desc_data[23]`` and
``desc_data[39]``:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: net:n_desc_valid inst:u_block
   	bbox = (25.3440, 60.7920) - (25.4280, 60.8160) on Layer M4
   violation type: Short
   	srcs: net:n_desc_data_23 net:n_desc_data_39
   	bbox = (25.3440, 55.4130) - (25.3760, 56.4910) on Layer M7

Causes
------

- **The edge band is merged into wide obstructions.** The abstract writer grows the
  band's shapes until they merge, so every signal pin lies inside an obstruction on
  its own layer, and the technology LEF asks 72 nm from a shape wider than 24 nm (M4,
  M5) or 32 nm (M6, M7). The abstract has no ``DESIGNRULEWIDTH``. A straight wire along
  the pin's own track is clean, and every pin that the router reached with a via is
  among the 15.
- **The short is the top's own.** Both nets came down on the first M7 track of the top,
  which lies half inside the block edge, and overlap along it.
- **A mirror cannot keep the pins on the kit's tracks.** M4 tracks lie at 12 nm plus
  multiples of 48 nm and M6 tracks at 16 nm plus multiples of 64 nm. MX keeps M4 on its
  tracks only when twice the mirror line is 24 mod 48 nm, and M6 only when it is 32 mod
  64 nm, which cannot both hold. MY does the same to M5 and M7. Off-track M4 pins lose
  access widely, and off-track M6 pins on the east edge lose it where the block's M7
  obstruction ends within 9 nm of the pin.

Abstract written without growth
-------------------------------

An abstract written with ``-bloat_factor 0`` keeps the band's shapes one by one. The
router then ended with no violation at R0 and every net routed, with wires up to
0.2 um inside the block edge on M2 to M6.

The router sees only the abstract, so both routed tops were also merged with the
block's real GDS and the flow's KLayout deck was run on four 6 um strips across the
block edge, against the block alone in the same strips. That check was made once,
with scripts that are not in this repository.

.. list-table::
   :header-rows: 1

   * - Rule
     - Block alone
     - Default abstract, new
     - Abstract without growth, new
   * - M4.S.5, parallel run on adjacent tracks
     - 216
     - 26
     - 26
   * - M5.S.5
     - 76
     - 6
     - 14
   * - the other 66 rules
     - 22,238
     - 0
     - 0

Every new marker of the default abstract lies between two top wires outside the
block, so the 15 spacing flags against the merged obstruction do not appear as
markers on the real layout. The M7 short stays, since the deck does not see shorts.
With the abstract without growth, 5 of the new markers lie between a top wire and a
real block shape inside the west edge, on a rule that the router does not model and
that the block itself breaks 292 times in the strips. The deck leaves out wide-metal
spacing, end-of-line and corner rules.

We keep the default abstract in the hand-off set.

Not covered
-----------

- No power grid, so the M9 straps were not joined, and no timing.
- A ring of buffers is not a real floorplan, and a top with its own wiring at the block
  edges puts more pressure on the pins.
- MX stops at pin access, so it has no routed result, and R180 and MY were not placed.
- The merged check covered the edge strips only, and its scripts are not committed.
