r03: M8 and M9 straps for static IR drop
=========================================

We estimated the static drop on the placed block with its clock tree, before routing, at the
typical corner. The power is the timer's vectorless estimate with every input switching in
half the cycles and the logic in a fifth of them, and each macro draws 3 mW in place of its
Liberty figure. Each rail is fed at the sign-off configuration's points on the M9 straps
under its own bumps. ``make flow-ir`` runs it (``flow/ir_drop.tcl``).

With the first grid, 1.6 um M8 and M9 straps of each net every 10 um, VSS dropped 2.34% at
the estimated load, against the 2.4% that stands for 3% at 1.25 times the load. The worst
pins were the request queue's regfiles, which draw 9 mW between two rows of bumps and stand
over a VDD bump, about 40 um from the nearest VSS bumps. With M8 and M9 taken as ideal the
drop fell to 1.0%, so the two top layers carried over half of it.

M9 has about 0.36 ohm a square, so wider straps pay most. The rules cap M8 and M9 wires at
2 um and ask 1 um beside wires over 1 um wide; 2 um straps 0.5 um apart passed the estimate
(1.45%) but left 208 spacing markers on M8 and M9 at detailed routing. The grid now has
1.5 um straps of each net every 5 um, 1 um apart, offset so that four straps of each net lie
under every 20 um bump whatever its net. The feed points in the sign-off configuration were
written again for these straps: three along each of the four straps under each bump.

.. list-table::
   :header-rows: 1

   * - M8 and M9 straps
     - estimated power (mW)
     - VDD drop
     - VSS drop
   * - 1.6 um every 10 um
     - 77
     - 1.83%
     - 2.34%
   * - 2.0 um every 10 um
     - 77
     - 1.66%
     - 2.08%
   * - 2.0 um every 5 um, 0.5 um apart (spacing markers)
     - 77
     - 1.25%
     - 1.45%
   * - 1.5 um every 5 um, 1 um apart
     - 86
     - 1.33%
     - 1.21%

The last row is the committed grid on the final placement, whose clock tree, scan enable
tree and hold buffers raise the estimate to 86 mW. The report reads::

    Net              : VDD
    Worstcase IR drop: 9.34e-03 V
    Percentage drop  : 1.33 %
    Net              : VSS
    Worstcase IR drop: 8.44e-03 V
    Percentage drop  : 1.21 %

Unchecked: the drop at the workload's own activity, which sign-off's ``ir`` check measures
on the routed block, and current density, which no limit asks for. The macros' 3 mW is the
specification's figure, not a model of theirs.
