=====================================
len01: packets with a wrong length
=====================================

The interface used to assume that a packet's payload length field equals its length less
40. A faulty header editor can break that, so the interface document now gives the outcome
(section Length errors): the packet is decided from the field, passed packets leave as sent,
fragments and reports follow the field with the missing bytes not specified, a walk that
needs a beat never sent is a broken chain, and the block never stalls, changes another
packet or repeats an identifier. The reference model follows it, and the ``errors`` run
gained 23 cases, each between consistent packets whose content, order and latency are
checked.

Frozen RTL
==========

On the RTL as frozen (commit 721ad5c), with the new bench:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case (field, bytes sent)
     - Result
   * - pass decisions, both ways; fragment 1,500 / 1,920; reports with a full quote; a broken
       chain at 1,500 / 2,560
     - pass
   * - fragment 1,500 / 320 (5 beats)
     - packets behind take 27 cycles, then ``s_axis`` takes no more beats
   * - fragment 9,000 / 120 (2 beats)
     - 151 cycles for the packet behind
   * - 1,500 / 70 and 1,500 / 80 with an extension header
     - ``byte 6 expected 00... seen 2c...``: the walk was cut short and U = 40 was used
   * - report 1,500 / 640 and 1,500 / 100
     - ``no report for packet 40 ... although a report slot was free``, and the consistent
       report behind is lost too
   * - 1,500 / 100 with a fragment header
     - ``PKT_FRAG read 12, expected 11``, ``DROP_FRAG_HDR read 8, expected 9``
   * - walks that need beat 2 of a 2-beat packet
     - fragmented with the previous packet's lane record instead of ``DROP_CHAIN``, then
       misaligned output
   * - bursts of 2-beat packets claiming 1,500 bytes on one tunnel, one bank, two banks and
       with reporting tunnels
     - latency 142 to 191 cycles, reports lost

Causes
======

- The fragmenter follows the descriptor, so after a short packet's last beat it went on
  without the buffer, but every one of those output beats took a unit off the owed count,
  which no input beat had added. The count wrapped below zero and admission closed for good.
- A report ended at the packet's ``tlast``, so a packet of fewer than 20 beats left the report
  generator waiting for the rest of its quote, which the next report then filled.
- The walker waited for a beat that never came, and the next first beat restarted it, so the
  short packet took the next packet's walk or a stale lane record.
- Lookups, write-backs, walks and extra-beat sums assumed that packets needing them are at
  least 21 beats apart. Short packets claiming 1,500 bytes came every 2 cycles.

Fix
===

The RTL changes (commit b3f17c8, 26 registers more):

- A report goes on to its 20 beats after an early ``tlast``, and an output beat that would
  have popped a beat past ``tlast`` is not counted as owed work.
- Ingress flags the last beat, and the walker ends a walk whose next header lies in a beat
  that never came as a broken chain.
- Ingress counts the beats of a packet whose field gives more than 1,280 bytes. When its
  ``tlast`` comes before the beats that the field gives, no first beat is taken in the next
  cycle, and none after that until the owed count is 0 and the fragmenter is idle.

With the fix, all 12 runs pass, ``errors`` included, with latency 9 and frag_cycles 25 as
before, and ``make window-sweep`` passes at 96 to 192 bytes.

Then, in the sign-off mutation run on the fixed RTL, one new survivor was the ingress's index
of the last beat that a field gives (``claimed_last[8]`` stuck at 0). Nine cases were added
that cut long fields short at 20,000, 40,000, 62,450 and 65,535 bytes, and that send 3,000-byte
fields one beat short, exactly and one beat over. Besides the latency of the packets behind,
the bench checks the hold: behind a packet cut short the next packet enters only after its
last output beat, and behind a consistent one before it. They kill that mutant, and each of
the 44 stuck-at faults on the bits of that index and of the beat count fails the run (a
sweep outside sign-off, with edited copies of the RTL).

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen RTL
     - Fixed RTL
   * - Cells from synthesis
     - 31,777
     - 32,045
   * - Registers
     - 11,041
     - 11,067
   * - ``errors`` run
     - fails, stall from the second case on
     - passes
   * - Coverage, lines and branches
     - 99.6%, 98.9%
     - 100%, 99.0%
   * - Mutants caught, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20

Surviving mutants
=================

Four drawn mutants survive. None of them can change a port under any input that the
interface allows, length errors included, for these reasons.

- ``frag_desc.sv:162`` (``walk_index[3]`` stuck at 1 in the entry compare) and
  ``frag_desc.sv:126`` (``walk_pending`` inverted in ``walk_write``) only stop a walk result
  from being stored in its descriptor entry. The head takes the walker's own output while its
  entry holds none, so the stored copy is read only if the walker has restarted on a later
  first beat before the packet's descriptor is taken. A packet that the walk can affect has
  a field over 1,280 bytes. If it is at least 21 beats long, the next first beat needs the
  owed count at 8 or less, which the packet's own beats keep above 8 until its descriptor is
  taken, with or without backpressure. If it ends early, the next first beat waits until the
  block is empty. In the bursts of the ``errors`` run the next first beat is taken only after
  the packet ahead has left.
- ``frag_table.sv:80`` (the compare in the forwarding of a write-back to a lookup two cycles
  behind, inverted) matters only when a write-back lands while a lookup sits in the table's
  first stage. Only packets with a field over 1,280 bytes look up, and by the same two rules
  a lookup comes at least 21 cycles after the one ahead or after the block has emptied, when
  the write-back is long done.
- ``frag_ingress.sv:102`` (the beat index wraps from 3 to 1 in place of holding at 3)
  relabels the fifth and later beats, so the fifth beat's decode overwrites that of beat 1
  and the sixth beat's that of beat 2. The walker reads a lane of a beat only in the three
  cycles after its decode, since it takes at most three steps and never steps back, and
  each overwrite comes at least three cycles after the decode that it replaces, because
  beats arrive one a cycle at most.
