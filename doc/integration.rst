Varkaus-DCMP integration notes
==============================

Varkaus-DCMP sits beside the storage DMA and writes decompressed tiles
into GPU memory through the L2 fabric. It is one hard macro, ``dcmp``,
with eight copies of the hardened partition ``lane_group`` inside.

Connections
-----------

.. list-table::
   :header-rows: 1

   * - interface
     - side
     - connects to
   * - ``in_``
     - west
     - the storage DMA's compressed stream, 256 bits, valid/ready
   * - ``st_``
     - west
     - the DMA scheduler's completion queue, one status a tile
   * - ``l2_``
     - east
     - the L2 fabric's write port, 256 bits with byte strobes
   * - ``clk``, ``rst_n``
     - west
     - the GPU fabric clock (900 MHz) and the reset controller's
       synchronous reset
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - west
     - the SoC's scan controller, 160 chains

The fabric port has no flop stage to spare: ``l2_ready`` may arrive as
late as 720 ps into the cycle and reaches only the skid stage at the
east edge. Every output of the block comes from a flop.

Clock, reset and test
---------------------

The block has one clock and no clock crossings. ``rst_n`` must be held
low for at least 8 cycles. The block stops accepting input at the first
edge that samples the reset low and is ready again within 8 cycles of
its release. In scan shift the clock runs at 100 MHz with ``scan_en``
high. The chains invert (the scan flops have an inverting output), so
the pattern generator must account for the polarity of each chain. In
functional mode the chain outputs carry no data and the SoC must not
sample them, since they are timed there only within the cycle.

Power
-----

The block takes VDD and VSS on an M8 and M9 mesh, which expects the
SoC's flip-chip bumps at a 50 um pitch per rail. The static drop inside
the block stays within 3% of the supply, 2% at the top and 1% in each
lane group. Each of the 48 SRAM macros draws 3 mW.

Hand-off views
--------------

``make views`` builds the hand-off set of each level from a clean
checkout into build/LEVEL/views: the GDS (LEVEL.gds), the abstract LEF
(LEVEL.lef), Liberty timing models at the slow, typical and fast
corners (LEVEL_slow.lib and so on), the routed netlist (LEVEL.v), its
SPEF (LEVEL.spef) and the SDC of each mode (LEVEL_func.sdc and
LEVEL_shift.sdc). The SDC views carry the port budgets resolved against
the level's own clock tree, as input and output delays referred to the
register nearest the mean clock arrival. The abstract LEF blocks every
layer that the level uses over its whole area. The timing models rest
on the SRAM's typical-only view, so their SRAM arcs are estimates.
