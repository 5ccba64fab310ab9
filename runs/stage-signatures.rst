Stage signatures by stage
=========================

Each stage of the flow is redone when its signature changes. Until release 1.1 a
signature hashed the whole settings files, every constraint file and the make include
of the tools, so any edit there rebuilt a level from synthesis, and a fault trial copied
from a build older than such an edit rebuilt everything before it read its planted case.

A stage's signature now hashes its own script, ``flow/setup.tcl``, the level's
constraints, the command line that runs it, and a file of the settings that its scripts
read. ``flow/stage_settings.tcl`` writes that file for each stage: it reads the settings
files as the flow does, and writes one ``set`` line for every setting whose name appears
in the stage's scripts, rewriting the file only when its text changes. A script must
therefore name each setting in full; the power grid script, which built the strap
settings' names at run time, now names them.

Runs
----

All on a clean clone of d6bb1cc, with its own empty build folder:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make final``, then ``make eco grade-final``, from empty
     - the frozen and grade netlists and the final DEFs of the frozen, ECO and grade
       levels equal release 1.1's byte for byte (``cmp``)
   * - ``make final`` again, nothing changed
     - no stage ran
   * - ``filler_cells`` reordered in ``flow/settings.tcl``, then ``make final``
     - the fill and final stages ran and nothing else; the final DEF came out as
       before, so the stages after it did not run

A level's fault trials copy the signatures and the settings files with the build, so a
trial reruns only the stages whose inputs its planted case changes.

Not covered: a setting whose name a script builds at run time would be missed, and
nothing checks for such a name. The command line in a signature is make's expansion
of the tools' macro, so a change of the tools' versions is not seen.
