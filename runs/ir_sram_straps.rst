SRAM straps for the partitions' IR drop
=======================================

The first whole ``signoff run`` of the routed head (synthesized netlist of
11:01, routed database of the second back-end pass) passed every check that
it ran except ``ir``::

  FAIL  ir           0 of 2 items passed, 322 s
          fail drop/VDD: 0.56157 % (at most 0.5), 3.93 mV at u_table.u_sram.u_macro (47.8, 109.584)
          fail drop/VSS: 0.51629 % (at most 0.5), 3.61 mV at u_table.u_sram.u_macro (47.8, 109.2)

The head's SRAM (``fakeram7_128x64``, 16.7 x 21.6 um) has its supply pins as
east-west M4 rails 0.096 um wide. Only three of the core grid's M5 straps
cross them, 5.4 um apart, so the macro's current runs up to 2.7 um along
the thin M4 before it reaches a via. The worst point lies midway between two
straps.

The grid was rebuilt on copies of the routed database (``pdngen -ripup``,
then the changed grid) and only ``power`` and ``ir`` were run on them. These
databases are for the drop alone: their new straps were not checked against
the signal wires.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD drop
     - VSS drop
   * - as routed, core M5 every 5.4 um
     - 0.562%
     - 0.516%
   * - M6 straps twice as wide
     - 0.556%
     - 0.556%
   * - own M5 straps every 1.8 um over each SRAM
     - 0.260%
     - 0.298%

The SRAM grid in ``flow/common/pdn.tcl`` now has its own M5 straps every
1.8 um, joined to the core's M6, in both partitions. The change takes effect
from the floorplan, so the head and the tile must be placed and routed again
before the figure above stands for the real layout.
