Two mends that fell short, and the layout C5
=============================================

Two of the mends in runs/port_defects.rst removed only part of their
cause. Lanes still lost lookups on literal tiles whose codes make every
lane ask for a word in the same round, and a history owner still let a
bank head lose its turn while its bank took a retire write. Both were
mended again (8efdb34 and 4c938cb), each with a case that fails before
the mend (aa32282), and both levels were laid out again from the
mended RTL (C5, and C5a with a tighter routed repair at the top), the
lane group inside its frozen outline.

Cases
-----

.. list-table::
   :header-rows: 1

   * - case
     - before the mend
     - after
   * - ``random_literals`` part of the ``repairs`` run: three tiles of
       32,768 random bytes, the fixed codes and then two dynamic blocks
     - 14.14 output bytes a cycle over tiles 1 and 2, below the bar of
       14.4
     - 15.90
   * - ``piece_turns`` scene of ``history_owner_tb``, every piece held
       to 15 other replies
     - 12 of 357 pieces over the bound, bank pieces up to 32 other
       replies
     - bank pieces at most 13, window pieces at most 14
   * - ``bank_turns`` scene of ``history_owner_tb``: a word retired
       every cycle, every piece naming a retired word
     - bank pieces up to 47 other replies
     - at most 14

In the dynamic tiles of ``random_literals`` all literal codes but one
have 8 bits, so every lane asks for a word in every fourth round, and
the frontier, which passes at most eight requests a cycle, takes four
cycles over each of those rounds. Five report credits and a symbol
queue of seven entries covered the loops with one cycle at the
frontier. Six credits alone, or SYMQ_DEPTH 8 alone, left the rate at
14.14 to 14.16; both together give 15.90, and the standard workload
stays at 12.44 (12.43 before).

The history owner's first form of the mend moved the round-robin
pointer back to a head that its bank's write held. That still let bank
pieces see up to 23 other replies in ``bank_turns``, because a reply
chosen while the pointer sat on the held head moved the pointer past
nothing. With the choice also waiting for the cycle of the write, every
serve moves the pointer past at least one head, and no piece waits for
more than 15 other replies. ``piece_turns`` alone passed both forms,
which is why ``bank_turns`` was added.

The twelve runs of the top testbench and the ten unit testbenches pass
on the mended RTL.

Layouts C5 and C5a
------------------

``make gds-lane_group views-lane_group gds-dcmp`` at 8 threads built
both levels from an empty build folder in 23 minutes (C5). The group
keeps the frozen core (241.920 x 120.960 um) and the pins of C4.

The top's timing run on C5 (S24, stopped once its func sessions had
written their reports) read two input port paths into the L2 stage
under zero at SS::

  -0.0046   rst_n to u_packer.u_l2.tile_sent[0]$_DFFE_PP_/D
  -0.0010   l2_ready to u_packer.u_l2.u_fifo.count[1]$_DFF_P_/D

The flow had read the second at +0.8 ps after its routed repair and the
first above +9.2 ps. An 18 ps hold buffer stood on the ``l2_ready``
trunk ahead of its input buffer, and another on ``rst_n``, both left by
the repair's removal of hold buffers because hold still needed them
somewhere on the net, and the repair's hold step could spend setup down
to zero. The routed repair now takes out every hold buffer on a path
within 10 ps of setup, repairs hold with the same 10 ps setup margin, so
that its buffers go only on branches with room, and gives registers fed
by the input ports 10 ps more setup margin (e3c4a10). Only the top's
repair changed (C5a); the group's repaired database is byte for byte
the same.

.. list-table::
   :header-rows: 1

   * - figure
     - C4 and C4a
     - C5 and C5a
   * - group cells from synthesis
     - 88,999
     - 87,865
   * - group setup and hold after the routed repair (flow)
     - +41.8 ps, +4.9 ps
     - +17.8 ps, +12.1 ps
   * - group overflow and DRC after routing
     - 483, 0
     - 118, 0
   * - top cells from synthesis
     - 85,827
     - 86,416
   * - top setup and hold after the routed repair (flow)
     - C4a: +9.9 ps, +11.9 ps
     - C5: +0.8 ps, +11.0 ps; C5a: +10.3 ps, +10.7 ps
   * - top overflow and DRC after routing
     - 4,741, 0
     - 5,130, 0

The group's worst setup path in the flow now runs inside the copy
engine (``item_base`` to ``step_low``).

