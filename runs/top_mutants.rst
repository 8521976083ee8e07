Sign-off mutant check of the top
================================

Since the table builder fills its stage-2 entries at fixed positions
(09b62d8), the top's sign-off mutant check runs on the RTL as it writes
it out. It draws 30 mutants over all modules and 20 more in control
logic, runs every bench run of ``design.json`` on each, and asks for 26
of 30 and 14 of 20. Each mutant sits in one instance, for example one
lane of one group, so a run catches it only if it steers traffic through
that instance.

.. list-table::
   :header-rows: 1

   * - run
     - bench
     - all (bar 26)
     - control (bar 14)
     - verdict of the check
   * - M2
     - ten runs, RTL of 09b62d8
     - 25 of 30 (83.3%)
     - 15 of 20 (75.0%)
     - fails on the first bar
   * - M3
     - eleven runs with ``long_codes`` (d912547)
     - 26 of 30 (86.7%)
     - 15 of 20 (75.0%)
     - both bars pass

For M2 we have the check's table of mutants only. M3 is
``signoff run -j 4 signoff/dcmp.toml --only mutants`` (sign-off 1.6d)
from 06:44 to 07:05 UTC, 1,227 s. It drew the same 50 mutants as M2, and
every mutant came out as in M2 except number 24. The check ends::

    FAIL  mutants      2 of 3 items passed, 1227 s
            fail pending/*: nothing fails under the pending row dcmp:mutants: remove the row
            note: survivors were not tried for equivalence: the design has a loop or a cell that the prover cannot model

The bars themselves pass (``86.667 % (at least 85), 26 of 30 caught`` and
``75 % (at least 70), 15 of 20 caught`` in its report), so the pending
row is removed. The check names ``long_codes`` for 21 of the 26 catches
of the first draw, ``neighbours`` for 3 and ``workload`` and ``history``
for one each.

Mutant 24 and the long_codes run
--------------------------------

M2 gives mutant 24 as ``g_length[10].code_bits[1]`` held at 0 in pin A,
bit 5 of the table index sum in lane 3 of group 0 (global lane 3). That
name and that pin do not belong to the same sum. In the netlist that the
check writes, the switch sits on bit 5 of the sum that adds base register
14, which is window bit 6 and bit 5 of a 14-bit code. Yosys also names
that net ``code_bits[1]`` of length 10. The workload's Huffman codes stop
at 13 bits and no other case reaches 14, so no run ever used the sum.

The new case ``long_codes`` gives its dynamic blocks chosen code lengths.
Two blocks have complete sets with literal/length codes of 3 to 15 bits,
160 of them 10 bits, and each lane decodes every literal once, so lane 3
meets each of the first block's eight 14-bit codes, all with bit 5 set. A third block uses a sparse set
whose long codes start low in the code space, and a block of pairs uses
every length symbol and distance codes of 2 to 15 bits. The run passes on
the RTL in 3,969 cycles and about 4 s in the simulator.

Before M3, the run was seen to fail by hand on scratch copies of the RTL
with the mutation in lane 3 of group 0 only, and to pass on the RTL:

.. list-table::
   :header-rows: 1

   * - copy
     - ``long_codes``
     - ``workload``
   * - bit 5 of 14-bit codes held at 0 (the check's mutant)
     - fails, first at cycle 908: tile 0 beat 46 with ``...182a4140``
       for ``...322a4140``
     - passes, 12.29 bytes a cycle as on the RTL
   * - bit 5 of 10-bit codes held at 0 (the name as M2 gives it)
     - fails at cycle 766, tile 0 beat 5
     - fails at cycle 1378, tile 0 beat 345
   * - bit 1 of 10-bit codes held at 0
     - fails at cycle 798, tile 0 beat 6
     - fails at cycle 1378, tile 0 beat 345

The two readings of the 10-bit sum were caught by the workload already,
which is how we found that the check's mutant is the 14-bit one.

Survivors that stay
-------------------

Four mutants of the first draw survive M3. By our reading of the RTL
none of them changes what the ports show, apart from when beats appear.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why the ports do not show it
   * - 5
     - request network, owner 4: ``winner[2]`` inverted in the next
       priority mask
     - the next mask is wrong after every grant: source 3 drops out of
       it after source 0 or 1 wins, it is empty after source 2 wins, and
       after source k of 3 or more wins it holds sources 3 to k again and
       drops k+1. The arbiter still grants one message a cycle whenever a
       source asks, and each source's messages stay in order, so only the
       order among groups changes
   * - 25
     - reply network, group 7: ``priority_mask[4]`` held at 0
     - owner 4 is never in the mask, so it wins only when no other owner
       above the last winner asks and no owner below 4 asks. Still one reply a cycle,
       in order from each owner
   * - 11
     - symbol queue of group 6, lane 3: pop no longer gated by
       ``not_empty``
     - the copy engine pops a queue only when its head is valid, since
       ``take`` is built from lanes with ``symq_valid`` set, so the gate
       never acts
   * - 12
     - table copy of group 7, copy A: base bit 2 of distance length 1
       inverted when a swap copies the current set into the next
     - tile control swaps only a good set, and the builder writes all
       30 next registers for every set before it raises it, so the
       inverted copy is always overwritten before it can become current

The two crossbar mutants cost a little time and nothing else. On scratch
copies of the RTL with the mutant in that one arbiter only:

.. list-table::
   :header-rows: 1

   * - copy
     - ``workload``
     - ``history``
   * - RTL
     - 18,641 cycles, 12.29 bytes a cycle
     - 4,417 cycles
   * - mutant 5
     - 18,729 cycles, 12.23 bytes a cycle
     - 4,441 cycles
   * - mutant 25
     - 18,680 cycles, 12.27 bytes a cycle
     - 4,449 cycles

The specification gives the round-robin order but no rate or latency for
any case that would tell these orders apart, so no run catches them. A
check of exact cycle counts would only compare the design with itself.
The copies of mutant 11 (in all 32 symbol queues) and mutant 12 (in every
table copy) pass ``long_codes`` as well.

Bench time
----------

With ``long_codes`` the bench passes all eleven runs in sign-off's own
build (``--only bench``: ``14 of 14 items passed``, the runs 74 s in all,
``long_codes`` 2.4 s alone) and in our simulator (``make bench``:
``bench: 11 passed, 0 failed`` in 89 s on four threads). The check still
notes that the runs take more than the 40 s it asks for, as before.

What failed or did not run
--------------------------

- M3 needed about 22 GB for ten minutes, not the 7 GB we had expected. Two
  Yosys preparations for the equivalence proofs ran side by side at
  11.1 and 11.2 GB (``proofs/proof.log`` and ``spread.log``:
  ``MEM: 11241.64 MB peak``), while the bench runs took well under 1 GB.
  The proof itself then did not start (``Cannot find the model for
  subcircuit $mem_v2``), so no survivor was tried for equivalence, as in
  M2.
- The five survivors of the control draw (91, 95, 101, 106 and 107) were
  not looked at.
- The crossbar copies were run only on ``workload`` and ``history``, and
  the copies of mutants 11 and 12 only on ``long_codes``; M3 ran every
  run on the mutants themselves.
