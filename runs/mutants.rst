Surviving mutants
=================

The mutant check of the second sign-off draw (``WINDOW`` = 9 at the time) passed its
bars but left five survivors. Each got a better test or a written reason; the bench
changes add scenarios to existing runs and change no check.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - 26
     - ``group_left[4]`` inverted in the window's fetch condition
     - caught by ``test=edge_cases``: a pass of 72 primitives whose survivors are
       64 to 71 makes the finder skip the fifth group, and the watchdog ends the run
   * - 27 (28 after the change back to 8)
     - ``count[3]`` stuck at 0 in a quad queue's room test
     - caught by ``test=edge_cases``: credits are held back until the wave FIFO is
       full, and window entry 5 grows to 13 quads, so the mutant overwrites a slot
       (``wave quads not in increasing order``)
   * - 102
     - the core reset no longer clears buffer 1's sample-valid bits
     - caught by ``test=core_reset``: with no credits the first pass cannot finish,
       so buffer 1 holds tags through a core reset, and the same tags then cover only
       part of every block
   * - 3 (new in the draw at 8)
     - ``whole_pass_empty`` stuck in the window's load count
     - caught by ``test=edge_cases``: a pass of more than ``WINDOW`` primitives with no
       survivor, then sixteen primitives with one sample each in block 0
   * - 10
     - one D3 clock gate's test enable inverted
     - survives. With ``scan_en`` low the gate is always open, so ``d3_word`` loads
       every cycle, but it is read only while ``d3_valid`` is set, when it holds the
       same value as in the correct design. Only shift mode on the stitched netlist
       could show it, and the RTL has no chains.
   * - 97
     - an idle tag macro's read enable follows the other buffer's reads
     - survives. The extra reads change only that macro's read-data register, which
       the wave builder selects only when that buffer is being resolved, after fresh
       reads.

With the new scenarios the mutant check (``--only mutants``, 4 minutes 43 seconds)
caught 29 of 30 mutants over all modules (96.7%) and 19 of 20 in control logic (95%);
10 and 97 are the survivors. The eleven runs take 1.3 s of simulation in all.

A reading of the flush test also found that its 256-primitive case gave a visible
quad to only four primitives, because the quad index passed to the mask function was
not reduced modulo four. The case now gives every primitive its quad, so the pass
before the 257th primitive has about 250 survivors as its comment says.
