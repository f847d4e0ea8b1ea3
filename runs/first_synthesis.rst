First synthesis and the lane count
==================================

The whole RTL was synthesized at ss_100C_1v60 against the functional constraints, with registers kept as written
(so that the netlist pairs with the RTL register by register), once at each of two lane counts. The RTL was that of
commit 7d59466 with only the top-level ``LANES`` default changed. Counts are the synthesis tool's cell counts by
instance, buffers and ties included, before scan insertion.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, LANES = 4
     - Cells, LANES = 3
     - Plan estimate, LANES = 4
   * - beam FIFOs (8)
     - 11,470
     - 12,659
     - 6,800
   * - lanes with symbol writers
     - 29,029
     - 22,080
     - 26,800
   * - context engine and banks
     - 3,841
     - 2,325
     - 1,500
   * - hop scheduler and plan
     - 2,268
     - 2,200
     - 1,500
   * - AHB slave, bridge and registers
     - 3,268
     - 3,037
     - 1,200
   * - output arbiter and switch
     - 5,672
     - 4,953
     - 1,400
   * - top-level buffers, clock muxes, gates, synchronizers
     - 1,602
     - 745
     -
   * - total
     - 57,158
     - 48,006
     - 39,200

Both counts are well above the plan, which rested on 850 cells a beam FIFO and 1,400 for the switch and arbiter
together. A beam FIFO holds 16 entries of 21 bits and a 4-entry tag queue in flip-flops, with pin registers,
Gray pointers and a Gray overflow count, about 520 flip-flops each. The arbiter keeps a 16-entry descriptor queue
per lane, because a 512-word buffer holds 16 complete SF 6 symbols, and a five-beat stream and skid buffer.

The sizing rule takes the lane count whose first synthesis comes nearest 36,000 cells. Three lanes (48,006) is
nearer than four (57,158), so ``LANES`` is 3. The block then has seven SRAM macros (four context-bank macros and
three lane buffers), a delay line of 7 stages, and a processing capacity of 3 x 64/66 x 83.33 = 242 Msample/s.
The stream carries 73% of its capacity at full rate.

At LANES = 3 the synthesis estimate of the worst slack was -1.77 ns (ideal clocks, wires by fan-out), on the path
from the NCO phase register into the sine table's lookup register. Placed timing is recorded separately.
