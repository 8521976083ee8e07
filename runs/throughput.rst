Standard workload throughput
============================

The standard workload (bench run ``+test=workload``, eight tiles, 228,304
bytes) must sustain at least 12 output bytes a cycle. Every figure below is
the bench's ``FIGURE out_bytes_per_cycle`` from a Verilator run of that
commit's RTL.

The first complete RTL decoded the workload exactly but reached 3.39 bytes a
cycle. The refill router waited for reports in 87% of cycles and the lanes'
symbol queues were full 68% of the time, so the copy engines were the
bottleneck. A latency model of the workload's symbols (each copy waits until
its source bytes are visible at their owner, then pays a read round trip)
gave 3.4 bytes a cycle for an engine that takes its symbols strictly in
order, the same as the RTL. The engine blocked on every read that was parked
at an owner waiting for bytes that another group had not written yet. The
same model gave 17 to 22 bytes a cycle with eight copies in flight per
engine, reads still issued in symbol order.

The copy engine was reworked to hold up to 16 items in flight, each copy
formed as soon as its own source words are back (DR-16). The history unit now
answers a read a cycle earlier, and the crossbar drops its output register,
since every lane group input is registered at the group's port. That gave
7.35 bytes a cycle. The model, extended with the write window, then put the
limit on the window: producers stall at the retire pointer plus 512 bytes
while the oldest bytes are still in flight. A 2048-byte window (DR-17) gave
8.23, and 8.06 with the symbol queues cut to four entries, as the plan's
sizing rule asks for a lane group this far above its cell estimate.

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - cycles
     - bytes a cycle
   * - 2ff88fc
     - first complete RTL
     - 67,466
     - 3.39
   * - ad7d234
     - copies in flight
     - 50,275
     - 4.55
   * - 44ac8a6
     - history answers a cycle earlier
     - 48,974
     - 4.67
   * - 3b3e056
     - crossbar without output register, four credits
     - 34,054
     - 6.72
   * - 716f6e3
     - shorter write and reply paths
     - 31,135
     - 7.35
   * - 6f77878
     - 2048-byte window
     - 27,814
     - 8.23
   * - d4aaa77
     - symbol queues of four entries
     - about 28,300
     - 8.06
   * - 56d0057
     - 16 reply slots (4-bit tag), 4 reads an owner, 32 items
     - about 25,200
     - 9.07
   * - four reply credits
     - 4 reply credits an owner, reply queues of 4 in the crossbar
     - 22,679
     - 10.10
   * - source forwarding
     - forward records, redirects and pieces
     - 18,641
     - 12.29

Probes of that run showed the copy engine's ring full in about 60% of
cycles and reads held back in about half of all cycles, waiting for one of
the eight reply slots or for an owner that already held two of the
engine's reads. The read path was then widened (DR-18): 16 reply slots
behind a 4-bit tag, four reads an owner with owner queues of four, and 32
items in flight. That gave 9.07, at 58,141 cells in the lane group's
synthesis against 43,916. A sweep of those three sizes ran out at 9.35
bytes a cycle with 64 slots and 64 items.

The target is not met. About 25 of a read's 31 cycles are spent parked at
its owner, waiting for bytes that other groups have not written yet, so
what is left lies in how fast a copy that depends on another group's
output can be formed. Three reworks (copies in flight, the window, the read
path) each took a well-founded step and none reached 12; the figure stays
listed as open in signoff/pending.

The cycle model of the run record on copy chains put a second limit on the
owners' two reply credits, which let an owner answer only every other
cycle while the text tiles ask about 0.32 replies a cycle in bursts. Four
credits gave 10.10 bytes a cycle, as the model had predicted (10.08). The
rest of the gap lies in chains of copies (DR-19).

Source forwarding (plan, Source forwarding) then took the workload to
12.29 bytes a cycle, so the target is met. Every other bench run and
every unit testbench passes. The cycle model's ``redirect`` form had
predicted 12.30. The RTL differs from it in three details, which the
model's ``redirect-rtl`` configuration follows: the record queue holds
8 copies besides the one being sent, the read behind a first read that
was just served can be redirected only a cycle later, and a slot that a
piece completes counts as filled a cycle after the piece's reply. That
configuration gives 18,692 cycles, 12.21 bytes a cycle, 0.3% short of
the RTL.

A probe of the bench's workload run (not kept) counted the replies at
the copy engines. The model's counts for ``redirect-rtl`` are in the
last column.

.. list-table::
   :header-rows: 1

   * - event, all groups
     - RTL
     - model
   * - forward records sent
     - 21,063
     - 21,059
   * - first reads answered in full
     - 26,674
     -
   * - first reads redirected
     - 5,066
     - 8,995 redirects in all
   * - pieces answered with data
     - 5,576
     -
   * - pieces redirected again
     - 3,810
     -
   * - pieces that missed
     - 1,069
     - 1,194
   * - redirects refused for want of a second entry
     - 23
     - 65

The forwarding adds 3,299 flops to the lane group. Its synthesis
(``make synth-lane_group``) went from 59,835 cells and 13,351 registers
at the commit before to 85,247 cells and 16,650 registers, with the
clock met by 1 ps in the flow's estimate (the worst path is a lane's
table address, which forwarding does not touch). Sign-off's size check
(``--only size,design``) now fails: 84,956 cells against its bar of
72,000, where the group without forwarding passes it. The longest paths
are the owner's reply port (from the round-robin pointer through the
granted head to the slot's data and record) and the copy engine's piece
picker. An earlier run of the same RTL had a single owner path miss by
134 ps in the netlist timing. Reading each head's window slot from a
register kept with its answer, rather than through the queues and the
slot's record pointer, shortened that path.

Synthesized alone against the clock with no input or output delays,
the history unit grows from 15,962 to 29,079 cells and the copy engine
from 23,595 to 35,736. In the history unit about 6,600 cells are the
record lookups of the 17 requests that may take a redirect: an earlier
version came to 27,781 with them and 21,131 without.

The lane group as Yosys reads it, flattened and mapped to gates (not
kept), runs the workload in the same 18,641 cycles with every byte
exact.

The history crossbar, synthesized alone against the clock with no
input or output delays, grows from 20,016 cells and 7,080 registers to
27,106 and 9,568 with the record network and the wider requests and
replies. The top itself was not synthesized, since that needs the lane
group's views from a layout. Sign-off's bench check (``--only bench``)
passes all twelve items on the top, at 12.29 bytes a cycle, but its runs
now take 66 s of simulation in all, against the 36.2 s recorded at
commit cc087d3, which it notes will make the gate-level and mutant
checks slow.

Not checked: the layout, whose outline and spine were sized for the
group without forwarding, the scan chains at 16 of about 1,041 flops,
and every sign-off check but size and design.
