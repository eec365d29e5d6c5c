Lane count from the placed tile
===============================

The tile was synthesized and placed at L = 2 and at L = 3 from the same RTL,
with ``LANES`` changed in a run-time copy of the package (``make sizing``).
Each run sized its own outline at 46% and ran placement and repair at the
slow and fast corners. Placed counts include scan flip-flops, SRAM hold
buffers and repair, and leave out taps and fill.

.. list-table::
   :header-rows: 1

   * - L
     - synthesized cells
     - placed cells
     - flip-flops
     - core (um)
     - placed utilization
     - SS WNS after repair
   * - 2
     - 21,483
     - 21,523
     - 3,660
     - 129.60 x 129.06
     - 46.2%
     - -0.5 ps
   * - 3
     - 26,975
     - 26,841
     - 3,844
     - 135.54 x 135.00
     - 46.1%
     - +0.1 ps

L = 2 places 477 cells under the 22,000 estimate and L = 3 places 4,841
over it, so L stays at 2. The estimate file (1,536 flip-flops with their
64:1 operand multiplexers per lane) is most of the tile at either value,
which is why the third lane adds only a quarter.

The head places at 20,931 cells against its first estimate of 18,000 (+16%).
The 16-beat LLR FIFO (1,354 flip-flops) and the LLR unit (659) are the largest
parts. The top holds about 26,000 cells of its own against a first estimate
of 9,000 (+190%): the four link front ends
carry three 129-bit skid stages each (3,108 flip-flops), the sequencer's
arrival records per buffer entry and tile take 1,092 flip-flops, and about
14,000 taps fill the mostly empty east part of the die, which the cell count
leaves out. The planned sizes in the specification's size table were
corrected from these counts (tile 22,000, head 21,000, top 25,000).

Not run: a routed count at either L. Figures rest on the SRAMs' typical-only
views with a 10% derate and are estimates.
