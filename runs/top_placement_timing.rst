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

Register stage in the prefix-sum unit
-------------------------------------

On 4d060c3 the placed top missed by 3.1 ps (TNS -5.6 ps), with the chain
ports already free of outside delay. The two failing endpoints were in the
builder's entry select, and the prefix-sum paths from the router passed by
only 2.0 to 7.6 ps. We gave the prefix-sum unit the register stage
proposed above and then mended the builder paths that it uncovered.

Synthesis builds each stage's arithmetic from ripple adders and
comparators until the stage just meets its own estimate, so the stage that
holds the most arithmetic lands closest to the clock after placement.
With the whole group prefix in the first cycle, that stage missed by
19.6 ps::

    Startpoint: u_router.rb_mask[0]$_DFF_P_
    Endpoint:   u_prefix.summed_group[103]$_DFF_P_
    slack (VIOLATED)  -19.6

The first cycle now stops at the quad sums, and the second completes the
offsets before the checks. The builder decodes every entry of a slice
beside its prefix count and selects four one-hot, and it decides
over-subscription of the code-length code on the Kraft sum over all
lengths. Both builder changes were proven equal to the old logic with a
SAT check of the changed logic alone, and the router and builder
testbenches and all eight top bench runs pass as before.

.. list-table:: Placed top, slow corner (before on 4d060c3, after on fb400c1)
   :header-rows: 1

   * - path
     - before (ps)
     - after (ps)
     - after, repair buffers out of the edge group (ps)
   * - builder ``s2_mask`` to ``s3_entries``
     - -3.1
     - +19.1
     - +19.1
   * - builder ``cl_stream`` to ``cl_over_q``
     - above +7.6
     - +2.7
     - +2.7
   * - router to ``u_prefix.code_q``
     - +7.6
     - +9.1 (from ``summed_0123``)
     - +9.1
   * - router to ``u_prefix.tile_total``
     - +2.0
     - +76.2
     - +76.2
   * - router to the new ``u_prefix.summed_*``
     -
     - +34.1
     - +34.1
   * - ``u_l2.sent_total`` to ``u_packer.bytes_q``
     - above +7.6
     - -1403.3
     - +188.3
   * - WNS / TNS
     - -3.1 / -5.6
     - -1403.3 / -2802.5
     - +2.7 / 0
   * - worst hold
     - +24.4
     - +23.7
     - +23.7

Every logic path now meets, but the byte count from the L2 stage misses
by 1.4 ns after the change. Repair put one of its buffers
(``rebuffer10544``) into the ``u_packer.u_l2`` group, which is bound to
the east edge region, and legalization moved it 557 um to the edge, so
the wire runs east and back west::

    rebuffer10553/Y   (x 354 um)   560.9
    rebuffer10544/Y   (x 831 um)  1323.0
    u_packer._1590_/Y (x 199 um)  2393.0

The three runs on the new RTL moved cells 233 to 557 um in legalization,
against 86 um on the older netlist. When the repair buffers are taken out
of the edge groups between repair and detailed placement, the largest
move is 66 um and the top meets (last column). That step is now in the
placement script (653051c). Run P7 on that commit, with the 16-chain
groups and the RTL above, placed the top at WNS -14.3 ps and TNS -67.9 ps,
all of it on the builder's ``s2_mask`` to ``s3_entries`` paths, with hold
at +24.4 ps, inside the 5% of the period asked for at placement. Clock
tree, routing and sign-off timing of the top have not been run.
