Top route
=========

We took both levels to GDS twice. The first time, on the RTL of ``ea44a80`` (runs R2 and
T1), the top needed four changes to the flow before it routed and met timing. The
second time, on the forwarding RTL of ``9f62205`` (run F1), the flow of ``240287d`` took
both levels through without a change but the routed repair's setup margin. Every run
used 8 threads. Slack is at SS for setup and at FF for hold, from each stage's report
with both corners loaded, and the routed stages read the extracted SPEF at each corner.

Views from the routed group
---------------------------

The views used to come from ``7_place.odb`` with ideal clocks, so their clock tree paths
were zero and the top's tree had nothing to balance the groups against.
``flow/views.tcl`` now reads ``11_final.odb``, the parasitics that the final stage
extracts (``11_final.spef``) and propagated clocks, one corner a session. The models
then carry the group's insertion delay, and each corner its own (R2):

.. list-table::
   :header-rows: 1

   * - corner
     - min / max clock tree path (ps)
     - ``er_done`` clock to output (ps)
   * - SS
     - 174 to 237 / 252 to 314
     - 468
   * - TT
     - 126 to 173 / 184 to 230
     - 323
   * - FF
     - 100 to 130 / 146 to 176
     - 240

The ranges run over the input slew at ``clk``. The abstract LEF is the same as before,
with M1 to M6 blocked over the whole group. ``VIEWS_FROM=7_place`` still writes views of
the placed group, and CI takes those for the top's early checks, so that CI does not
wait for the group's routing.

What the first top route showed
-------------------------------

The tree builder keeps the group pins on the clock net as sinks and balances them,
with the insertion delay of their model, against the spine's registers. The clock enters
at the west edge, so the far groups' pins must be reached a group's insertion delay
(about 260 ps at SS) ahead of the spine's registers. An RVT tree came to a mean register
latency of 904 ps, and the 5% derates on so long a tree cost every port path and every
path between branches. With SLVT buffers (``clock_buffers`` in
``flow/dcmp/settings.tcl``) the mean fell to 681 ps with the group pins at 425 ps, and
the setup TNS right after the tree from -11,615 to -3,691 ps. LVT buffers gave 773 ps and
-6,553 ps. Bigger RVT buffers, a longer buffer distance and another wire layer for the
estimate changed little or nothing.

At global route the repair buffered 41,013 nets into and over the groups against
crosstalk, which no limit of ours asks for, and took setup from -89 to -675 ps::

  [INFO RSZ-9972] Found 34193 net(s) into or over blocks that need sharper edges.
  [INFO RSZ-0038] Inserted 44939 buffers in 41013 nets.

The top's stages now turn that off (tools/README.rst). The same run had 17,000 cells in
the strip 25 um wide around the east edge of the parser's region. Legalization takes a region
as a fence: it pulled parser cells that repair had moved 200 um back to the region's
edge (``u_parser.word_total`` missed by 205.7 ps at placement), and pushed the buffers of
the west ports, and the hold buffers behind them, 60 um out into the spine, where global
route found its tightest area. The regions now go once global placement has used them,
and the largest legalization move fell from 200.6 um to 1.8 um.

The detailed router then found no access point on 4,564 group pins (``DRT-0073``),
because the groups stood exactly on the site grid, off the top's M3 and M5 tracks.
``place_macro`` without ``-exact`` moves each group by up to 72 nm onto the tracks.

Lastly the GDS held the groups as empty cells: KLayout takes a relative LEF path from
the DEF's folder, where it did not find the group's abstract. ``flow/gds.py`` now passes
full paths, and points the instances of the copies of the kit's cells that the group's
GDS brings (``NAME$1``) at the kit's own. The top's GDS then holds eight placements of a
``lane_group`` cell with the same instance count as the group's own GDS (1,119,648 in
T1, 1,717,716 in F1).

Lane group
----------

.. list-table::
   :header-rows: 1

   * - stage
     - R2 setup / hold (ps)
     - F1 setup / hold (ps)
   * - placement (ideal clocks, hold at SS)
     - +47.5 / +25.5
     - +54.2 / +22.2
   * - clock tree
     - +33.8 / +10.0
     - +30.3 / +9.9
   * - global route, first routes
     - -14.4 / +2.7
     - -5.5 / +5.0
   * - global route, after repair
     - +12.6 / +10.6
     - +18.7 / +10.1
   * - detailed route
     - +27.3 / -2.0
     - +28.6 / +6.9
   * - routed repair
     - +27.0 / +11.2
     - +27.3 / +12.1

Global route left 5 and 16 tracks over the adjusted capacity, every edge with free
tracks, and the router ended with no violation in both runs. R2 has 71,248 cells
besides taps and fillers on a die of 210.06 x 106.11 um, F1 101,600 on 241.38 x 121.77
um. R2 took 5 minutes from synthesis to GDS, F1 10.5 minutes beside two sign-off runs.

Top
---

.. list-table::
   :header-rows: 1

   * - stage
     - T1 setup / TNS / hold (ps)
     - F1 setup / TNS / hold (ps)
   * - placement (ideal clocks, hold at SS)
     - +28.7 / 0 / +24.4
     - -71.8 / -2,506.5 / +22.2
   * - clock tree
     - +2.1 / 0 / +10.0
     - -70.7 / -3,798.2 / +2.6
   * - global route, first routes
     - -48.9 / -164.7 / -10.8
     - -161.9 / -18,678.4 / -11.5
   * - global route, after repair
     - +6.6 / 0 / +10.1
     - -30.9 / -495.9 / +10.0
   * - detailed route
     - +11.4 / 0 / -2.7
     - -9.2 / -96.6 / +4.8
   * - routed repair
     - +11.6 / 0 / +11.2
     - +10.5 / 0 / +10.3

T1's worst paths after routing are the table builder's entry select (``s2_mask`` to
``s3_entries``, +11.6 ps), which placement had missed by 14.3 ps in run P7. In F1 the
builder's entry select misses at placement again (-71.8 ps), the prefix-sum unit's code
adders after the tree (-70.7 ps), and ``l2_ready`` into the L2 stage after the detailed
route (-9.2 ps). The routed repair first stopped at +0.3 ps (a group's reply into the
crossbar's priority mask), and flat timing of T1 across the hierarchy had read 3.4 ps
less than the flow (+8.2 against +11.6, commit ``665e145``), so the repair now aims at
10 ps in hand and reached +10.5 ps.

T1 has 117,371 cells besides taps, fillers and groups (14,716 hold buffers, 1,268 clock
buffers) on a die of 872.424 x 329.400 um, F1 143,201 (20,792 hold buffers, 1,324 clock
buffers) on 998.730 x 380.700 um. F1's top took 25 minutes from the group's views to
the GDS picture, beside two sign-off runs, and 4 minutes more for the repair with the
new margin.

On the routed wires of T1 at SS the top's 23,048 registers are clocked at 538 to 583 ps
(mean 560) and the group pins at 319 to 338 ps; the groups' models put their latest
register 257 to 261 ps behind the pin at those slews, so the groups' registers are
clocked with the spine's.

Spine
-----

The spine routes at 115 um (T1, DR-13) and at 135 um with the forwarding pins (F1, DR-22).
Global route ends with no gcell edge short of tracks, and what exceeds the adjusted
capacity lies at the central units:

.. list-table::
   :header-rows: 1

   * - x (um)
     - 0 to 400
     - 400 to 450
     - 450 to 500
     - 500 to 550
     - 550 to 600
     - 600 on
   * - T1 overflow (tracks)
     - 36
     - 1,265
     - 830
     - 241
     - 0
     - 0
   * - F1 overflow (tracks)
     - 17
     - 0
     - 1,839
     - 1,276
     - 810
     - 0

M4 and M6, the horizontal layers, carry 46 to 49% of their tracks over the whole die,
which is most of the spine's share. The detailed router began with 11,179 (T1) and
17,473 (F1) violations and had none left after eight passes. A lower spine would have no
reserve at the centre.

Sign-off
--------

On T1 we ran ``signoff run signoff/dcmp.toml --only timing,routing``. Its sessions run
one at a time at about ten minutes each, and we stopped it after three of six to free
memory for a full sign-off run beside it. Those three agree with the flow: hold +10.8 ps
in both modes at FF (the flow read +11.2), and at TT a largest register clock slew of
29.6 ps against the limit of 60, with register latencies of 417 to 448 ps. Setup at SS
and the routing check were not reached, and F1 has had no sign-off run of ours.

Not checked
-----------

ASAP7's LEF has no antenna rules, so the antenna repair after global route finds
nothing. Metal density is left to fill that no step inserts. IR drop was not computed.
The GDS was checked by instance counts only, without DRC or LVS.