No ECO script or patch is left outside the build: the routed repair
stage is part of the flow at both levels, and C5 and C5a use it as C4
and C4a did.

Sign-off on C5 and C5a
----------------------

The lane group's record run on C5 (S23a, ``--only size,placement,
routing,constrained,bench,slack --record``, 77 minutes at ``-j 6``)
passes those checks but size and writes runs/signoff.csv anew. The
group's power figure there is still S9's, since power was not among the
checks::

  OPEN  size         1 of 2 items passed, 80 s
          fail cells: 87355 cells (at most 72000), buffers and ties aside; 48000 planned
  PASS  slack        36 of 36 items passed, 849 s
  PASS  routing      5 of 5 items passed, 1308 s
  PASS  constrained  19 of 19 items passed, 4629 s
  figures: bench_out_bytes_per_cycle=12.44 synth_cells=87859 die_area_um2=30051 ... setup_slack_ns=0.02613 hold_slack_ns=0.011054

The group's first whole run on C5 (S25) was stopped by hand during its
timing sessions, together with S24, and reported an error on one of
them; it stands for nothing and was run again (S27).

The top's checks that read the RTL and the routed netlist ran on C5a
(S29, 53 minutes at ``-j 3``) and pass: lock, design, bench (twelve
runs, 87 s in all in sign-off's simulator, over its 40 s guide), equiv,
rtl, structure, crossings, placement, macros, grid, LVS and goals. Its
size (S30) is open at 86,147 cells against 57,000.

The group's whole run on C5 (S27, 113 minutes at ``-j 6``) ends FAIL on
its mutant check alone. The goal on the die area that holds the frozen
outline passes, and so does the record check on S23a's figures::

  FAIL  mutants      1 of 2 items passed, 5917 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       15 of 15 items passed, 0 s
  SIGNOFF FAIL lane_group (not signed off): 27 passed; failed: mutants; open: size; not applicable: frozen, antenna, rebuilt, levels, faults

The mutant set is drawn from the RTL, so it changed with the mends. Of
the eight survivors, six are the history unit's and copy engine's known
ones (verification plan, Surviving mutants of the lane group), and two
lie in the held heads: without the wait on a held head, which the
``bank_turns`` scene catches, and a void head flagged as held, which
no scene catches. The control draw passes at 17 of 20. Power is 48.9 mW
(estimate) and the drop 0.32% on VDD and 0.31% on VSS.

The top's timing on C5a (S28, 116 minutes at ``-j 6``) passes at every
corner and mode::

  PASS  slack        36 of 36 items passed, 6956 s
  figures: period_ns=1.111 setup_slack_ns=0.002975 hold_slack_ns=0.010438

The worst setup path now lies inside the prefix-sum unit
(``summed_first`` to ``code_q[29]``), which the flow read at +10.3 ps.
``l2_ready`` into the L2 FIFO's count reads +11.3 ps, and ``rst_n`` is
not among the five worst paths, the last of which reads +14.2 ps.

The top's checks on C5a's RTL and netlist (S29, and S31 for coverage,
gatesim and mutants, 43 minutes at ``-j 3``) pass. The mutant check
passes at 26 of 30 and 15 of 20; its survivors are the eight of S12a
and M4 and one more in the history owner's read queue, which only
delays an answer by a cycle (verification plan, Surviving mutants of
the top). The bench's runs took 87 s in sign-off's simulator. The
project's own scan shift, reset-X, SLVT share and floorplan checks pass
on the final layouts of both levels (each group chain 1,079 to 1,082
flops, the top's longest 902; channels 9.9 to 10.1 um). The top's
levels check (S33) reads S27's FAIL and stays open. Its power and drop
checks (S32, 35 minutes at ``-j 3``) stop again on the command's entry
for the SRAM, as in S16, so the ``tool:`` rows stay::

  OPEN  power        0 of 1 items passed, 2066 s
          error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero

Our own static drop was not run on C5a.

Not run on C5a: the top's DRC, its timing audit (sdc, exceptions,
clocks, constrained), flat timing and the port-clock check, for want of
time in the session. Its routing check (S34, ``-j 4``) was stopped
unfinished after 63 minutes, to end the session between runs.

The history owner bench and the rest of C5a's checks
-----------------------------------------------------

The lane group's mutant check runs the top bench, which judges bytes at
the chip's ports and cannot see the history owner's reply kinds, order
or timing. Four of S27's survivors lie there. A bench of the owner at
the lane group's own ports (``group_history_tb``, 043e423 and 9a22d03)
now runs as an extra bench of the group's sign-off and among the unit
benches. Each of its scenes was seen to fail on a copy of the history
unit with the mutation applied.

The group's whole run with it (S37, 129 minutes at ``-j 4``, same
layout C5 and RTL as S27) ends OPEN on its size alone, as the runs on C4
did::

  PASS  mutants      2 of 2 items passed, 7720 s
          note: all: 83.3% by the design's own bench alone, which is what binds at a release
  PASS  record       15 of 15 items passed, 0 s
  SIGNOFF OPEN lane_group (not signed off): 28 passed; open: size; not applicable: frozen, antenna, rebuilt, levels, faults

