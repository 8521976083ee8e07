First synthesis and cell counts
===============================

Both levels were counted at their first synthesis on the full RTL, slow
corner, with registers kept as the RTL names them. The plan's estimates
were 24,000 cells for the lane group and 19,000 for the top. Both levels
came out well above them, and no value of SYMQ_DEPTH brings the lane
group near its estimate, so the figures are recorded here and the plan's
budget rows now quote them (DR-11).

.. list-table:: Lane group, synthesis (cells)
   :header-rows: 1

   * - unit
     - first RTL, SYMQ_DEPTH 8, 512-byte window (22:37 build)
     - commit d4aaa77, SYMQ_DEPTH 4, 2048-byte window
   * - lane decoder (each of 4)
     - 2,998
     - 1,695
   * - table copy (each of 2)
     - 2,554
     - 3,620
   * - copy engine
     - 6,609 (unit run)
     - 13,317
   * - history unit
     - 4,343 (unit run)
     - 10,771
   * - port band and glue
     - 2,660
     - 4,705
   * - total
     - 37,304
     - 43,916
   * - registers
     - 9,627
     - 10,719

The registers explain most of it. Each table copy holds the limit and base
registers of both alphabets for the current and the next code set (about
1,560 flops a copy), each owner's write window holds 32 slots of 72 bits,
and the copy engine keeps 16 items in flight with eight reply slots and a
64-byte repeat buffer. Symbol queues of four entries instead of eight
save about 2,800 cells, and cost 0.17 bytes a cycle on the standard
workload, so SYMQ_DEPTH is 4, the smallest the specification accepts.

.. list-table:: Top, synthesis with the lane groups as black boxes (cells)
   :header-rows: 1

   * - unit
     - first RTL
     - after the area work (81f35af)
     - commit d6cd728
   * - refill router
     - 27,855
     - 24,510
     - 24,304
   * - history crossbar
     - 17,805
     - 15,427
     - 8,891
   * - table builder
     - 12,523
     - 12,725
     - 12,457
   * - prefix-sum unit
     - 10,234
     - 6,449
     - 6,970
   * - output packer and L2 stage
     - 7,300
     - 4,380
     - 4,438
   * - stream parser
     - 4,015
     - 3,288
     - 3,332
   * - tile control
     - 1,731
     - 1,740
     - 1,750
   * - glue in the top module
     - 3,887
     - 2,971
     - 10,333
   * - total
     - 85,350
     - 71,490
     - 72,475

The area work removed pipeline registers that carried fields they no longer
needed (the prefix-sum unit went from 3,609 to 458 registers), a second copy
of the router's FIFO heads, and the skid register, whose role the L2 stage's
output register and FIFO now share. The crossbar shrank when it lost its
output registers for latency. Sign-off's size check allows 1.5 times the
locked 38,000 cells, 57,000, so the top is still about 15,500 cells over it.
The table builder's nine-beat header buffer (2,304 flops) and the router's
report FIFOs (32 lanes of four 29-bit entries) are the largest parts the
specification asks for outright.
