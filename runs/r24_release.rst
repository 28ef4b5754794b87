r24: first release run of release 1.4, failed
=============================================

``make release`` ran from a clean checkout of ``99277f8`` with an empty build folder, on
the machine's fifteen CPUs, with no lock folder beside it (so ``lock`` was not
applicable). It rebuilt release 1.3 from the RTL, and the check before the edit passed:

.. code-block:: text

   release 1.3 DEF: build/flow/6_final.def is that of runs r20 and r21
   ends func FF: 168 under 3.5 ps
   ends shift FF: 168 under 3.5 ps

The edit, the final database and the views followed. ``7_1_eco_spares.def`` and
``6_final.def`` hash ``337ce50b...``, as r23's do, and the chain description and the
edit's record are byte for byte r23's. The own checks passed on the ECO's netlist and
layout, but the reset check on the patched RTL did not run, and sign-off failed:

.. code-block:: text

   make[2]: *** No rule to make target 'build/eco/src/rtl/cseg_pkg.sv', needed by 'build/eco/sim/xcheck_rtl.f'.  Stop.
   FAIL  design       2 of 4 items passed, 0 s
           fail files: 25 named files do not exist: build/eco/src/rtl/cseg_pkg.sv, ...
   SIGNOFF FAIL caledonia_seg-eco (not signed off): 16 passed; failed: design, bench, coverage, mutants, gatesim, size, equiv, rtl, macros, power, ir, goals, faults, record; not applicable: lock, antenna, rebuilt, levels

Cause: nothing in the ECO's build made the patched copy of the sources or its synthesis
(``build/eco/1_synth.v``, the equivalence reference). In r23 both were in the build folder
from the work before it. The copy's rule was also named after ``RTL_FILES``, which the
ECO's sign-off steps set to the copy itself, so the reset check found no rule for it.

Fix: the copy's file list comes from ``rtl/`` directly, and ``make eco`` (which
``make signoff`` builds first at the ECO's level) makes the copy and its synthesis. A
fresh clone then made both and passed the reset check on the copy. The layout and the
sign-off configuration do not change, so r23's record stands; the release run of the
fixed commit is r25.