The check caught 27 of 30 and 18 of 20 there. One of its survivors,
``record_valid[33]``, was not kept when a record of another slot arrived,
and the records scene wrote and read one slot at a time. The scene now
fills every slot before it reads them (9a22d03), and the mutant check
alone on that bench (S41, 7 minutes at ``-j 5``) catches it too:

.. list-table::
   :header-rows: 1

   * - run
     - bench
     - all draw
     - control draw
   * - S27
     - top bench
     - 25 of 30 (83.3%)
     - 17 of 20 (85.0%)
   * - S37
     - top bench and the owner bench of 043e423
     - 27 of 30 (90.0%)
     - 18 of 20 (90.0%)
   * - S41
     - top bench and the owner bench of 9a22d03
     - 28 of 30 (93.3%)
     - 18 of 20 (90.0%)

The four survivors left are the known ones (verification plan,
Surviving mutants of the lane group). The top bench alone still catches
25 of 30, so a release run, which counts the design's own bench alone,
would fail the first bar. Power is 48.9 mW (estimate) and the drop
0.32% on VDD and 0.31% on VSS, as in S27.

The top's routing check on C5a passes (S36, 64 minutes at ``-j 4``).
The log of S34 shows the same PASS line at 3,773 s, written just before
that run was stopped, and no report. The top's DRC on C5a passes too
(S35, 179 minutes at ``-j 6``)::

  PASS  drc          3 of 3 items passed, 10732 s
          note: the deck ran on 788 of the die's 3939 windows; --seed draws others

Flat timing of C5a with every group in place (FT5, from S28 and S27)
passes and agrees with sign-off's own slack::

  mode   check         flat ps     tns ps  failing       own ps   flat-own
  func   setup  SS         2.9        0.0        0          3.0       -0.1
  func   hold   FF        10.4        0.0        0         10.4       -0.0
  FLAT TIMING PASS

The port-clock check on the same arrivals fails at the fast corner. At
SS the top's registers that face a group sit at most 46.0 ps after the
mean of the group's port registers, but at FF up to 58.0 ps, in the
record network's source registers of the crossbar, against the 50 ps to
which the trees are built. It passed at 38.9 ps on C4a. Groups 0, 2, 4,
5 and 6 have registers over the limit (9 to 3,220 of about 9,840)::

  fail: FF u_group5: 3220 of 9850 registers facing it over 50 ps, the worst +58.0 ps at u_crossbar.u_record.g_source[0].payload[2][34]$_DFF_P_/CLK
  PORT CLOCK FAIL

The check is a margin on the group's port budgets and not a timing
result: flat timing, which times those paths across both levels, passes
with hold +10.4 ps at FF. The top's tree was not changed for it, which
would need a new top layout, and the failure stays listed in the README.

Our own static drop on C5a (I4, on S32's instance powers and S37's
group figure) passes: 423.5 mW in all, 390.9 mW of it the eight groups,
and at the bump array the top drops 0.48% on VDD and 1.18% on VSS, so
the levels add up to 1.50% against 3% (estimates).

The top's timing audit on C5a (S38, 239 minutes at ``-j 4``, its func
and shift audits one after the other) passes::

  PASS  exceptions   3 of 3 items passed, 14333 s
  PASS  constrained  19 of 19 items passed, 14334 s
  PASS  clocks       10 of 10 items passed, 14335 s
  PASS  sdc          20 of 20 items passed, 14336 s

The top's levels check (S39) reads S37's OPEN and stays open. Its power
and drop checks, tried again on the same version 1.6d of the command
(S40, 38 minutes at ``-j 3``), stop on the SRAM entry as before, so the
``tool:`` rows stay::

  OPEN  power        0 of 1 items passed, 2286 s
          error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero
