The top's port clocks at the fast corner, and the layout C6a
============================================================

The specification (Clocks, reset, modes and test) bounds the clock
arrival of the top's registers that launch into a lane group's inputs or
capture its outputs: within 50 ps of the mean arrival at that group's
port registers, read on the flat design at both corners. Our own
port-clock check, which ``make signoff`` runs on the flat timing run's
arrivals, failed at the fast corner on C5a (FT5, runs/short_mends.rst):
up to +58.0 ps at FF in the crossbar's record network source registers,
+46.0 ps at SS. The top was laid out again with a clock tree of LVT
buffers (C6a, a54a5ff and 8fea440), and the check passes on it (FT6).

Cause
-----

C4a's databases and arrivals were not kept, so the change from C4a
(38.9 ps) to C5a is not measured; the cause below is read on C5a alone.

The top's tree is built at SS and balances each group's clock pin
against the spine's registers with the insertion delay of the group's
timing model. From the last buffer that both share, the spine's
registers are reached through the top's own buffers only, and the
group's port registers through a short branch to the group's pin and
then the group's own tree, which is of RVT buffers. A timing report of
the clock paths on S28's netlist and parasitics (read in the flow's
timer, not committed), with FT5's arrivals, gives for the worst
register and group 5:

.. list-table::
   :header-rows: 1

   * - part of the clock path
     - SS ps
     - FF ps
     - FF / SS
   * - shared buffer to ``u_crossbar.u_record.g_source[0].payload[2][34]``, SLVT buffers
     - 364.3
     - 247.0
     - 0.68
   * - shared buffer to ``u_group5/clk``, SLVT buffers
     - 78.3
     - 49.9
     - 0.64
   * - ``u_group5/clk`` to the mean of its port registers, the group's RVT tree
     - 282.6
     - 152.0
     - 0.54

Balanced at SS to within 4 ps, the two paths part by 45 ps at FF: the
SLVT buffers that stand for a group's insertion in the spine's branches
shrink less from SS to FF than the group's tree does. The offset grows
with the group's insertion. The tree was not changed by the repairs
after it: the clock buffers of C5a's tree stage and of its final
layout are the same cells in the same places but for one clock gate that
the routed repair gave its SLVT flavour and 21 small moves.

Trials and the mend
-------------------

Two trials on the same placement, read on the flow's own extraction of
the routed top (clock arrivals from the flow's timer against the port
registers' mean from FT5's arrivals, not committed):

.. list-table::
   :header-rows: 1

   * - tree buffers
     - worst offset SS
     - worst offset FF
     - routed repair, setup at SS
   * - RVT, as the group's tree
     - +63.9 ps (group 4)
     - +44.8 ps
     - -31.6 ps (``l2_ready`` into the L2 stage), -24.1 ps in the
       prefix-sum unit
   * - LVT (C6a)
     - +42.0 ps (group 4)
     - +47.6 ps (group 4)
     - +1.0 ps (``l2_ready`` into the L2 stage), +1.6 ps in the
       prefix-sum unit

The RVT tree scales as the group's does, but its trunk to the far
groups is slow: the spine's mean latency rose by about 175 ps, and the 5%
derates on the longer paths between branches cost the spine's paths
about 30 ps of setup, which the routed repair could not win back. Its
group pins also came 38 ps apart at SS. LVT buffers keep the trunk
nearly as fast as SLVT ones and narrow the gap at FF, so the top's tree
is now of LVT buffers (``clock_buffers`` in ``flow/dcmp/settings.tcl``).
A skew target on the group pins, which the tree builder can build,
moved the spine's registers by 27 and 122 ps in two trials at the tree
stage and left the pins as early as before, so it was dropped.

The routed repair on the LVT tree stopped on price at +1.0 ps against
the 10 ps that it keeps in hand; told that area counts for little
(tools/README.rst) it reached the same worst end and +1.6 ps in the
prefix-sum unit (C6a).

C6a and its runs
----------------

C6a is the top of C5's RTL with the LVT tree, the lane group C5 as it
was (its rebuilt final DEF and GDS are the same files that S37 signed
off). Global route ends at an overflow of 6,225 tracks, the router at no
violations; the routed repair reads setup +1.0 ps at SS and hold +9.9 ps
at FF. The picture dcmp_route.png is C6a's routed top after fill.

