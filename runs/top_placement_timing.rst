Top placement timing
====================

The first placement of the top on the full RTL (``make place-dcmp`` at
commit d686df8, lane groups as hard macros from their placed views, ideal
clocks, slow corner, 5% OCV, 30 ps setup uncertainty) missed setup by
98 ps. Extra repair in the flow gained only about 7 ps, so every fix went
into the RTL.

The worst path ran from the L2 stage's transferred byte count at the east
edge across about 500 ps of spine wire into an adder in the packer::

    Startpoint: u_l2.sent_bytes[...]
    Endpoint:   u_packer.tile_bytes[...]
    slack (VIOLATED)  -98.1

The L2 stage now keeps each tile's byte count itself and sends a
registered total, which the packer only stores. The next paths were pure
logic: the prefix-sum unit added the round start, the group offset and the
lane offset before comparing with the tile size, and the table builder
decided over-subscription of the code-length code and changed state in
one cycle. The prefix-sum unit now compares each group offset with bounds
formed beside it, and the builder registers its verdict and acts on it in
the next cycle, which costs a bad header one cycle and a good one none.

.. list-table:: Placed top, slow corner (commits 42eda78, 1264548, 68a3f35)
   :header-rows: 1

   * - path
     - before (ps)
     - after (ps)
   * - ``u_l2.sent_bytes`` to ``u_packer.tile_bytes``
     - -98.1
     - removed; ``sent_total`` to ``bytes_q`` +305.6
   * - router ``rb_mask`` to ``u_prefix.code_q``
     - -46.5
     - +18.4
   * - ``u_prefix.short_q``
     - -18.9
     - +43.3
   * - builder ``cl_stream`` to ``buffer_state``
     - -23.2
     - +83.0
   * - WNS / TNS
     - -98.1 / -1,230
     - +6.0 / 0
   * - worst hold
     - +24.5
     - +24.5

The margin is thin. Three further restructurings of the round sums and
the builder's entry select each made synthesis miss the prefix-sum path by
100 to 220 ps and were not kept. A register stage between the round sums
and the compares would give the path a whole cycle, at about 960 flops
and one cycle more before round offsets reach the groups; it is not made
yet. Clock tree, routing and sign-off timing of the top have not been run.