The top's timing on C6a (S42, ``--only slack,corners,electrical,
parasitics``, 112 minutes at ``-j 5``) passes::

  PASS  electrical   13 of 13 items passed, 6718 s
  PASS  parasitics   3 of 3 items passed, 6732 s
  PASS  slack        36 of 36 items passed, 6738 s
  PASS  corners      11 of 11 items passed, 6741 s
  figures: period_ns=1.111 setup_slack_ns=0.002414 hold_slack_ns=0.001444

Setup is +2.4 ps in the prefix-sum unit (+3.0 ps on C5a). Hold is
+1.4 ps at FF from ``l2_ready`` into the L2 stage's ``push_credit``,
where the flow read +9.9 ps (+10.0 ps on this path) with 10 ps kept in
hand. It passes, with less margin than C5a's +10.4 ps; the cause is read
below.

The hold margin at ``l2_ready``
-------------------------------

The path was read in S42's FF hold report and in the flow's report of
the routed repair (build/dcmp/reports/10_eco_hold.rpt, not committed).
The input's minimum delay of 0 counts from the clock at a reference
register of mean arrival (specification, Clocks, reset, modes and
test), and the launch has no reconvergence credit, since it starts at a
port. In ps, at FF:

.. list-table::
   :header-rows: 1

   * - part of the path
     - flow (routed repair)
     - sign-off (S42)
   * - reference register's clock, early
     - 426.5 (``u_crossbar.u_request.g_dest[1].priority_mask[0]``)
     - 436.1 (``u_router.g_report[18].control[2][0]``)
   * - data path from the port
     - 69.0
     - 68.9
   * - ``push_credit``'s clock, late
     - 472.9
     - 491.1
   * - uncertainty and library hold
     - 12.6
     - 12.5
   * - slack
     - +10.0
     - +1.4

``push_credit`` sits on a late leaf of the tree, 46 ps after the
reference in the flow and 55 ps after it at sign-off, and that skew is
what the path loses. Its clock path has 24 buffers, and sign-off reads
each of them about 1 ps slower (18.2 ps in all), as it does the trunk
buffers of the path in runs/port_defects.rst (The extraction
difference), where its extraction gave long wires 3 to 9% more
capacitance; these nets' capacitances were not compared. The mean moves
with the tree, so sign-off chooses a reference register 9.6 ps later,
which wins back about half. The data path is the same in both. No
change was made.

Flat timing of C6a with every group in place (FT6, from S42 and S37)
passes and the port-clock check on its arrivals passes at both
corners::

  mode   check         flat ps     tns ps  failing       own ps   flat-own
  func   setup  SS         2.4        0.0        0          2.4       -0.0
  func   hold   FF         2.2        0.0        0          1.4       +0.8
  shift  setup  SS      6992.7        0.0        0       7052.6      -59.9
  shift  hold   FF         2.2        0.0        0          1.4       +0.8
  FLAT TIMING PASS
  ...
  PORT CLOCK PASS: the top's registers on every group's ports within 50 ps of its mean

The worst offsets are +33.7 ps (group 4) and -33.0 ps (group 2) at SS and +41.3 ps at FF
(group 4, ``u_crossbar.u_reply.g_source[5].read_index[0]``), against
+46.0 and +58.0 ps on C5a. The row port_clock leaves signoff/pending.

The top's DRC on C6a (S43, 188 minutes at ``-j 6``) passes::

  PASS  drc          3 of 3 items passed, 11248 s
          note: the deck ran on 788 of the die's 3939 windows; --seed draws others

The netlist and layout checks (S46, 62 minutes at ``-j 3``) pass::

  PASS  structure    6 of 6 items passed, 233 s
  PASS  equiv        6 of 6 items passed, 524 s
  PASS  crossings    3 of 3 items passed, 1601 s
  PASS  gatesim      24 of 24 items passed, 1908 s
  PASS  placement    4 of 4 items passed, 1913 s
  PASS  grid         7 of 7 items passed, 2370 s
  PASS  macros       7 of 7 items passed, 2968 s
  PASS  rtl          7 of 7 items passed, 3168 s
  PASS  lvs          7 of 7 items passed, 3706 s

Its goals check gives no verdict (``ERROR goals``: the run measured no
``bench_out_bytes_per_cycle``), since the run had no bench; the goal
passed on C5a with the bench (S29).

The timing audit (S44, 244 minutes at ``-j 3``) and the routing check
(S45, 83 minutes at ``-j 3``) pass::

  PASS  exceptions   3 of 3 items passed, 14631 s
  PASS  clocks       10 of 10 items passed, 14631 s
  PASS  constrained  19 of 19 items passed, 14632 s
  PASS  sdc          20 of 20 items passed, 14632 s
  PASS  routing      5 of 5 items passed, 4985 s


The project's own checks on C6a's final layout pass: floorplan targets
(160 chains, the longest 902 flops), scan shift, reset X and the SLVT
share (top 18.1% of its own cells, 7.6% over the whole design). The
checks that the layout does not change ran first on C5a with the same
RTL (S29 to S31), and again on C6a in S48 below.

The whole sign-off runs on C6a
------------------------------

S47, the top's whole run (``signoff run -j 12 signoff/dcmp.toml
--record``), stopped 44 minutes in when the build disk filled: DRC could
not write a window (errno 28), and the extraction and every check that
reads it ended in error. The databases of the old partial runs S23a to
S46 were deleted, and the same command ran again as S48. S48 was
stopped unfinished after 239 minutes, at the end of a working session.
The checks that had ended::

  OPEN  size         1 of 2 items passed, 180 s
  PASS  structure    6 of 6 items passed, 210 s
  PASS  design       14 of 14 items passed, 215 s
  PASS  bench        15 of 15 items passed, 318 s
  PASS  equiv        6 of 6 items passed, 478 s
  PASS  coverage     3 of 3 items passed, 573 s
  PASS  crossings    3 of 3 items passed, 782 s
  PASS  placement    4 of 4 items passed, 1113 s
  PASS  gatesim      24 of 24 items passed, 1133 s
  PASS  mutants      2 of 2 items passed, 1463 s
  PASS  rtl          7 of 7 items passed, 2282 s
  PASS  lvs          7 of 7 items passed, 6736 s
  PASS  drc          3 of 3 items passed, 6892 s
  PASS  grid         7 of 7 items passed, 8895 s
  OPEN  power        0 of 1 items passed, 10024 s
  OPEN  ir           0 of 1 items passed, 10024 s
  PASS  macros       7 of 7 items passed, 10192 s
  PASS  electrical   13 of 13 items passed, 11773 s
  PASS  parasitics   3 of 3 items passed, 11790 s
  PASS  slack        36 of 36 items passed, 11799 s
  PASS  corners      11 of 11 items passed, 11801 s

Size is 86,147 cells as on C5a. The mutant check draws the same 50
mutants as S31 and lets the same nine through (26 of 30 and 15 of 20).
Setup is +2.4 ps at SS and hold +1.4 ps at FF in both modes, as in S42.
Power and drop stop on the command's SRAM entry again on version 1.6d
(``power.macro_mw: fakeram_256x64 must be a macro of the layout``), so
their tool: rows stand. The timing audit (exceptions, clocks,
constrained, sdc; its shift session was running and its functional one
had not started), routing (8 of about 22 tiles), levels, goals, faults
and record had not ended, and the run gives no verdict.

Here the run's large jobs run one at a time beside the small DRC
windows: its own process holds about 24 GB, and each timing session,
grid session or routing tile 6 to 12 GB more. The six timing sessions
took 15 to 29 minutes each, never two at once, and the audit's two
sessions took 69 and 64 minutes in S44. The whole run therefore takes
about seven hours here, more than a working session allows.

Our own static drop on C6a (I5, ``make ir-dcmp``, on S48's instance
powers and S37's group figures; estimates)::

  ir: total power 423.7 mW, of which 390.9 mW in hardened blocks
  net       drop mV   drop %  limit %
  VDD          3.32    0.474     2.00
  VSS          8.24    1.177     2.00
  levels added up: 1.177% here and 0.321% below, 1.498% of at most 3%
  IR DROP PASS

The top's own cells draw 32.8 mW (32.6 mW on C5a, I4).
