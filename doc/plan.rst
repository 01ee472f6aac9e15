=======================
Rems-FRAG specification
=======================

Rems-FRAG is the IPv6 outer fragmentation and path-MTU engine of one 400G
egress port. It sits between the egress header editor and the port MAC, and
the router has 32 copies of it. Every packet arrives with its outer IPv6
header already built and a 10-bit tunnel index. A packet that fits its
tunnel's path MTU passes unchanged. An oversize packet is cut into fragments
as RFC 8200, section 4.5 describes, or dropped and answered with an ICMPv6
Packet Too Big message (RFC 4443, section 3.2), as the tunnel's policy bit
selects.

The block is one flat level, ``rems_frag``, in the ASAP7 PDK at 1.125 GHz. It
moves one 512-bit beat per cycle. What is seen at its ports and registers, the
packet formats and the reset behaviour are specified in the Rems-FRAG
interface document, and what the chip must provide around the block in the
Rems-FRAG integration notes.

Targets
=======

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Target
   * - ``core_clk``
     - 889 ps (1.125 GHz) at SS, 0.63 V, 100 C. Setup uncertainty 27 ps,
       hold 8 ps.
   * - ``cfg_clk``
     - 1,778 ps, divided from ``core_clk`` at the chip top, in phase with it.
   * - Modes
     - Functional, and scan shift at 100 MHz, with full scan and clock gating.
   * - Throughput
     - One beat per cycle. A 1,500-byte packet cut for a 1,280-byte MTU
       leaves within 26 cycles.
   * - Latency
     - At most 10 cycles from first beat in to first beat out, without
       backpressure.
   * - Size
     - 42,709 instances and 14 SRAM macros as placed (32,045 cells from
       synthesis). The first estimate was about 48,000. See section RTL
       freeze.
   * - Utilization
     - 52% at the start.
   * - Vt mix
     - SLVT at most 25% of instances. LVT is free.
   * - Static IR drop
     - At most 3% of 0.7 V per rail at 1.25 times the workload's power.
   * - Routing
     - Signals on M1 to M7. M8 and M9 carry power only.

Function
========

Packet decisions
----------------

Each packet is judged once, on ingress, from its first beats, its tunnel's
table entry and the walker's result:

1. A packet of one beat is dropped (``DROP_RUNT``), whatever its payload
   length field gives. It reads no table entry, takes no identifier and holds
   no first beat behind it.
2. The effective MTU is the table's MTU, raised to 1,280 if it is lower, since
   1,280 is the IPv6 minimum link MTU (RFC 8200, section 5). The packet is
   oversize when 40 plus its payload length field exceeds the effective MTU.
3. A packet that is not oversize passes unchanged, whatever its chain holds.
4. An oversize packet on a tunnel whose policy bit is 1 is reported.
5. An oversize packet on a tunnel whose policy bit is 0 is fragmented, unless
   the walker met a fragment header (``DROP_FRAG_HDR``), a broken chain or an
   unfragmentable part beyond the header window (both ``DROP_CHAIN``).

No packet of 1,280 bytes or less can be oversize, since the effective MTU is
never below 1,280. The table is therefore looked up only for a packet longer
than 1,280 bytes, and a shorter packet passes without reading its tunnel's
entry. Each packet that could be oversize makes one lookup.

Every oversize packet on a fragmenting tunnel takes an identifier at the
oversize compare, before the walker's result is known. A packet that the
walker drops therefore also uses one. This keeps the write-back early and
costs nothing, since identifiers only need to differ.

Extension-chain walker
----------------------

The walker finds ``U``, the length of the unfragmentable part, by the rules of
RFC 8200, section 4.5. Extension headers lie on 8-byte boundaries. For a
header at offset ``o``, byte ``o`` is its next-header field and byte ``o + 1``
its length, and it is ``8 * (length + 1)`` bytes long. The first header type
is byte 6 of the IPv6 header. ``U`` starts at 40 with the next-header offset
``nh`` at 6, and the walker looks at one header type a cycle:

- Hop-by-hop (0) at offset 40 is counted in ``U``, and ``nh`` moves to it.
  Hop-by-hop anywhere else is a broken chain.
- A first destination-options header (60) is passed tentatively. It counts in
  ``U`` only if a routing header follows it. A second one ends the walk.
- A routing header (43) is counted in ``U`` together with any tentative
  destination-options header before it. ``nh`` moves to it, and the walk
  ends.
- A fragment header (44) drops the packet when it is the first header, or when
  it follows the hop-by-hop header, a first destination-options header or the
  routing header. The routing header's own next-header byte is read in the
  step that ends the walk.
- Any other type ends the walk, and ``U`` keeps its last counted value.
- A header that the walk must read, whose first 8 bytes lie beyond
  ``HDR_WINDOW_BYTES``, or a ``U`` beyond the window, is an overrun.

A fragment header, and a header whose type ends the walk, is known from the
next-header byte before it and is never read, so it may start at or past the
window edge or in a beat that was never sent. A ``U`` equal to
``HDR_WINDOW_BYTES`` is not an overrun.

With these rules no walk looks at more than three headers (0, 60, 43), and
it takes at most three steps. A fragment header further down the chain, after
a destination-options header that follows the routing header, is not looked
for, and such a packet is fragmented with the old fragment header in its
fragmentable part.

The rules are applied in walk order, and the first one that fails decides the
drop. A hop-by-hop header that overruns the window is a ``DROP_CHAIN`` even
when a fragment header follows it, since the walk stops at the overrun.

The steps need no adder. As each of the first beats arrives, the ingress
decodes every 8-byte lane of the header window from byte 40 on (lane ``i``
holds bytes ``8i`` to ``8i + 7``) into a record:

- the class of its byte ``8i``, read as a next-header value: hop-by-hop,
  destination options, routing, fragment or other
- the lane just past a header that starts there, ``i + 1 + byte (8i + 1)``
- whether that lane lies at or past the window edge, so the next header cannot
  be read
- whether the header itself ends past the window edge

The decode of each beat is registered behind one clock gate. A walker step is
then a select of the current lane's record, which gives the next header's
class and lane and the two window flags. ``U`` and ``nh`` are kept in lanes
and leave the walker as bytes.

.. list-table::
   :header-rows: 1
   :widths: 46 14 14 26

   * - Chain after the IPv6 header (sizes in bytes)
     - ``U``
     - ``nh``
     - Result
   * - TCP
     - 40
     - 6
     - fragmented
   * - destination options (96), TCP
     - 40
     - 6
     - fragmented
   * - hop-by-hop (24), routing (24), TCP
     - 88
     - 64
     - fragmented
   * - destination options (16), routing (24), IPv6
     - 80
     - 56
     - fragmented
   * - hop-by-hop (8), destination options (8), routing (24), destination
       options (8), TCP
     - 80
     - 56
     - fragmented
   * - hop-by-hop (88), routing (24), TCP
     - 152
     - 128
     - fragmented
   * - hop-by-hop (144), routing (16), TCP
     -
     -
     - overrun
   * - hop-by-hop (8), hop-by-hop (8)
     -
     -
     - broken chain
   * - hop-by-hop (8), fragment
     -
     -
     - fragment header
   * - routing (24), fragment
     -
     -
     - fragment header
   * - hop-by-hop (152), fragment
     -
     -
     - fragment header

Fragmentation
-------------

Every fragment but the last is ``L = floor(MTU / 8) * 8`` bytes long and
carries ``F = L - U - 8`` payload bytes. Since ``U + 8`` is a multiple of 8,
``F`` is one too, and the fragment length is known from the MTU alone at
edge 3. Only ``U`` waits for the walker. Each fragment repeats the
unfragmentable part with its payload length rewritten and the byte at ``nh``
set to 44, then the 8-byte fragment header, then its share of the payload. The
byte layout is in the Rems-FRAG interface document, section Fragments.

``F`` is at least 1,280 - 192 - 8 = 1,080 bytes, and the largest packet
(65,575 bytes) gives at most 61 fragments. An offset is always less than the
fragmentable length, at most 65,535 bytes, and fits the 13-bit field in units
of 8 bytes.

A 1,500-byte packet with ``U = 40`` at an MTU of 1,280 brings 24 beats and
leaves as 20 + 5 beats. The fragmenter stalls the input buffer read for the
repeated header bytes, and the two fragments take 25 cycles back to back.

Since ``U + 8`` and ``F`` are multiples of 8, the fragmenter moves whole
64-bit words. Output word ``i`` of fragment ``k`` is header word ``i`` below
``U / 8``, the fragment header at ``U / 8``, and input word
``i - 1 + k * F / 8`` above it. Each output beat is built in two steps:

- Payload extract. The last beat popped from the input buffer and the
  buffer's head form a pair of 16 words, and the beat takes 8 consecutive
  words of it, from word ``1 + s``. The shift ``s`` (0 to 7) changes only
  where a fragment starts. The result is registered.
- Header merge and lane mux. After that register, each of the 8 output words
  is chosen from the header window, the fragment header or the extracted
  payload, and goes straight into the egress port register.

The header window holds the first ``HDR_WINDOW_BYTES`` bytes of the packet in
flops. It is written while the first fragment's header beats go through, one
clock gate per 64-byte segment, and the byte at ``nh`` is rewritten to 44 as
it is captured, with its old value kept for the fragment header. The payload
length in bytes 4 and 5 comes from a register loaded at the start of each
fragment. Later fragments take their header words from the window and stall
the buffer read meanwhile. So the data path has one word shifter of 8
positions and a three-way select per word, in place of the two 512-bit
shifters of the first plan.

The fragmenter follows the descriptor, not ``tlast``, so a payload length
field that disagrees with the beats cannot move the framing of later packets.
When the descriptor ends first, the rest of the packet is read out and
dropped. When the input ends first, the fragments and the report go on to
their full length without reading the buffer, and those output beats are not
counted as owed work, since no input beat added them.

Reports
-------

When the policy bit selects a report, the fragmenter hands the packet's first
20 beats to the report unit and discards the rest. The two quote SRAMs form
one 512-bit row, and each row is written as the report beat that will be
sent: row ``r`` holds bytes 16 to 63 of captured beat ``r - 1`` and bytes 0
to 15 of beat ``r``, and row 0 holds the IPv6 and ICMPv6 headers. While the
rows are written, their 16-bit words are summed into the ICMPv6 checksum,
which is merged into beat 0 as it is sent. The sum takes the quoted bytes only
(all of beats 0 to 18 and the first 16 bytes of beat 19), together with the
pseudo-header, type, code and MTU. The summing tree is pipelined for the core
clock.

The 64 rows hold two report slots, rows 0 to 19 and rows 32 to 51. Both SRAMs
are written in a capture cycle and read in a send cycle, and capture has
priority, so a report being sent pauses while the next quote is captured.
Reports are sent in capture order. A reporting packet that finds both slots in
use is dropped and counted. The report's byte layout and checksum are in the
Rems-FRAG interface document, section Packet Too Big report.

Each report holds the SRAM port for 40 cycles, 20 to capture and 20 to send,
so the unit sustains at most one report every 40 cycles, whatever the report
stream does. Three back-to-back 1,500-byte reporting packets (24 beats each)
show the limit. The second capture pauses the first send, so both slots are
still in use when the third packet arrives, and it is dropped. With reporting
1,500-byte packets back to back, simulation of the RTL sends 4 reports for
every 7 packets, one every 42 cycles on average, or about 27 million reports
per second. The workload, with every fourth packet reporting, offers about
one report every 100 cycles and loses none. Release 3.1 sends at most one
beat every two cycles while the report stream's register is full, and one
report for every two such packets, one every 48 cycles (section Macro read
ports). Release 4.0 sends at full rate again, with release 3.0's figures
(section Release 4.0).

Report rate limit
-----------------

From release 1.1 the block limits the rate of the Packet Too Big messages
that it originates, as RFC 4443, section 2.4 (f) requires, with a token
bucket. Release 1.0 sent a report for every oversize packet on a reporting
tunnel that found a free slot, up to about 27 million a second. The limit is
set by the register ``RPT_LIMIT`` (Rems-FRAG interface document, section
Registers), and its reset value turns it off, so software written for
release 1.0 sees no change.

- ``INTERVAL`` is the number of ``core_clk`` cycles between tokens, 1 to
  16,777,215, so the rate is 1.125e9 / ``INTERVAL`` reports a second at
  1.125 GHz: 1,125 gives 1,000,000 a second, 11,250,000 gives 100, and the
  largest value 67. An ``INTERVAL`` of 0 acts as 1.
- ``BURST`` is the size of the bucket, 0 to 15 reports. A bucket of 0 holds
  no token, so the limit then withholds every report.
- ``ENABLE`` turns the limit on.

The bucket sits in the new unit ``frag_rate_limit`` on ``core_clk``, beside
the fragmenter, which judges each reporting packet when its descriptor is
loaded at the head of the input buffer. The unit samples ``RPT_LIMIT`` into
a core-domain register in every cycle, and keeps a copy of the sample, the
token count (0 to ``BURST``) and a 24-bit timer that counts down the cycles
to the next token. The sample stage keeps the wide compare and its loads off
the path from the register domain. In each cycle:

- A reporting packet judged in the cycle is dropped without a report and
  counted in ``DROP_RPT_BUSY`` if both report slots are in use. The slots are
  judged first, and such a packet spends no token.
- Otherwise, with the limit on and no token in the bucket, it is dropped
  without a report and counted in the new counter ``DROP_RPT_LIMIT``. It
  spends nothing.
- Otherwise its report is sent, and with the limit on it spends one token.
- The decision sees the bucket as it stood at the start of the cycle. The
  timer runs out every ``INTERVAL`` cycles, counted from the refill, and
  then adds a token, which counts from the next cycle. A token that finds the
  bucket full is lost, so the new count is the smaller of the count plus
  the added token and ``BURST``, less the token spent. A token added and one
  spent in the same cycle therefore cancel, unless the bucket was full.
- When the copy differs from the sample, it takes the new value at the end
  of the cycle, the bucket is filled to the new ``BURST`` and the timer
  restarts. A packet judged in that cycle is judged by the old copy
  and the old count, and a token that it spends comes out of the old bucket,
  not the refilled one. A write that leaves the register as it was changes
  nothing.
- While the limit is off, no token is spent. Turning it on is a change, so
  the bucket starts full.

A core reset clears the copy, the count, the timer and the counters. In the
second cycle after it the copy differs from the sample unless the register
is 0, so the bucket is filled to ``BURST`` before any packet can be judged.
A register reset returns
``RPT_LIMIT`` to 0. The sample and the copy follow it as for any change, so the limit is
off and the bucket empty, and the first write after the reset that changes
the register fills the bucket again. While the register domain is in reset,
reports are sent as in release 1.0, limited only by the slots. Only
``DROP_RPT_LIMIT`` keeps its count through a register reset. It is 32 bits
and wraps, as every counter does. The timer cannot wrap, since it restarts at
every token and every change.

The report unit itself sustains one report every 40 cycles at most (section
Reports), about 28 million a second, in release 3.1 one every 48 and from
release 4.0 one every 40 again, so a limit only matters below that rate.
The largest rate that the requirement asks for, 1,000,000 a second, is an
``INTERVAL`` of 1,125. The workload offers about one report every 100 cycles,
so an ``INTERVAL`` of 50 with a ``BURST`` of 8 withholds none of them.

Tunnel table
------------

The table holds 1,024 entries of ``{policy, mtu[13:0], next_id[31:0]}``, one
64-bit word each, in four 256x64 single-port SRAMs banked by index bits 9 and
8. The macro has no write mask, and a write replaces the whole word. Each
bank's port serves, in order of priority:

- the lookup, one for each packet longer than 1,280 bytes
- the identifier write-back, the identifier plus one, for every oversize
  packet on a fragmenting tunnel
- AXI4-Lite accesses

Each lookup fills a write-back slot with the word it read and the identifier
plus one. For a fragmented packet the slot is written to the SRAM in the cycle
after the decision (edge 4), before the packet's first beat can leave at
edge 7. A packet longer than 1,280 bytes has at least 21 beats, so the
write-back is in the SRAM long before the next lookup. The slot still
forwards its word to a lookup of the same entry that comes sooner, which only
a packet whose payload length field is wrong can cause.

AXI4-Lite accesses are made in the core domain. Both kinds of write are
read-modify-writes, because the word is written whole, and every access waits
while a lookup of its entry is in flight. The lookup's write-back then takes
the bank first, so a write-back never lands on top of a newer AXI4-Lite
write and never restores old fields. A {policy, MTU} write whose entry is
written back between its read and its write reads the entry again, so it
keeps the advanced identifier. An identifier write simply lands after the
write-back and wins. The outcomes seen by software are in the Rems-FRAG
interface document, section Requests that meet.

Units
=====

One module per file. SRAMs, clock gates, the clock mux and the reset
synchronizers sit behind wrappers.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Unit
     - Clock
     - Job
   * - ``frag_ingress``
     - core
     - Port register, first-beat capture, payload length and tunnel index,
       lane decode of next-header and length bytes, admission of first beats.
   * - ``frag_table``
     - core
     - Tunnel table, lookup, write-back with forwarding, AXI4-Lite accesses.
   * - ``frag_walker``
     - core
     - Extension-chain walk, one header a step.
   * - ``frag_desc``
     - core
     - Oversize compare, decision, extra output beats of a fragmented
       packet, 16-entry descriptor queue in flops.
   * - ``frag_fifo``
     - core
     - Input buffer, one 64 x 512 FIFO of eight 64x64 two-port SRAMs, with
       each beat's last flag and byte count in flops.
   * - ``frag_fragmenter``
     - core
     - Header window (``HDR_WINDOW_BYTES`` of flops), header rewrite, fragment
       header, payload extract (word shifter), header merge and lane mux.
   * - ``frag_report``
     - core
     - Quote capture, checksum, Packet Too Big header, report stream.
   * - ``frag_rate_limit``
     - core
     - Token bucket of the report rate limit, from release 1.1.
   * - ``frag_egress``
     - core
     - Egress skid buffer and port register.
   * - ``frag_regs``
     - cfg
     - AXI4-Lite slave, control registers, counters (on ``core_clk``), table
       access.
   * - ``frag_clkrst``
     - both
     - Test clock mux of the register domain, reset synchronizers.

Pipeline and latency
====================

All per-packet decisions are made on ingress, while the beats go into the
input buffer. The descriptor (decision, ``U``, ``nh``, fragment length,
identifier and MTU) waits in the descriptor queue until the fragmenter reads
that packet from the head of the buffer. Edges are counted from the handshake
of a packet's first input beat (edge 0).

.. list-table::
   :header-rows: 1
   :widths: 7 39 27 27

   * - Edge
     - Per-packet pipeline
     - Passed packet
     - Fragmented packet, longest walk
   * - 0
     - Beat 0 in the port register.
     -
     -
   * - 1
     - Table address to the SRAM, lane decode of beat 0, walker loaded with
       the first header's class.
     - Beat 0 written to the buffer.
     - Beat 0 written to the buffer.
   * - 2
     - Table word registered, lane decode of beat 1, walker step 1.
     - Beat 0 read from the buffer macros.
     - Beat 0 read from the buffer macros.
   * - 3
     - Oversize compare and decision registered, lane decode of beat 2,
       walker step 2.
     - Descriptor complete. Beat 0 in the buffer's output register.
     - Beat 0 in the buffer's output register.
   * - 4
     - Identifier write-back, walker step 2 or 3.
     - Descriptor taken by the fragmenter.
     -
   * - 5
     - Walker step 3 after a step that waited for beat 2.
     - Beat 0 popped, payload extract registered.
     - Descriptor complete.
   * - 6
     -
     - Header merge and lane mux into the egress port register.
     - Descriptor taken by the fragmenter.
   * - 7
     -
     - First output handshake.
     - Beat 0 popped into the header window, payload extract registered.
   * - 8
     -
     -
     - Header merge and lane mux into the egress port register.
   * - 9
     -
     -
     - First output handshake.

A packet that passes leaves 7 cycles after it entered. Its descriptor is
complete with the decision at edge 3 and does not wait for the walker. A
fragmented packet waits for the walk, which ends at edge 2 when ``U`` is 40
and one edge later for each further step. It leaves after 7 cycles when the
walk ends by edge 3, and after 8 when the walk takes three steps. With the
192-byte window a header can start in beat 2 (byte 128 on), and a step that
needs it waits one cycle for beat 2's decode. Only a step that reads a lane
(the first hop-by-hop header, the first destination-options header, a routing
header) waits. A step that meets a fragment header or a header whose type
ends the walk reads no lane and does not wait for its beat. A hop-by-hop header of 88 bytes
followed by a destination-options header, which then starts at byte 128, is
such a case. Its walk ends at edge 5, and the packet leaves after 9 cycles,
one under the bound of 10. At a 128-byte window no header starts in beat 2,
and the longest walk leaves after 8. Reports and drops take their descriptors
at the same edges but send nothing on ``m_axis``.

The walker starts on each packet and restarts on each first beat. Its result
counts only for oversize packets. An oversize packet is at least 21 beats long,
or else ends early and holds the next first beat (section Admission), so no
later packet cuts such a walk short. A walk whose next header lies in a beat that never came,
because the packet ended first, ends as a broken chain.

Admission
---------

The bound must hold for every packet, not only for one that enters an idle
block. A fragmented packet leaves more beats than it brings, and each extra
beat delays every packet behind it. Two back-to-back 1,500-byte packets at an
MTU of 1,280 followed by a 2-beat packet would give the small one 11 cycles,
and a 9,000-byte packet (141 beats in, 146 out) before it would give 14.

The ingress therefore keeps a count of the work units owed by admitted
packets. A unit is one beat that the fragmenter hands to egress, or one buffer
beat that it consumes for a report or a drop. Each accepted beat adds one
unit, a fragmented packet adds its extra output beats, and each unit done
takes one away. Of these it also counts the extra output beats owed, and the
edges until the newest accepted beat can be popped from the buffer. A
packet's first beat is accepted only while at most 8 units are owed and the
edges to that pop plus the extra beats owed come to at most 7. Beats inside a
packet are never held for it, so the input buffer still absorbs the repeated
headers and egress stays busy.

The limits are derived as follows. A first beat's own first output beat
follows the last unit owed ahead of it within two cycles, so it leaves within
10 cycles when those units are done within 8. A unit whose input beat is
already in the buffer is done at one a cycle, in order, so 8 units owed are
done in time, and a first beat admitted with less owed leaves within its own
pipeline latency of 7 to 9. A unit can also wait for a beat that is still on
its way: a beat taken at edge ``t`` passes the port register, the buffer's
write, its macro read and its output register, and can be popped at edge
``t + 4`` at the earliest. Until then the fragmenter is idle, and every extra
output beat owed may lie behind that pop, as when a packet's later beats come
paced and its last fragment repeats the header window after the beat that
ends the fragment before it. Once the newest beat can be popped, every unit
owed is done at one a cycle. With ``w`` the edges from a first beat's
handshake until the newest beat ahead of it can be popped and ``x`` the extra
beats owed, the last unit ahead is therefore done by the later of the owed
count's bound and ``w + x`` edges, and ``w + x`` at most 7 keeps it within the
8 cycles.

Passed packets owe no extra beat, so the second limit never holds them, and
packets that pass unchanged through a pipeline of 9 cycles or less never owe
more than 8 when the next first beat comes: back-to-back passed packets are
never held. In the workload at most 1 extra beat is owed when a first beat
is offered, so the 1,500-byte packets still take 25 cycles each. Behind a
2,796-byte packet on a tunnel of MTU 1,500 with ``U`` of 192 whose beats after
the header window come every second cycle, 5 extra beats lie behind its last
beat's pop (the last beat of the second fragment and the four of a 212-byte
last fragment). A 100-byte packet offered right after its last beat is then
taken one edge later than the owed count alone would take it, and leaves 10
cycles after its handshake, where the owed count alone gave 11.

The count of extra beats owed may fall below zero for a while: a packet with
many fragments can start its second fragment before its sum (below) is in.
The sum is in long before the next first beat is offered, so no admission
sees such a value. The count is 0 whenever the block is empty, which an
assertion in the RTL checks in every simulation.

The extra beats of a fragmented packet are summed one fragment a cycle once
its walk is done. The packet brings more than 16 input beats for each
fragment but the last, since ``F`` is at least 1,080 bytes, so the sum is in
the count long before the next first beat is offered. A first beat is not
accepted in the cycle in which the sum is added.

A packet whose field gives more than 1,280 bytes, the only kind that looks up
its tunnel, can end before the beats that its field gives (Rems-FRAG interface
document, section Length errors). Its fragments or its report then go on past
its last input beat, and those output beats are in no owed count. Ingress
sees such a packet when its ``tlast`` comes early. It does not take the next
first beat in the cycle after, and holds every first beat after that until
the owed count is 0 and the fragmenter is idle. The packets behind therefore
enter an empty block and keep the latency bound, and the short packet's walk,
identifier write-back and extra-beat sum cannot overlap the next packet's.
A packet with a consistent field is never held by this.

Each packet waiting in the descriptor queue owes at least one unit. With at
most 8 owed at admission, no more than 9 of the 16 entries are ever in use,
and the queue needs no full flag. The ingress holds beats only for the
admission limit and for a full input buffer.

In simulation of the RTL, packets entering an idle block left after 7, 8 and
9 cycles as above, and the most seen under sustained load, after fragmented
and 9,000-byte packets, was 9. Behind the paced packets above it was 10.
Releases 1.0 to 3.1 check the owed count alone and give 11 there (README,
section Erratum).

Ingress pauses
--------------

A walker step that reads a lane needs the lane decode of the beat that holds
its header. When the header editor pauses inside a packet's first beats, the
step waits until that beat has arrived and been decoded. Only the descriptor of a packet that
needs the walker, an oversize packet on a fragmenting tunnel, waits, and its
latency grows by at most the length of the pause. Every other packet keeps its
latency.

Throughput
----------

In the workload each 1,500-byte packet brings 24 beats and leaves 25. The
ingress is held one cycle a packet, and egress runs at one beat a cycle. The
25 beats of a packet leave in 25 cycles, within the 26 allowed. At 26 cycles,
23.1 ns, the block carries 1,500-byte packets at 519 Gb/s, against the port's
400 Gb/s. The header window size changes the area, not the throughput.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 16 22 7 14 25 16

   * - Use
     - Macro
     - Count
     - Size (um)
     - Access
     - Power each (estimate)
   * - Input buffer
     - ``fakeregfile_64x64``, two-port
     - 8
     - 8.36 x 28.0
     - one write and one read every cycle
     - 4 mW
   * - Tunnel table
     - ``fakeram_256x64``
     - 4
     - 16.72 x 42.0
     - one lookup per packet over 1,280 bytes
     - 3 mW
   * - Report quote
     - ``fakeram7_64x256``
     - 2
     - 33.25 x 46.8
     - capture, then send
     - 6 mW

The 14 macros cover 7,794 um2. Power is taken at one access per port per
cycle, at 2 mW a port for the 64x64 macro, 3 mW for the 256x64 and 6 mW for
the 64x256, which gives 56 mW in all, an estimate. The Liberty views are
typical only. Sign-off derates the macros by 10% at each corner, and any
figure that rests on them is an estimate. Read data appears 218 ps after the
clock (typical, estimate), and each SRAM output is registered before any
logic. The project's own models of the three macros replace the whole word on
a write, since the kit's models have other ports or OR new data into the word.

Clocks, modes and resets
========================

Clocks
------

``core_clk`` and ``cfg_clk`` enter as ports. The chip top divides
``core_clk`` by 2 for ``cfg_clk``, and the rising edges of the two coincide at
the block's pins. The AXI4-Lite budgets count from ``cfg_clk`` at its own pin.
The constraints time the two clocks together, and no crossing between them is
asynchronous. A crossing gets one core period in either direction, the worst
of the two edge alignments. The two trees inside the block are balanced to
each other, since the register values that the data path uses cross from
``cfg_clk`` to ``core_clk``.

Because the crossings are timed as synchronous, they depend on the skew between
the two clock pins, and we make that skew an integration requirement. At every
corner, the rising edges of ``core_clk`` and ``cfg_clk`` that coincide must
reach the block's pins within 20 ps of each other. The constraints add the 20
ps to the uncertainty of the paths between the two clocks, in both directions,
which gives 47 ps for setup and 28 ps for hold.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 14 34 12 28

   * - Mode
     - ``core_clk``
     - Register domain clock
     - ``test_mode``
     - ``scan_en``
   * - ``func``
     - 889 ps
     - ``cfg_clk``, 1,778 ps
     - 0
     - 0
   * - ``shift``
     - 10 ns
     - ``core_clk``, through the test clock mux
     - 1
     - timed input on ``core_clk``

In ``shift`` mode all scan flops shift on one clock. ``test_mode`` is the
only static input. ``scan_en``, ``scan_in`` and ``scan_out`` are synchronous
to ``core_clk`` and carry port budgets, and the resets stay asynchronous.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are asynchronous and active low. Each enters
a two-flop synchronizer in its own domain, which both asserts and releases
through its flops, and all other logic resets synchronously, because the
ASAP7 scan flops have no asynchronous reset. In ``test_mode`` the synchronizer
is bypassed and the reset follows the pin. Neither reset clears an SRAM, and
the tunnel table keeps its entries.

Each reset can be applied alone or with the other, and must last at least 16
``core_clk`` cycles. What each does, which ports stop, and what a reset in
mid-packet leaves on each port are specified in the Rems-FRAG interface
document, section Resets, together with the derivation of that length.

Scan and clock gating
---------------------

- Full scan. The ``SDFH`` scan flops have only a QN output, so chains invert.
  They are swapped in after the floorplan and stitched by location after
  global placement.
- 16 chains. The frozen layout has 11,041 scan flops: one chain of 287
  register-domain flops and 15 core chains of 716 or 717. The longest chain
  loads in 717 shift cycles, 7.17 us at 100 MHz. Release 4.0 has 11,750 scan
  flops, 316 in the register domain and 762 or 763 in each core chain, which
  loads in 7.63 us, and orders each chain again by clock leaf after the
  trees are built (section Release 4.0).
- No chain mixes the core and register domains, and no chain ends on the
  first stage of a synchronizer.
- Clock gates are ``ICG`` cells behind a wrapper, with the test enable on
  ``scan_en``. They gate the large register banks that have an enable: the
  lane decode of each beat, the descriptor queue entries, each 64-byte
  segment of the header window, the report pipeline and output registers,
  the egress port register, the counters and the configuration registers. In
  ``shift`` mode the gates pass the clock.
- ``scan_en`` reaches each scan flop and clock gate through its own buffer
  tree, timed against the 10 ns shift clock.

Timing
======

The slow corner is SS at 0.63 V and 100 C, and the fast corner FF. Both modes
are signed off at both corners, with 5% OCV derates on cells and nets, early
and late, and 10% on the SRAM macros.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Constraint
     - ``func``
     - ``shift``
   * - ``core_clk``
     - 889 ps
     - 10 ns
   * - ``cfg_clk``
     - 1,778 ps, in phase
     - clocks nothing
   * - Uncertainty, setup and hold
     - 27 ps and 8 ps, 47 ps and 28 ps between the clocks
     - 27 ps and 8 ps
   * - ``test_mode``
     - 0 by case analysis
     - 1 by case analysis
   * - ``scan_en``
     - 0 by case analysis
     - 4.0 ns in, minimum 0
   * - ``scan_in``, ``scan_out``
     - 444 ps, minimum 0
     - 4.0 ns, minimum 0
   * - Stream and AXI4-Lite ports
     - budgets below
     - 4.0 ns against ``core_clk``
   * - Resets
     - 889 ps to the first stage, no hold check
     - 10 ns, no hold check

Budgets
-------

A core cycle leaves 889 - 27 = 862 ps after uncertainty. With the 5% late
derate that holds (889 - 27) / 1.05 = 821 ps of path delay from register to
register, clock-to-output and setup included. The port budgets leave the
block the rest of its cycle:

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 23 23

   * - Path
     - Clock
     - Outside
     - Inside, after uncertainty
     - Inside, before derate
   * - ``s_axis``
     - ``core_clk``
     - 355 ps
     - 507 ps
     - 483 ps
   * - ``m_axis``
     - ``core_clk``
     - 400 ps
     - 462 ps
     - 440 ps
   * - ``rpt_axis``
     - ``core_clk``
     - 480 ps
     - 382 ps
     - 364 ps
   * - ``s_axil``
     - ``cfg_clk``
     - 890 ps
     - 861 ps
     - 820 ps
   * - Crossing between the clocks
     - one core period
     -
     - 842 ps
     - 802 ps

These budgets are why each input lands in a register at its pin and each
output leaves from one. Each ``tready`` that enters the block goes straight
into its skid buffer register, because 364 or 440 ps leave no room to fan it
out to 512-bit enables.

Three paths need watching:

- The walker step must close in one cycle, because pipelining cannot split
  the loop. It is a lane select (24-way at the 192-byte window, 16-way at
  128) into the walker's state, with no adder, since the lane decode has
  already found where each header ends.
- The table word arrives 218 ps after edge 1, 240 ps with the derate
  (estimate), and is registered at edge 2. The oversize compare then takes a
  whole cycle to edge 3.
- Each ``tready`` into its skid buffer. ``m_axis_tready`` reaches the 577
  egress port flops only through the enable of one clock gate.

Long paths are fixed in the RTL until placed timing at SS, with scan flops,
clock gates, OCV and uncertainty in, is within 5% of the period (44 ps).

Floorplan
=========

The outline is an L. The northeast notch, 40% of the width and 45% of the
height, holds the MAC's timestamp unit. Data enters on the west edge, runs
east along the southern leg to the MAC, and turns north into the western leg
for reports and register access.

Outline
-------

The sizes come from the estimate at ``HDR_WINDOW_BYTES`` = 128:

- Standard cells take about 7,000 um2 and the macros 7,794 um2, 14,794 um2 in
  all.
- At 52% utilization (cells and macros over the L) the L covers
  14,794 / 0.52 = 28,450 um2, about 28,500 um2.
- The L is 1 - 0.40 x 0.45 = 82% of its bounding box, so the box is
  28,450 / 0.82 = 34,700 um2, about 186 x 186 um.
- The notch is then about 74 um wide and 84 um tall. The southern leg is
  186 x 102 um and the western leg 112 um wide, with the inner corner at about
  (112, 102) um.

The floorplan script now derives the outline from the synthesized netlist,
with every flop counted at the size of its scan twin. It sizes a square box
so that the L-shaped core holds cells and macros at 52%, and puts every
coordinate on a 0.27 um grid of whole rows and sites. The core margin is
2.16 um (eight grid steps), wider than the 2 um M8 and M9 straps, so no
strap crosses the die edge.

The outline was fixed at RTL freeze (see below), from the synthesis of the
frozen RTL with the 192-byte header window. The figures are those of the
current netlist in that outline:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - At the floorplan
     - Final layout
   * - Die bounding box
     - 186.03 x 186.03 um
     - same
   * - Notch
     - 74.52 x 83.70 um, inner corner at (111.51, 102.33) um
     - same
   * - L-shaped core
     - 26,781 um2
     - same
   * - Standard cells
     - 6,146 um2 (flops as scan flops)
     - 7,155 um2 with taps, clock tree and repair buffers
   * - Macros
     - 7,794 um2
     - 7,794 um2
   * - Utilization of the L core
     - 52.0%
     - 55.8%
   * - Core margin
     - 2.16 um
     - same

RTL freeze
----------

The RTL is frozen at the 192-byte header window. The window was set from the
first synthesis, as the accepted value nearest 48,000 placed instances: 31,347
cells at 128 bytes and 31,791 at 192, and 44,001 instances in the final layout
at 192 (taps, fill and decap not counted). Later RTL changes need a reason from
a report, a review or a failing test. The outline above then joins the
specification's limits.

The planned size is therefore that of the frozen netlist, not the first
estimate of about 48,000. The window is at the top of its accepted range, and
every unit and macro of the plan is complete, so no logic is added to reach
48,000 and none is removed.

One change was made after the freeze, for failing tests. The ``errors`` run
gained packets whose payload length field disagrees with their beats
(Rems-FRAG interface document, section Length errors), and the frozen RTL
stalled, lost reports and mis-walked on them. The fix (run record len01) adds
26 registers and brings the design to 32,045 cells from synthesis and 42,709
instances as placed, in the same outline.

Regions
-------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Region
     - Contents
   * - West strip, full height
     - Ingress port register, first-beat capture, lane decode.
   * - Southern leg, beside the west strip
     - Input buffer macros in two rows of four, in mirrored pairs (R0 and MY)
       that share a pin channel, about 60 x 64 um.
   * - Southern leg, south edge east of the buffer
     - Table macros in one row, about 87 x 46 um.
   * - Above the table row
     - Walker and descriptor queue.
   * - Southern leg, toward the inner corner
     - Fragmenter with the word shifter, header merge and lane mux.
   * - Southern leg, east edge
     - Egress skid buffer and port register.
   * - Western leg, north half
     - Quote macros along the north edge, report unit, register block.
   * - Notch
     - Nothing: no cell, row, wire, via, pin or grid shape.

Every signal pin of these macros is on its west edge on M4. Each macro or
mirrored pair therefore gets its own pin channel, and the regions are sized
from the macros with their halos. The twelve buffer and table macros take
4,682 um2 before channels, which the west third of the southern leg
(62 x 102 um) could not hold, so the table row runs east of the buffer.

The macros are placed by script, and the logic by the timing-driven placer,
so the logic regions above follow the data flow and are not fences. The pin
channel of each mirrored pair is sized by macro type:

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Macros
     - Channel
     - Reason
   * - Input buffer
     - 13.50 um
     - About 210 pins a macro, from two macros facing each other.
   * - Tunnel table
     - 10.26 um
     - What the southern leg leaves. The west strip (14.04 um), the buffer
       rows and the table row must leave the east strip its 14.04 um, and a
       13.5 um channel would leave it 11.7 um.
   * - Report quote
     - 18.36 um
     - About 520 pins a macro, the most of the three.

With the current outline the buffer macros take x = 16.3 to 76.9 um in two
rows at y = 2.16 and 38.35 um, the table row x = 77.0 to 164.6 um along the
south edge, and the quote macros x = 16.3 to 101.2 um along the north edge.

The word shifter, the header merge and the lane mux sit near the inner
corner, where data turns and routing demand peaks, and where the notch takes
away the bumps on one side. Placement caps cell density at 45% within 30 um
of the inner corner, and the M8 and M9 mesh reaches it from every bump.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 26 34 12 10 18

   * - Edge
     - Ports
     - Length
     - Pins
     - Pitch needed
   * - West
     - ``s_axis``
     - 186.03 um
     - 589
     - 0.32 um
   * - East of the southern leg
     - ``m_axis``
     - 102.33 um
     - 579
     - 0.18 um
   * - North of the western leg
     - ``rpt_axis``, ``s_axil``, clocks, resets, test
     - 111.51 um
     - 721
     - 0.15 um

Pins on the west and east edges use M4 and M6, and pins on the north edge use
M5 and M7. The densest edge needs a pin every 0.15 um, about three M5 tracks
(0.048 um pitch), and two layers leave ample room. The clock pins sit side by
side at the middle of the north edge of the western leg, 0.48 um apart (ten
M5 tracks), with no other pin beside them, so both trees start from one point
and can be balanced to each other.

Power grid
==========

Supply enters only from the package's staggered bump array, 50 um apart on
each rail. VDD bumps stand at (25 + 50i, 25 + 50j) um and VSS bumps at
(50 + 50i, 50 + 50j) um from the die's lower left corner, each a 16 um square
landing on M9. Only bumps wholly over the L feed the block, and bumps over the
notch feed the neighbour. At the current outline that leaves 12 VDD and
7 VSS bumps, since the VSS bump at (150, 100) straddles the notch edge. The
bump list is generated from the layout's outline and grid and is the
sign-off's set of supply sources, with three feed points on each strap under
a bump.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Layer
     - Direction
     - Use
   * - M1, M2
     - horizontal
     - Cell rails, 0.018 um.
   * - M5
     - vertical
     - Straps of 0.12 um at 2.7 um pitch over the core, so every cell rail
       has a via up within 2.7 um, and at 1.08 um pitch over each macro,
       where they cross its M4 supply pins (0.408 um wide over the FIFO
       macros).
   * - M6
     - horizontal
     - Straps of 0.544 um at 2.7 um pitch.
   * - M7
     - vertical
     - Straps of 0.544 um at 2.7 um pitch, one for each M6 strap, that join M6
       to M8.
   * - M8
     - horizontal
     - Mesh of 2 um straps, no signals.
   * - M9
     - vertical
     - Mesh of 2 um straps, the block's supply pins where the bumps land, no
       signals.

M8 and M9 carry nothing but the supplies, so each is a mesh over the L rather
than a set of straps under the bump rows and columns. Each bump pitch holds
sixteen strap slots of 2 um, the widest the rules allow on both layers, with a
slot under every VSS bump and one under every VDD bump. Elsewhere the rails
alternate. The south-west corner holds the eight FIFO macros, the largest SRAM
current, and has a VDD bump at (25, 25) but no VSS bump nearer than (50, 50),
so in a 60 x 60 um box there most slots carry VSS, with one VDD slot kept over
the FIFO pairs. Wide M5 straps over the FIFO macros and the core's M5, M6 and
M7 at 2.7 um bring their current up to the mesh. With straps shared evenly
the sign-off read 34.8 mV of VSS drop there (run so01). The grid of run so02
read 16.3 mV, and this one reads 15.7 mV on VSS and 8.7 mV on VDD (run so04),
estimates, since the SRAM power is.

The specification's limit is 3% of 0.7 V (21 mV) per rail at 1.25 times the
workload's power. Static drop scales with current, so at the workload's
power, where the sign-off measures it, the limit is 2.4% (16.8 mV).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Power at TT (estimate)
     - mW
   * - Logic
     - about 45
   * - Input buffer macros, 8 x 4
     - 32
   * - Table macros, 4 x 3
     - 12
   * - Quote macros, 2 x 6
     - 12
   * - Total
     - about 101
   * - At 1.25 times
     - about 125

At 0.7 V that is about 180 mA per rail at 1.25 times, some 26 mA for each of
the 7 VSS bumps. Because the SRAM power figures are estimates, any IR figure is
one too.

Spare cells
===========

From release 1.2 the layout carries spare cells, so that a fix after the
base masks are made needs new metal masks only. Release 1.2 adds them as an
ECO on release 1.1's routed database. The function is release 1.1's, and no
cell, wire or clock of the start changes but the wires that the spares
displace.

Mix
---

The spares come in clusters, and every cluster holds every kind. The kinds
follow what a fix in this design most likely needs: a new condition in a
decode, a changed read-data or error bit, a register stage, a gated bank or
a constant. Every spare is of a kind and drive that synthesis uses in the
design, so a fix maps onto them as the design's own logic was mapped.

.. list-table::
   :header-rows: 1
   :widths: 14 24 10 52

   * - Kind
     - Cell
     - Each cluster
     - Use in a fix
   * - ``inv``
     - ``INVx1``
     - 2
     - A polarity, the select of a multiplexer, an AND or OR out of a NAND
       or NOR. Inverters are the most used cell of the design.
   * - ``inv_strong``
     - ``INVx3``
     - 1
     - Drives a longer wire or a larger load than the x1 cells.
   * - ``buf``
     - ``BUFx2``
     - 1
     - Splits a load, repeats a wire, adds delay on a hold path.
   * - ``nand2``, ``nor2``
     - ``NAND2x1``, ``NOR2x1``
     - 1 each
     - Any small function, with the inverters.
   * - ``and2``, ``or2``
     - ``AND2x2``, ``OR2x2``
     - 1 each
     - Qualifies a signal by an enable, or adds a term. The AND2 also gives
       a spare register its synchronous reset.
   * - ``ao21``
     - ``AO21x1``
     - 1
     - Adds a decoded term to a data or error bit in one cell.
   * - ``aoi21``, ``oai21``, ``aoi22``, ``oai22``
     - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - 1 each
     - Two-level decode and select logic, the bulk of the register block's
       read path.
   * - ``mux2``
     - ``AO22x1``
     - 1
     - A two-input multiplexer with one ``inv`` on its select. The kit has no
       multiplexer cell.
   * - ``xor2``, ``xnor2``
     - ``XOR2x2``, ``XNOR2x2``
     - 1 each
     - Compares, parity and checksum bits, a polarity set by a control.
   * - ``flop``
     - ``SDFHx1``
     - 1
     - A register stage, the design's own scan flop.
   * - ``gate``
     - ``ICGx1``
     - 1
     - A clock gate for a bank of registers that a fix adds, as the design's
       own wrapper uses.
   * - ``const_high``
     - ``TIEHIx1``
     - 1
     - A constant 1 for a fix. A constant 0 comes from a tie net of the
       cluster.

A cluster thus holds 19 spare cells with 44 inputs, and six ``TIELOx1``
tie cells that hold those inputs low, 25 instances in all.

Count
-----

The count follows from the spread below, which asks for 27 clusters:
27 x 19 = 513 spare cells and 162 tie cells, 675 instances. Release 1.1 has
43,637 instances as placed, so the spares add 1.55%, inside the usual 1 to
2%. One cluster holds a fix of about five gates, and the two clusters of the
register block's read path hold the nine read-data gates and the decode of
a new read-only register, with one more cluster 23 um away in reserve. The
cost is leakage and area only: spares take about 70 um2 of free sites,
0.26% of the core, switch nothing and load no net of the design.

Spread
------

The clusters stand on a staggered grid over both legs of the L. Centres lie
in rows 28 um apart, 56 um apart within a row, and every other row is
shifted by 28 um. Each centre then serves a diamond of 28 um Manhattan
radius, and the diamonds tile the core with half the centres that a square
grid needs. A centre must keep clear of the places where a spare would be in
the way:

- A 6 x 6 um box around it lies on standard-cell rows, so it keeps off the
  macros and their halos.
- It lies at least 8 um from a die edge that carries pins (the west edge,
  the east edge of the southern leg and the north edge of the western leg),
  where the port buffers sit.
- It lies at least 2 um from a macro pin channel, the gap of up to 20 um
  between two macros of one row that face each other, taken to the core
  edge where the pair stands within 3 um of it.

A grid point that breaks a rule moves to the nearest allowed point within
14 um, or is dropped. One more cluster then goes to the middle of each of
four groups of registers where a fix is most likely: the read data of the
register block's AXI4-Lite slave, its control (state, error and handshake
registers), the report generator's control, and the fragmenter's control.
Last, while any site outside the channels lies more than 30 um from a
centre, a cluster goes to the allowed point nearest the worst site. The
strips along the west and east edges and the ends of the legs need those.

On release 1.1's layout this gives 13 grid clusters, 4 in the dense regions
and 10 that fill, 27 in all. Every site outside the channels lies within
30 um of a centre. Inside a channel the far end can lie farther, up to
about 55 um at the north end of the report macros' channel, so the figure
for every standard-cell site of the core is 60 um, Manhattan, from the site
to the centre of a full cluster. The two clusters of the register block lie
at the middle of its read-data and control registers, which stand 2 to
20 um from them.

The stage places every cell of a cluster at its centre, and the legalizer
gives each the nearest free sites while every start cell stays fixed. All
spares are RVT, no spare is SLVT, and the tie cells are LVT like the
design's own.

Ties and outputs
----------------

Every spare input is tied low by a ``TIELOx1`` of its own cluster, which
ties at most 8 inputs of neighbouring cells. In the design's own netlist the
repair of the layout clones each constant's tie cell beside its loads, so
598 of the 608 tie cells drive one load and none drives more than 8. One tie
cell for each spare input would double the count, so the spares take the
design's largest group instead. Outputs stay open, so no spare loads or
drives a net of the design. The tie nets are routed on M4 and below, so a
fix that cuts a spare from its tie changes no mask above M4.

Spare registers
---------------

The clock pins of the spare flops and clock gates are tied low like their
other inputs. A spare on a leaf of the tree would add load and wire to that
leaf, change the frozen clock tree and burn clock power for nothing. The
cost comes when a fix uses one: its clock pin joins the nearest leaf net of
its clock that no clock gate stops. For ``core_clk`` such a leaf driver lies
within 10 um of 14 clusters and within 36 um of 23. The other four (c12,
c18, c24 and c25) stand in the north of the western leg, where the report
unit's data registers sit behind its clock gates, and their nearest ungated
leaf is 56 to 84 um away. The ``cfg_clk`` leaves lie within 6 um of the
register block's two clusters. A leaf within 10 um gains a pin and a few fF
of wire, a few ps of arrival. A spare flop at one of the four far clusters
would need a clock wire of up to 84 um on M4 and below, some 15 to 20 fF,
which can move that leaf by 10 ps or more, so a fix there uses a gated leaf
of its own function or a cluster farther south. These figures are estimates
until the fix is timed in its own sign-off.

ASAP7 scan flops have no reset pin, and the design resets synchronously, so
a spare register takes its reset through the cluster's ``and2`` ahead of D.

The spares stay out of the scan chains: scan input and scan enable are tied
low with the rest, so the 16 chains of release 1.1 (11,216 flops) and the
scan ports are unchanged, and no wire of a chain is cut. A fix that puts a
spare flop to use adds it to the nearest chain of its clock by rewiring two
nets, or lists the coverage that it loses.

Protection
----------

- Every spare, tie cell and tie net has the prefix ``spare_``: a cell is
  ``spare_c<NN>_<kind>_<n>``, a tie cell ``spare_c<NN>_tie_<n>`` and its net
  ``spare_c<NN>_tie_<n>_low``. Scripts, the hand-off netlist and later ECOs
  find them by it.
- Every spare and tie cell and every tie net is ``dont_touch``, so repair
  neither sizes, buffers nor removes them, and their placement is fixed, so
  no legalization moves them. The database refuses to connect or disconnect
  a pin of such a cell or net, so a fix clears ``dont_touch`` on the spares
  that it uses and on the tie cells and tie nets whose pins it changes, and
  sets it again on what stays spare.
- The own check of the final layout counts the spares by kind against this
  plan, measures the distance figure above, and checks every input tied,
  every output open, the tie nets on M4 and below, and ``dont_touch`` and
  the prefix on each. A trial on a copy in memory then rewires one spare of
  the register block to a constant as a fix would: ``dont_touch`` must
  refuse it, and once cleared the two nets must route on M4 and below with
  no rule violation.


Revision register
=================

Release 1.3 adds the read-only register ``REVISION`` at 0x2C, an address
that ends in SLVERR up to release 1.2, so that a driver can tell the releases
apart and apply its workarounds by release (Rems-FRAG interface document,
sections Registers and Release identification). It reads 0x0000_0103:
``MAJOR`` 1 in [15:8] and ``MINOR`` 3 in [7:0]. The base masks of release 1.2
are made, so release 1.3 changes metal only and is built from release 1.2's
spare cells.

In the RTL the change is one more entry in the register block's decode of
plain reads, so a read of 0x2C completes in ``READ_EXECUTE`` like a read of
``ID``. The write decode is unchanged, so a write to 0x2C still ends in
SLVERR with no effect.

Gate-level change
-----------------

The patched RTL, synthesized as release 1.1 was, differs from release 1.1's
netlist in the next state of four registers and nowhere else: read data bits
0, 1 and 8, which load 1 on a read of ``REVISION``, and ``read_error``, which
loads 0 on it where it loaded 1. Every other register, every output and the
clock gates keep their function, and no register is added. A read of 0x2C
ends in ``READ_EXECUTE`` in both, so the state sequence and the handshakes are
those of release 1.2. We call ``hit`` the condition of such a read: state
``READ_EXECUTE``, the register reset off and ``araddr_q`` equal to 0x2C. In
both netlists the old next state of a read data bit is 0 when ``hit`` holds,
and that of ``read_error`` is 1, so the change is an OR of ``hit`` into each
data bit that reads 1 and an AND of its complement into the error bit.

The fix in metal:

- ``hit`` is decoded by spares from nets that the release already has: the
  state decode ``READ_EXECUTE``, the register reset, the decode of
  ``araddr_q[7:4]`` equal to 2, the two low address bits, and the decodes of
  0x20 and of the low nibbles 4 and 8, which rule out the other three
  aligned addresses of the row. Each of these nets is routed on M4 and
  below. The nets that carry ``READ_EXECUTE`` with the register reset, the
  whole low-bits decode and ``araddr_q[2]`` and ``araddr_q[3]`` themselves
  have wires on M5 to M7, so they are not used.
- Each bit of ``MINOR`` (read data bits 0 to 7) gets one spare OR-type gate
  in its register's next-state cone. One input of the gate takes the cut
  net, and its select input sits on the ``hit`` net for a 1 or on a tie-low
  net of its cluster for a 0. Bits 0 and 1 select ``hit`` and bits 2 to 7 a
  tie net, so that a later metal-only release moves a select wire from one
  net to the other and changes ``MINOR`` in metal alone. Bit 8, the 1 of
  ``MAJOR``, gets a gate on ``hit`` as well. The other bits of ``MAJOR``
  read 0 through the existing logic, since a new major release is not a
  metal fix.
- ``read_error`` gets an AND with the complement of ``hit``.
- The gate goes on a net of the bit's cone through which a 1, while ``hit``
  holds, reaches the next state, and which is routed on M4 and below with
  one load. For most bits that net drives the register's D pin. Bit 0 is cut
  ahead of its hold buffer. For bit 1 both the D net and the term that is
  ORed into it have wires on M5, so its gate goes on the C2 input of the
  AO332 that makes that term, whose other input is ``READ_EXECUTE`` with the
  register reset off and so holds whenever ``hit`` does.

.. list-table::
   :header-rows: 1
   :widths: 16 22 24 18 20

   * - Register
     - Net cut
     - Gate
     - Select
     - 1.3 select on
   * - read data 0
     - ahead of ``hold8205``
     - ``spare_c08_or2_0``
     - B
     - ``hit``
   * - read data 1
     - C2 of the AO332
     - ``spare_c14_or2_0``
     - B
     - ``hit``
   * - read data 2
     - D
     - ``spare_c13_or2_0``
     - B
     - tie-low
   * - read data 3
     - D
     - ``spare_c13_ao21_0``
     - A1, A2
     - tie-low
   * - read data 4
     - D
     - ``spare_c08_mux2_0``
     - A1, A2
     - tie-low
   * - read data 5
     - D
     - ``spare_c13_mux2_0``
     - A1, A2
     - tie-low
   * - read data 6
     - D
     - ``spare_c08_ao21_0``
     - A1, A2
     - tie-low
   * - read data 7
     - D
     - ``spare_c14_mux2_0``
     - A1, A2
     - tie-low
   * - read data 8
     - D
     - ``spare_c14_ao21_0``
     - A1, A2
     - ``hit``
   * - ``read_error``
     - D
     - ``spare_c13_and2_0``
     - none
     - ``hit`` inverted

The decode takes three NAND2, three NOR2, an AND2 and an INVx1. In all 18
spares are used, from the two clusters of the register block, c13 at its
read data and c14 at its control, and from c08 (101, 101), 12 um south of
read data bits 0 and 6 and nearer to them than c11. The plan of the fix
lists every pin that changes net, in the order of the table, and the stage
takes its connections from it.

Metal only
----------

No cell is added, removed, moved or resized, fill included. A spare that is
used loses its tie on the inputs that it uses and drives its output, and
every spare left keeps its ties and ``dont_touch``. The changed nets are
every net whose pins change: the cut nets and their new halves, the new
decode nets, the nets of the release that the decode taps and the tie nets
that lose a pin. They are routed on M2 to M4 while every other net of the
release, signal and supply, is held exactly as it was. So M5 to M9, the vias
V4 to V8 and everything below M1, V0 included, do not change, and the metal
spin needs new masks for M1 to M4 and V1 to V3 at most.

Three checks hold this, and each is seen to fail on a bad input:

- The stage stops, naming the net and the layer, if a changed net has a wire
  above M4 in release 1.2, since routing it again would change that mask.
  It checks the routed nets once more at the end.
- Sign-off's frozen check compares the cells, fill included, and the layers
  M5 to M9 with their vias against release 1.2's DEF.
- A layer-by-layer XOR of the GDS of releases 1.2 and 1.3 gives the spin's
  mask list, and fails on any difference outside M1 to M4 and V1 to V3.

Timing
------

The read data and error registers take ``cfg_clk`` paths with 1,778 ps and
``core_clk`` to ``cfg_clk`` paths (the table and counter read data) with
889 ps. In release 1.2's sign-off their worst setup slack at SS is 167 ps
for bit 6, 191 ps for bit 0, 195 to 219 ps for bits 3, 4, 5, 7 and 8 and
249 ps for ``read_error``. The gates add one cell and up to about 50 um of wire to
those paths. Bit 4 pays most (97 ps in run so08), since its gate stands in c08, 20 um
from its register, and bit 6 next (71 ps).
The new decode paths are longer in cells: ``read_error`` is reached through
six spares, and the tap of ``araddr_q[1]`` runs 82 um from its register to
c08, but these start at ``cfg_clk`` registers and have the whole
``cfg_clk`` period. No repair is planned, and one that is needed uses spares
only. The run record lists the slack of the ten registers before and after.
Hold only gains, since every changed path gets longer.

Fast grade
==========

The chip's faster grade runs ``core_clk`` at 1.333 GHz (750 ps) and
``cfg_clk`` at 1,500 ps. Release 2.0 is Rems-FRAG for that grade: release
1.3's function with the same cycle counts, in the same L outline with the
same pins, pin order and supply bumps, so it drops into release 1.0's slot.
It is laid out anew, with new base masks, so it also carries spare cells and
a ``REVISION`` register that metal can change from its first placement. The
released RTL, bench and constraints stay as they are. The grade has its own
constraints, a patch that sets ``REVISION`` to 2.0, its own flow settings
where they differ, and its own sign-off configuration with the grade's
limits.

Budgets at 750 ps
-----------------

A core cycle leaves 750 - 27 = 723 ps after uncertainty, and
723 / 1.05 = 689 ps of path delay with the late derate, against 821 ps at
889 ps. A path from register to register loses the whole period cut, 139 ps
of slack. The port budgets keep their share of the period, so a port path
loses only the share that stays inside, 64 ps on ``rpt_axis`` for example.
The bound on the reset pins follows the period (750 ps), and the crossings
between the clocks keep 47 ps and 28 ps of uncertainty, which holds the
chip's 20 ps of pin skew, so a crossing has 750 - 47 = 703 ps.

.. list-table::
   :header-rows: 1
   :widths: 30 16 27 27

   * - Path
     - Outside
     - Inside, after uncertainty
     - Inside, before derate
   * - ``s_axis``
     - 300 ps
     - 423 ps
     - 403 ps
   * - ``m_axis``
     - 338 ps
     - 385 ps
     - 367 ps
   * - ``rpt_axis``
     - 405 ps
     - 318 ps
     - 303 ps
   * - ``s_axil`` (``cfg_clk``)
     - 751 ps
     - 722 ps
     - 688 ps
   * - ``scan_in``, ``scan_out`` (``func``)
     - 375 ps
     - 348 ps
     - 331 ps

At 889 ps six families had less than 139 ps of margin in the sign-off of
release 1.0 (run so05): the checksum tree (52.8 ps), the tunnel table write
from the register port (81.4), the table read to the decision (83.4), the
walker step (99.0), the payload extract shifter (119.3) and the header merge
(127.1). The SRAM reads kept 440 ps and more. A trial synthesis of release
1.3's function against the grade's constraints met 750 ps in its own
estimate, once with RVT and LVT cells (33,057 cells) and once with SLVT
added (32,806), 3.2% and 2.4% more cells than release 1.0's 32,045. The
trial with RVT and LVT was placed in the released floorplan (run trial00),
and its paths were read by family at SS on the placement's wire estimate,
with ideal clocks and before any repair:

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 32

   * - Family
     - 889 ps, so05
     - 750 ps, trial00
     - Path at 750 ps
   * - Report checksum tree
     - +52.8
     - -32.9
     - 618 ps of adder cells
   * - Report stream output (``rpt_axis_tdata``)
     - over +139
     - -44.7
     - the output register, an INVx1 and the port buffer on a long wire
   * - Scan chain end (``scan_out``, ``func``)
     - over +139
     - -31.7
     - 77 ps of wire from the ingress lanes to the pin
   * - Table read to the decision
     - +83.4
     - +16.1
     - 563 ps of cells
   * - Walker step
     - +99.0
     - +54.1
     - 516 ps of cells
   * - Payload extract shifter
     - +119.3
     - +48.8
     - 520 ps of cells, 21 ps of wire
   * - Header merge and lane mux
     - +127.1
     - +43.8
     - 530 ps of cells, 18 ps of wire
   * - Tunnel table write
     - +81.4
     - +47.5
     - 487 ps of cells, 45 ps of wire
   * - Input buffer write, quote write
     - +217.7, +253.1
     - +203.3, +211.6
     - 
   * - Input buffer, table and quote reads
     - +442.6 to +585.4
     - +323.3 to +437.4
     - the macros' clock-to-output

Synthesis rebuilt the register-to-register families that lacked margin with
faster cells and wider adders, so five of them kept 16 to 54 ps before
repair. The checksum tree missed by 33 ps, all cell delay. The two port
paths missed by 45 and 32 ps for another reason: before repair the output
register stands far from its pin, behind an x1 driver, so most of their
loss is wire and weak drive, not the period. Repair buffers and sizes both,
as it did at 889 ps, where they kept over 139 ps. With the clock trees and
repair the trial met setup with +5.1 ps and hold with +11.3 ps at global
route, with no overflow. No path needs a change of RTL, so none is made:
the grade is closed by Vt, sizing, placement and the clock tree.

The grade's own netlist, with the revision patch and all three thresholds
(32,399 cells), took the same way in run fast01: +5.6 ps setup after the
trees, +3.4 ps at global route, and at sign-off +6.4 ps setup at SS and
+8.3 ps hold at FF, both modes, on extracted parasitics. The released
layout, with its last round aiming at 20 ps, reads +11.5 ps and +10.5 ps at
sign-off (run so10).

Vt plan
-------

The base library is RVT. Synthesis takes RVT, LVT and SLVT together and
weighs each cell's leakage against its delay, so it puts LVT and SLVT only
on paths that need them: of 32,399 cells from synthesis, 2,489 are LVT and
1,254 SLVT (3.9%). Placement, clock tree and route repair use RVT and LVT
and add no SLVT. Only the last round on the routed layout may put SLVT
cells on paths that still have less than 10 ps of setup slack. Clock
buffers are LVT as in release 1.0. Spare cells are RVT, their tie cells LVT,
and the revision cells RVT.

The share is counted over placed standard cells, tie cells, spares and
revision cells included, without tap, fill and decap cells and without the
SRAM macros, which is how the own check and the sign-off count instances.
The plan holds it under 5%, far below the specification's 25%. The released
layout (run so10) has 48,948 such instances: 39,881 RVT, 8,797 LVT and 270
SLVT (0.6%). Leakage at TT is 1.82 mW, as in release 1.3 (1.82 mW), because
1.805 mW of it is the SRAM macros' own Liberty leakage; the standard cells
leak 0.019 mW in all, LVT 0.011 mW and SLVT 0.003 mW of it (section Power
recovery).

Hold at the fast corner
-----------------------

The faster cells shorten short paths at FF too. Hold is repaired at FF with
the delay cells (RVT and LVT), with the 10 ps margin of release 1.0, which
allows for sign-off timing each corner in a session of its own. In run
fast01 the tree stage needed 3,000 hold buffers and global route 2,770 more,
against 2,760 and 2,010 in release 1.0, a fifth more in all, room the
floorplan has. Hold at FF read +10.5 ps at sign-off of the released layout
(run so10). The SRAM inputs need
about 50 ps of hold at every corner, as before.

Power grid
----------

At 1.25 times the workload's power release 1.3 reads 2.80% on VSS and 1.56%
on VDD. VSS drops 1.8 times as much because of the bumps, not the grid: the
staggered array puts 12 VDD bumps and only 7 VSS bumps over the L, so each
VSS bump carries 1.7 times the current of a VDD bump, and the eight FIFO
macros in the south-west corner have four VDD bumps within 36 um and one VSS
bump. The M8 and M9 mesh shared its slots 9 to 7 in favour of VSS, nearly
evenly, and gave each VSS bump three straps under its pad, as many as a VDD
bump.

At 750 ps the SRAM power rises by 18.5% and so does the logic's switching
power. Scaled from release 1.3, VSS would read about 3.3% at 1.25 times and
VDD about 1.9%. Sign-off measures the drop at the workload's power, where the
limit is 2.4%. The grids tried, each a whole layout of the grade's netlist
with its sign-off power and drop:

.. list-table::
   :header-rows: 1
   :widths: 12 48 20 20

   * - Run
     - Grid
     - VDD
     - VSS
   * - fast01
     - release 1.3's, but the mesh shared 11 to 5 for VSS with all five
       slots under each VSS bump, the south-west box as before
     - 1.85%
     - 2.54%
   * - irA
     - fast01, the box grown to 80 um with VDD only under its own bumps
     - 2.70%
     - 2.39%
   * - irB
     - fast01, the 60 um box with VDD only under its own bump
     - 2.10%
     - 2.43%
   * - fast02
     - irB with each rail's M7 straps 1.35 um apart, twice the density
     - not routed
     - not routed
   * - fast03
     - irB with each rail's M7 straps 1.8 um apart
     - 1.88%
     - 2.20%
   * - fast09
     - M9 as released, M8 shared 13 to 3 for VSS and 15 to 1 in the box,
       each rail's M7 straps 1.8 um apart in the southern leg
     - 2.18%
     - 2.15%

Sharing the slots moves drop from one rail to the other, since the FIFO
macros draw from both and their VSS bump stands where VDD needs straps as
well: irA meets VSS and fails VDD, irB the other way round. Placed trials
of the same netlist, solved with irB's instance power and the same feed
points, put much of the rest in the climb from the core grid to the mesh.
The release's M7 straps, 0.544 um wide, stand 2.7 um apart for each rail,
so a strap of either rail every 1.35 um. With each rail's straps 1.35 um
apart both rails fell by a sixth there, and 1.8 um apart by a tenth, while
a 45 um box or a single VDD slot in the box moved drop between the rails
again. M7 carried under 7% of the signal wire (32,000 of 510,000 um in run
fast01), but at 1.35 um it kept 733 um and detailed routing ended with
1,659 violations (run fast02). At 1.8 um it routed clean with 19,000 um of
signal wire on M7 (run fast03). With release 1.0's pins the report
stream's wires, which leave the report macros' pin channel for the north
edge, then found too few M7 tracks there, so above the southern leg every
third strap is taken out, back to the release's density, where the drop is
low (run fast05).

The M9 straps are the block's supply pins, where the bumps land, so sharing
them anew changed the LEF's supply pins against release 1.0's (run fast08).
The grade keeps M9 exactly as released and shares M8 alone, which the
placed trials put as good: VSS takes 13 of the 16 M8 slots of each bump
pitch and 15 in the south-west box. The bumps land on the same straps as in
release 1.0, so the sign-off's feed points are release 1.0's. No other
layer changes. At 1.25 times the workload's power fast09 reads 2.72% on VDD
and 2.68% on VSS (run so10), 2.0 mV and 2.2 mV under the 21 mV limit,
estimates, since the SRAM power is.

Spares
------

The mix of each cluster is release 1.2's (section Spare cells), and the
clusters are derived anew from this netlist's placement by the same rules:
the staggered grid, one cluster at the middle of each region where a fix is
most likely, and fill clusters until no site outside the pin channels lies
more than 30 um from a centre. The register block, where releases 1.2 and
1.3 found c13 and c14 emptied by one fix, gets two more regions, its write
path (write data, write address, strobes and table requests) and its
configuration registers, so four clusters stand at it instead of two.

On the grade's placement this gives 30 clusters: 13 on the grid, 6 at the
regions (four of them at the register block, 3 to 20 um apart) and 11 that
fill. That is 570 spare cells and 180 tie cells, 750 instances, 1.6% of the
placed instances, as in release 1.2. Every site outside the pin channels
lies within 30 um of a centre, and the farthest site of the core, at the far
end of the report macros' channel, 56 um, under the plan's 60 um.

The spares are created in a stage of their own after placement and before
the clock trees. The legalizer gives them free sites while every placed cell
is held, but the open revision cells below, and the spares are then fixed in
place, so no later legalization moves them. Unlike release 1.2, the clock
pins of the spare flops and clock gates join the ungated net of their
cluster's clock before the trees are built, so the tree builder gives each a
leaf, and a fix that uses a spare register needs no clock wire. This removes
release 1.3's four northern clusters that stood 56 to 84 um from an ungated
leaf. The register block's four clusters take the cfg domain's net behind
the test clock mux, so their registers shift on ``core_clk`` in scan test as
the block's own do, and the others take ``core_clk``. The cost is 60 clock
pins on the trees, about 0.5% of their sinks, which switch with the clock
while the spares' outputs stay still. The flops and gates are held
(``dont_touch``) after routing, since the tree builder refuses a held sink;
every other spare, tie cell and tie net is held from the spare stage on. The
own check of the spares therefore takes a clock pin of a flop or gate on an
ungated leaf of its cluster's clock, not on a tie net.

Revision bits
-------------

``REVISION`` reads 0x0000_0200 (``MAJOR`` 2, ``MINOR`` 0). Each of its 16
bits is a small wrapper with one ``TIEHIx1`` and one ``TIELOx1`` cell. The
bit's read logic is driven by the cell of its value, and the other cell
stays with its output open. Synthesis keeps both cells and keeps the read
logic on the tie net for every bit, so the read decode has one gate input on
each bit's tie net, whatever its value. Placement puts the cell in use beside
its load. The spare stage checks that each bit still has one cell in use and
one open, since a repair that cloned a tie cell would break the pair, moves
each open cell beside its twin and holds all 32 cells and their nets
(``dont_touch``) from then on. A metal-only release changes a bit by moving the short wire
between the gate input and the tie cell from one output pin to the other,
which changes M1 to M4 and V1 to V3 at most, on two neighbouring cells and
one net. Base layers and M5 to M9 stay.

Outline, pins and macros
------------------------

The outline, the pins, their order and the supply bumps are release 1.0's,
since the grade is a drop-in. The pin step does not place the pins anew: it
takes every signal pin, with its layer, shape and place, from release 1.0's
placed DEF, since the pin placer follows the netlist and put the grade's
pins elsewhere (run fast03). The macros keep their places. The trial met
750 ps with them as placed, the SRAM read and write families keep 200 ps
and more, and moving the FIFO macros away from the south-west corner would
lengthen the ingress write paths from the west edge without moving them
nearer to a VSS bump, since the corner's only VSS bump at (50, 50) already
stands among them.

Power recovery
==============

Release 3.0 is the fast grade's next base: release 1.3's function with the
same cycle counts, at 750 ps, in the same outline with the same pins, pin
order and supply bumps, so it drops into release 2.0's slot. Its goal is at
most 158 mW at the workload, a tenth under release 2.0's 175.5 mW (run so10).

Breakdown of release 2.0
------------------------

We split so10's power by instance, from its routed netlist, TT parasitics and
workload activity, with ``scripts/power_breakdown.py``; the full tables are
in the run record lp. Instances are classed by what they are: the cells
on the clock network from each clock port to the clock pins of registers
and macros (clock tree buffers, the clock mux, clock gates), registers, the
hold buffers of repair, the buffers at the ports, spares and tie cells, and
the rest (combinational logic). Cells that synthesis or the layout named
are counted in the unit whose cells their outputs drive.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - Class (run so10)
     - Instances
     - Internal, mW
     - Switching, mW
     - Total, mW
   * - SRAM estimate that sign-off adds per macro
     - 14
     - 
     - 
     - 66.48
   * - SRAM macros, their Liberty power
     - 14
     - 78.92
     - 1.16
     - 81.89
   * - Registers (clock pins and internal)
     - 11,216
     - 11.59
     - 1.69
     - 13.28
   * - Combinational logic
     - 25,532
     - 1.82
     - 4.56
     - 6.40
   * - Clock tree buffers and mux
     - 777
     - 1.88
     - 3.51
     - 5.40
   * - Port buffers
     - 1,804
     - 0.32
     - 0.67
     - 0.99
   * - Hold buffers
     - 8,158
     - 0.40
     - 0.59
     - 0.99
   * - Spare cells, clock gates, tie cells
     - 1,461
     - 0.10
     - 0.01
     - 0.10
   * - Total
     - 
     - 
     - 
     - 175.53

The 109 mW that is not the sign-off's SRAM estimate is mostly the macros
again. Each clock pin of a macro takes 1.345 pJ on each edge in its Liberty
view, whether the macro is enabled or not, which is 3.59 mW a pin at
1.333 GHz. The 22 clock pins (two on each input buffer macro) make 78.9 mW,
all of the macros' internal power. The logic itself takes 27.2 mW, below
the first plan's 45 mW at 1.125 GHz (section Power grid).

Leakage at TT is 1.823 mW, and 1.805 mW of it is the macros' own Liberty
leakage, which no layout changes. The standard cells leak 0.019 mW: RVT
0.0052 mW (44,800 cells with taps and ties), LVT 0.0106 mW (8,797) and SLVT
0.0030 mW (270). This is why leakage read 1.82 mW from release 1.3 to 2.0
while LVT cells rose from 4,871 to 8,797.

.. list-table::
   :header-rows: 1
   :widths: 30 16 18 18 18

   * - Unit (run so10)
     - Instances
     - Total, mW
     - Of it macros, mW
     - Logic, mW
   * - Input buffer (``u_fifo``)
     - 4,272
     - 63.16
     - 59.53
     - 3.63
   * - Tunnel table (``u_table``)
     - 1,935
     - 15.89
     - 14.86
     - 1.02
   * - Report generator (``u_report``)
     - 12,374
     - 11.05
     - 7.49
     - 3.56
   * - Fragmenter
     - 10,669
     - 6.89
     - 
     - 6.89
   * - Egress
     - 5,586
     - 6.37
     - 
     - 6.37
   * - Ingress
     - 4,677
     - 3.93
     - 
     - 3.93
   * - Descriptor queue
     - 4,919
     - 1.16
     - 
     - 1.16
   * - Register block, rate limit, walker, clocks and resets
     - 3,762
     - 0.61
     - 
     - 0.61

Of the 11,216 functional registers, 6,861 (61.2%) sit behind one of the 83
clock gates. The report generator's eight gates (2,666 registers) are
enabled 17.1% of the cycles, the descriptor queue's 32 gates 0.2%, and the
enables of the rest are listed in the run record. The macros' enables are
high far less than their clocks run: the input buffer's read and write
enables 82.0% of the cycles, the quote stores' 34.1%, table bank 0's 6.7%
and banks 1 to 3 never in the workload.

Plan
----

The levers in order of gain, each from the breakdown:

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Lever
     - Saving
     - Cost
   * - Clock gate on every SRAM clock pin, enabled by that port's enable
     - 29.2 mW
     - 22 clock gates and a buffer behind each. The gate's clock runs 66 to
       79 ps ahead of its macro's pin at SS and its setup is 60 to 85 ps
       against the macro's 50 ps, so the enable must settle 75 to 115 ps
       earlier than before. The table banks' enable is the tightest: +6.2 ps
       at global route in a trial, against +8.1 ps at the macro pin in
       release 2.0, so it joins the paths we watch. No area to speak of, less
       current on the grid.
   * - Hold buffers: repair against the macros' clock arrival and the order
       of the chains, not by delay cells alone
     - up to 0.5 mW
     - Layout effort only. Not needed for the goal and not taken first.
   * - Sizing and threshold recovery on paths with slack
     - under 0.02 mW of leakage
     - None, but cell leakage is 0.019 mW in all, so it is not a power
       lever in this kit.

The first lever alone gives 175.5 - 29.2 = 146.3 mW, 11.7 mW under the
goal. Each pin saves 3.59 mW times the share of cycles that its port is not
enabled: 10.35 mW on the 16 input buffer pins, 14.11 mW on the four table
banks and 4.72 mW on the two quote stores. The gates and the buffer behind
each add about 0.1 mW. We take no register gating beyond release 2.0's, since
the registers' clock pins are 11.6 mW in all and 61% are gated already. Each
new gate drives one buffer and one macro pin, so there are no tree levels
behind them to save.

Each gate is the project's clock gate wrapper in front of one macro clock
pin, with its enable the same net as the macro's enable pin and its test
enable tied low. The macro acts on a clock edge only when that enable is
high (a write, or a read that loads the read data), so an edge that the gate
holds back would have changed nothing: the memory keeps its words and the
read data keeps the last word read. The input buffer and the table use the
read data only after the read that loaded it. The report generator may hold
a fetched quote row in the macro's output while ``rpt_axis_tready`` is low,
and a capture may write the other row in that time, so it relies on the read
data holding through a write edge, as our macro models define and as
releases 1.0 to 2.0 did; the gates pass write edges and change nothing
there. The kit's reference models give the old word of the written row
instead, so the real macros' behaviour must be confirmed (design review
R40). Release 3.1 removes that reliance (section Macro read ports).

The gates are an exception to the rule that clock gates take their test
enable from ``scan_en``: a macro needs no clock in ``shift``, so the test
enable is tied low. In ``shift`` each gate still follows its enable, which
comes from scan flops, so the macros are written as they were with the free
clock of release 2.0, and a scan load leaves their contents undefined.
Software writes the tunnel table again after scan test, as before.

The Vt plan is release 2.0's: RVT base, synthesis weighs RVT, LVT and SLVT,
repair adds no SLVT, and only the last round on the routed layout may, with
the share under 5% against the specification's 25%. ``REVISION`` reads
0x0000_0300 (``MAJOR`` 3, ``MINOR`` 0), a new base, with its 16 bits built
of tie-cell pairs as in release 2.0 (section Revision bits), and the spare
cells of release 2.0's plan go in after the first placement. The outline,
the pins, their order, the supply bumps and the macro places are release
2.0's, which are release 1.0's, so the base drops into the same slot.

Macro read ports
================

Each macro loads its read data on an edge with its enable high and drives
it until a later edge changes it. No document of the macros says what those
later edges do. The three read-port models that we simulate agree on the
enabled read and differ after it. The ``$error`` is our models' own check
(section Same row read and written).

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Model
     - Enabled write of a single-port macro
     - Edge with the enable low
     - Same row read and written in the two-port file
   * - ``macros/``, read by the sign-off of releases 1.0 to 3.0
     - read data holds
     - read data holds
     - old word
   * - The kit's read port (``*_read_port.sv``), read from release 3.1
     - old word of the written row
     - read data unknown
     - old word, and an ``$error``
   * - Write-through (``*_write_through.sv``)
     - new word
     - read data unknown
     - unknown, and an ``$error``

For the two-port file of the input buffer the enable is the read enable and
the edge is one of the read clock. Its write port never changes the read
data in any model. Only our own models hold the read data through a write
and while the macro is idle, and nothing in the kit promises that hold, so
the design must not depend on it.

In releases 1.0 to 2.0.1 every macro clock pin runs free. From release 3.0
each pin is behind a clock gate enabled by that port's enable (section Power
recovery), so a macro sees an edge only when it reads or writes, and an idle
macro sees none.

Where read data is taken
------------------------

The table gives, for each use of read data, the edge ``E`` of the enabled
read, the edge at which a register of the core clock takes the data, and
what the macro sees in between. A register clocked by the same edge as the
macro's next access still takes the old read data, since the macro's output
changes only after its clock-to-output delay.

.. list-table::
   :header-rows: 1
   :widths: 15 15 20 17 17 16

   * - Macro and use
     - Read
     - Taken
     - Releases 1.0 to 2.0.1
     - Release 3.0
     - Release 3.1
   * - Input buffer, read-ahead into the output register (``fifo_rd_data``)
     - ``E``, with ``ram_read``
     - the first edge with ``advance``. This is ``E + 1`` when the output
       register is empty or popped in that cycle, and later while it holds
       a beat that is not popped.
     - Waits over edges of the free read clock with ``ren_in`` low.
       Relies on the hold.
     - The read clock is gated. The next read edge is the taking edge, so
       the data is kept.
     - As release 3.0.
   * - Tunnel table, lookup (``stage1_valid``, ``stage2_valid``)
     - ``E``, edge 1 of the packet
     - ``read_q`` at ``E + 1``. ``looked_up`` comes from ``read_q`` into the
       decision and the write-back slot at ``E + 2``.
     - Nothing. A lookup, write-back or access of the bank at ``E + 1``
       comes after ``read_q`` took the word.
     - Nothing.
     - Nothing.
   * - Tunnel table, register access (``ACCESS_READ``, ``ACCESS_MERGE``)
     - ``E``, the issue edge, into ``ACCESS_READ``
     - ``read_q`` at ``E + 1``, into ``ACCESS_MERGE``. The merged word goes
       to ``access_word`` or to the read response at ``E + 2``.
     - Nothing, as for a lookup.
     - Nothing.
     - Nothing.
   * - Report quote, fetch into ``read_data``
     - ``E``, with ``fetch``
     - the first edge with ``read_load``. This is ``E + 1`` unless
       ``read_valid`` and ``skid_valid`` are both set after ``E``, which
       needs ``rpt_axis_tvalid`` high and ``rpt_axis_tready`` low.
     - Waits over free edges. An idle edge or a capture write changes the
       data in the kit's model.
     - Waits. Idle edges are gated, but a capture writes the macro and
       replaces the data in the kit's model.
     - Always ``E + 1``.

Three cases take data later than the macro's next clock edge:

- The input buffer in releases 1.0 to 2.0.1. Beat 1 of a packet that
  enters an idle block is read at edge 3 and waits over edge 4, until beat 0
  is popped at edge 5 (section Pipeline and latency). A beat also waits
  while the fragmenter repeats header words or egress is held. With the
  kit's read port the waiting beat becomes unknown, so every packet of two
  beats or more is corrupted.
- The quote fetch in releases 1.0 to 2.0.1, whenever the report stream
  holds ``rpt_axis_tready`` low while beats wait in the read and skid
  registers. The waiting row meets idle edges and capture writes.
- The quote fetch in release 3.0, in the same state. The gates remove the
  idle edges, but a capture of the next quote may write the macro while the
  row waits (design review R40).

The input buffer of release 3.0 also takes data later than ``E + 1``, but
not later than the macro's next read edge. With ``ram_valid`` set,
``ram_read`` is high only together with ``advance``, so the read clock gate
passes no edge until the output register takes the waiting beat.

The table registers its read data at ``E + 1`` in every release and never
relies on the hold. Note that ``read_q`` loads on every core edge, so
between reads it follows whatever the macro drives. A packet that makes no
lookup copies it into its descriptor, and its output never uses the copy.

Rule
----

From release 3.1, the read data of a macro is taken no later than the
macro's next clock edge after the enabled read that loaded it. For the
two-port file only the read clock counts. A clock gate that gives the macro
no edge keeps the read data, so the data may wait as long as the gate is
closed. The design relies on nothing that a macro does at an edge with its
enable low or at a write.

Quote fetch
-----------

Release 3.1 adds one term to the fetch of the report generator. A fetch
also needs the output register to be empty, or fewer than two of the three
stages behind the macro to be full. The term is judged from registered state
alone, like the rest of the fetch:

.. code-block:: systemverilog

   assign row_room  = !rpt_axis_tvalid || !(sram_valid && read_valid || sram_valid && skid_valid || read_valid && skid_valid);
   assign fetch     = send_active && !cap_valid_q && (!sram_valid || read_load) && row_room;

A fetch at edge ``E`` sets ``sram_valid``, and ``read_load`` is
``sram_valid && !(read_valid && skid_valid)``. The row is therefore loaded
into ``read_data`` at ``E + 1`` when ``read_valid`` or ``skid_valid`` is low
after ``E``. We write ``s``, ``r`` and ``k`` for ``sram_valid``,
``read_valid`` and ``skid_valid`` in the cycle of the fetch.

- If ``rpt_axis_tvalid`` is low, the output register loads at ``E``, and
  ``skid_valid`` is low after it.
- Otherwise at most one of ``s``, ``r`` and ``k`` is set. With ``k`` set,
  ``r`` and ``s`` are low, nothing loads or pushes, and ``read_valid`` stays
  low. With ``k`` and ``r`` low, no push sets ``skid_valid``. With ``k`` low
  and ``r`` set, ``s`` is low, so the row in ``read_data`` is pushed and
  none is loaded, and ``read_valid`` falls.

In every case ``read_valid`` or ``skid_valid`` is low after ``E``, so
``read_load`` is high in the cycle after each fetch and no row ever waits in
the macro output. ``rpt_axis_tready`` stays out of the fetch, as section
Budgets requires. A fetch with ``rpt_axis_tready`` high would have room as
well, but taking it in would put the port on the macros' enables, which
release 3.0's layout cannot time in metal (run record rp).

The price is the stream's rate. While the output register holds a beat, a
fetch waits in every cycle with the SRAM and read stages both full, so a
send moves one beat every two cycles even with ``rpt_axis_tready`` high. A
report of 20 beats takes 26 to 46 cycles from its first beat offered to its
last beat taken, against 20 to 40 in release 3.0, and with reporting
1,500-byte packets back to back the unit sends one report for every two
packets, one every 48 cycles or 23 million a second, where release 3.0 sent
4 for every 7, one every 42. The table gives the report generator's own
bench (``make report-rate``, run rd01), 100 reports a run (400 back to
back) with captures at random gaps: beats taken per cycle with ``rpt_axis_tready`` high while a
report waits, which counts the wait for the checksum and the pauses for
captures, and the cycles from a report's first beat offered to its last
beat taken.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 21 21

   * - ``rpt_axis_tready``
     - Beats per ready cycle, 3.1
     - Beats per ready cycle, 3.0
     - First beat offered to last taken, 3.1 (min, mean, max)
     - Same, 3.0
   * - always high
     - 0.480
     - 0.577
     - 26, 36.2, 46
     - 20, 27.2, 40
   * - always high, 24-beat reporting packets back to back
     - 0.417
     - 0.530
     - 26, 45.9, 46
     - 20, 30.0, 40
   * - high in 75% of cycles at random
     - 0.560
     - fails
     - 26, 43.5, 55
     - fails
   * - high in 50% of cycles at random
     - 0.683
     - fails
     - 36, 57.2, 84
     - fails
   * - high in every other cycle
     - 0.700
     - fails
     - 39, 55.6, 58
     - fails
   * - random bursts, high half the time
     - 0.617
     - fails
     - 33, 62.7, 111
     - fails

Release 3.0 fails the runs with backpressure on the first report beat that
waited across a capture write (with both models). Release 3.1 gives the same
figures with the kit's read port and with the write-through variant.

The workload offers one report every 100 cycles and loses none, and the
largest rate that the requirement asks for, 1,000,000 a second, is far below
the unit's. The packet path is unchanged: 25 cycles for a 1,500-byte packet
and at most 9 cycles of latency, as before.

Same row read and written
-------------------------

The two-port file is never asked to read a row in the cycle that writes it,
so its behaviour in that case does not matter. In ``frag_fifo`` a read is
made only while ``write_pointer != read_pointer`` (``unread``). The pointers
are 7 bits and the read pointer never passes the write pointer, so the two
pointers name the same row only when they are exactly 64 apart, with all 64
rows written and not yet read.

The writer is held by ``fifo_free``, which counts a row free again only once
its beat has been popped from the output register. The rows in use are
therefore at least the rows written and not yet read. The ingress raises
``s_axis_tready`` for a cycle only when ``fifo_free`` exceeds the beats
still on their way to the buffer (``port_valid``, and the beat accepted in
the current cycle), so a row is free for the beat that it may accept. The
rows in use never exceed 64. A write at an edge where the pointers are 64
apart would make 65, so it cannot happen.

The kit's read-port model and the write-through model of the two-port file
check this with an ``$error`` at every read edge on which the read and write
addresses are equal with both enables high. The simulator and sign-off both
fail a run on an ``$error``, so every bench run made with either model is
that check, sign-off's runs of release 3.1 included. The model in
``macros/``, which the sign-off of releases 1.0 to 3.0 read, does not check
it.

The check can only fire with all 64 rows unread. In the 12 runs at most 40
rows are unread (``errors``), so the bench alone comes nowhere near it. The
input buffer's own bench (``make fifo-full``, run rd01) has a writer as
eager as the ingress's rule on ``fifo_free`` allows and a reader with long
stalls, and fills the buffer to 64 unread rows some 700 times in each run
of 200,000 cycles, with both two-port models. The row read never comes
nearer than three rows to the row written, since two of the 64 beats sit
in the read-ahead stages. A writer one beat past ``fifo_free`` fails the
bench's own count of unread beats at once. The models' check fires only
later, after ``fifo_free``, which is 7 bits and does not saturate, has
wrapped from 0 to 127 and more beats follow, so the ingress's rule is what
the buffer rests on.

Checks
------

``make read-port-1.3``, ``read-port-3.0`` and ``read-port-3.1`` run the 12
bench runs of section Verification on each release's RTL, once with the
kit's read-port models of all three macros and once with the write-through
models (run rd01). Releases 1.0 to 2.0.1 share release 1.3's input buffer,
table and report generator. The runs of releases 1.3 and 3.0 are the
erratum's record and stay outside ``make signoff``; release 3.1's are part
of it. Sign-off's own bench runs of release 3.1 read the kit's read-port
models (``signoff/rems_frag_rp_fast.toml`` and ``rems_frag_rp_base.toml``),
and a third configuration runs its function checks with the write-through
models.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Release
     - Result, both models alike
   * - 1.3
     - Every run fails, 0 of 24 pass. ``directed`` fails at edge 592 on
       packet 0, a 65-byte packet whose beat 1 is unknown, and ``reports``
       on a checksum with 66 unknown bytes, the unknown beat 1 of its first
       packet captured into the quote and the checksum itself.
   * - 3.0
     - 22 of 24 pass. ``random`` (seed 8) fails at edge 6,901, where a
       report's ICMPv6 checksum is wrong. A fetched quote row waited in the
       macro output while the output and skid registers were full, and a
       capture wrote the macro.
   * - 3.1
     - 24 of 24 pass, with no ``$error``.

Note that with the input buffer failing first, the runs of release 1.3 do
not show the quote fetch's own failure. By the table above it waits in the
same state as release 3.0's, and over idle edges as well.

Release 4.0
===========

Release 4.0 is release 3.1's function on a new base for both grades, in the
same slot. It changes the RTL in four places, each for a weakness of release
3.1: the report stream runs at full rate again (design review R46), the macros
see no edge in scan shift or in a core reset (R39), the input buffer's
free-row count can no longer wrap (R47), and a first beat waits for the beats
still on their way into the buffer (R56, section Admission). The change is one
patch after release 3.1's five. ``REVISION`` reads 0x0000_0400. The patch
changes the locked bench in three places: the expected ``REVISION``, the paced
packets of section Admission in the ingress gaps run, and the workload's power
window (below). The data path is untouched, so a 1,500-byte packet cut for an
MTU of 1,280 still leaves within 25 cycles and the pass-through latency stays
9 cycles. The layout is new, with hold repaired by its cause (section Hold
buffers by cause below).

Report stream at full rate
--------------------------

In release 3.1 a fetch waits while the output register holds a beat and two
of ``sram_valid``, ``read_valid`` and ``skid_valid`` are set (section Quote
fetch). With ``rpt_axis_tready`` always high the SRAM and read stages stay
full behind the output register, so every other fetch waits and a send moves
one beat every two cycles. A report then takes 26 to 46 cycles from its first
beat offered to its last taken, against 20 to 40 in release 3.0, and reporting
1,500-byte packets back to back get one report in two.

Release 4.0 adds a second skid entry and replaces ``row_room`` with a
register that counts the rows held behind the macro, in the SRAM, read, skid
and output stages:

.. code-block:: systemverilog

   assign push      = read_valid && skid_count != 2'd2;
   assign read_load = sram_valid && (!read_valid || push);
   assign fetch     = send_active && !cap_valid_q && rows_held < 3'd4;

   rows_held <= rows_held + 3'(fetch) - 3'(rpt_axis_tvalid && rpt_axis_tready);

The two skid entries form a queue in order, with ``skid_head`` and
``skid_tail`` pointers, and each entry has its own clock gate. The output
register loads from the head entry while the queue holds a row, and from the
read register otherwise.

Every fetched row is still taken at the next edge, as section Macro read
ports requires. We write ``s``, ``r``, ``k`` and ``v`` for ``sram_valid``,
``read_valid``, ``skid_count`` and ``rpt_axis_tvalid``, and ``H = s + r + k +
v``.

- Rows only move from stage to stage, so each edge changes ``H`` by the
  fetch less the beat taken, as it changes ``rows_held``. Both are 0 after
  reset, so ``rows_held`` equals ``H``. A fetch needs ``H`` at most 3, so
  ``H`` is at most 4 after any edge, whatever ``rpt_axis_tready`` does.
- ``k > 0`` implies ``v = 1``, since a row stays in the queue only while the
  output register holds a beat that is not taken.
- After a fetch at edge ``E``, ``s = 1``, so ``r + k + v <= 3``. If ``r = 1``
  then ``k + v <= 2``, and ``k = 2`` would need ``v = 1``, so ``k <= 1`` and
  ``push`` is high. ``read_load`` is therefore high in the cycle after each
  fetch, and the row enters ``read_data`` at ``E + 1``.

The argument uses no value of ``rpt_axis_tready``, because ``fetch``,
``push`` and ``read_load`` come from registers only. Two immediate assertions
in the report generator check it in every simulation after reset:
``rows_held`` equals ``H``, and ``!sram_valid || read_load``. With the row
limit raised to 5, and with a count that ignores ``rpt_axis_tready``, the
report generator's bench fails in its four runs with backpressure on these
assertions before any wrong byte.

With ``rpt_axis_tready`` high the steady state is ``s = r = v = 1`` and ``k =
0``, so a row is fetched and a beat taken in every cycle. ``make
report-rate-4.0`` gives, with the kit's read port and with the write-through
variant alike:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - ``rpt_axis_tready``
     - Release 3.0
     - Release 3.1
     - Release 4.0
   * - always high, cycles a report (min, mean, max)
     - 20, 27.2, 40
     - 26, 36.2, 46
     - 20, 27.2, 40
   * - always high, 24-beat reporting packets back to back
     - 4 reports in 7
     - 1 in 2
     - 4 in 7 (400 for 699)
   * - high in 50% of cycles at random, cycles a report
     - not run
     - 36, 57.2, 84
     - 28, 53.3, 74

The report generator's bench bound is therefore 40 cycles again with the
stream always ready, and the back-to-back run must give at least four
reports in seven (``scripts/check_report_share.py``, which fails on release
3.1's run). With the bound at 40, release 3.1's runs fail.

``fetch`` is now one gate on ``send_active``, ``cap_valid_q`` and bit 2 of
``rows_held``, so the quote stores' enable, address and clock gate are nearer
their registers than in release 3.1. ``rpt_axis_tready`` reaches
``rpt_axis_tvalid``, ``rows_held``, the skid count and pointers, the sent
count and the clock gate of the output register, nine flops where release
3.1 had three, and no wide enable or data select, as section Budgets
requires. The worst of these paths, ``rpt_axis_tready`` to the output
register's clock gate, is the one that release 3.0 also had at the top of
its list; its slack is in the run record. The change costs 519 flops and one
clock gate.

Macros quiet in scan shift and in reset
---------------------------------------

From release 3.0 each macro clock pin is behind a gate whose enable is that
port's enable and whose test enable is tied low (section Power recovery). In
``shift`` those enables come from scan flops, so a shifted 1 in
``u_ingress.port_valid`` clocks and writes all eight input buffer macros, and
a shifted ``u_table.slot_queued`` writes a table entry (design review R39).
A gate-level run of release 3.1's routed netlist that writes all 1,024
tunnel table entries, shifts a full random load through every chain and
reads the table back finds 182 to 209 entries changed (``make
scan-table-3.1-fails``, eight seeds).

In release 4.0 each macro wrapper takes a ``quiet`` input, and the gate
enables and the macro's write enable are ANDed with its inverse. Each unit
drives ``quiet`` with ``scan_en || rst``, its core reset. With ``scan_en``
alone, the bench found a second fault: with the loaded state still in the
flops, the first function edges after ``test_mode`` falls can write a row
before the reset synchronizers assert, which lost one row in six of eight
seeds. Quiet in reset closes that, provided that scan test ends in this
order, which the integration notes give to the tester:

1. Both reset pins fall while ``scan_en`` is still high. In ``test_mode`` the
   pins drive the resets directly (section Clocks, modes and resets), so
   every macro is quiet from then on.
2. ``scan_en`` falls, and at least 16 ``core_clk`` edges follow with the
   pins low, so the registers are reset and both synchronizers hold their
   reset.
3. ``test_mode`` falls, then the pins rise after the reset's minimum length,
   as after any reset.

A capture (``scan_en`` low, resets high) clocks and writes the macros from
the loaded state as before, so capture and function are unchanged. A scan
load, a chain test and the exit above keep the macros' words, but an ATPG
pattern set has capture cycles, and a loaded ``u_table.slot_queued`` then
writes a table entry (design review R49). Software therefore still writes
the tunnel table again after scan test with capture cycles. With the kit's
read-port models, a capture whose loaded input buffer pointers are equal
also stops a pattern simulation on the same-row check. ``make
scan-table-4.0`` runs the bench of release 3.1 on release 4.0's routed
netlist with the kit's read-port models and the exit above. ``quiet`` adds one gate level to the gate enables,
and the core reset reaches 22 gate enables and 14 write enables, against the
core clock in ``func`` and the 10 ns clock in ``shift``.

Input buffer free rows
----------------------

``fifo_free`` is 7 bits and counted ``fifo_free - write + pop``. A writer one
beat past a full buffer wrapped it from 0 to 127, the ingress then saw free
rows, and in release 3.1 only the bench's own count of unread beats noticed
(design review R47). The count now stops at 0 and at 64, and two immediate
assertions in ``frag_fifo``, checked at every edge outside reset in the
simulator and in Verilator, stop a run with an ``$error`` on a write with
``fifo_free`` at 0 and on a pop with ``fifo_free`` at 64. In a legal run
neither limit is reached and the count is the same as before. ``make
fifo-full-4.0`` fills the buffer to 64 unread rows about 700 times a run, and
its writer one beat past ``fifo_free`` stops on the first assertion.

Admission behind beats on their way
-----------------------------------

Releases 1.0 to 3.1 take a first beat while at most 8 units are owed, on the
assumption that the units are done at one a cycle. Behind a fragmented packet
whose later beats come paced, the fragmenter catches up with its input and
waits for each beat, and the repeated header of the last fragment follows the
last beat's pop. A 100-byte packet right behind the 2,796-byte packet of
section Admission then leaves after 11 cycles (R56). Release 4.0 counts the
extra output beats owed in the ingress, from ``extra_step``, a unit done that
popped no input beat, and the edges until the newest beat can be popped, and
takes a first beat only while their sum is at most 7 as well. The comparison
is against constants for each value of the edge count, so the ready path gains
one comparator of a register and no adder. The bench's ingress gaps run sends
the 2,796-byte packet and three more whose last fragment is as short (2,785,
2,811 and 4,085 bytes), each with its beats after the header window every
second and every third cycle, and a 100-byte packet behind each: release 3.1
fails all eight with 11 cycles, and so does release 1.0 with its own bench;
release 4.0 passes with 10. ``make window-sweep-4.0`` runs the directed,
errors, latency and ingress gaps runs at windows of 96, 128, 160 and 192
bytes: at most 9 cycles at 96 to 160 and 10 at 192.

Power window
------------

Releases 1.1 to 3.1 take the workload's power window from the start of its
pass under the rate limit to its end, and release 1.0 takes the whole run, so
the window holds the table set-up before the traffic and the drain and counter
reads after it: in release 4.0's first layout 697 of the window's 4,686
cycles carried no packet. Release 4.0's bench opens the window at the pass's first accepted
packet beat and closes it at its last output beat on either stream, half a
cycle outside each (3,990 edges of traffic), and fails the run when either end
lies more than 4 cycles from that traffic. ``make power-window-selftest`` runs
the workload with the window of the whole pass and sees the run fail on that
check alone.

Hold buffers by cause
---------------------

Release 3.1's routed layout has 7,206 hold buffers, 15% of its instances.
``make hold-causes-3.1`` times every chain of them at both corners in both
modes on the layout's own parasitics, and ``runs/hold_causes_3_1.txt`` splits
them by the path that they pad:

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 32

   * - Cause
     - Buffers
     - Share
     - Slack without the chain
   * - Scan hop, flops on different clock leaves
     - 4,619
     - 64.1%
     - 2,859 between 0 and 10 ps
   * - Port paths (``s_axis_tdata``, ``s_axis_tkeep`` most)
     - 1,451
     - 20.1%
     - median -31 ps
   * - Into a macro
     - 941
     - 13.1%
     - 282 into ``u_quote_low``
   * - Functional register to register
     - 193
     - 2.7%
     -
   * - Scan hop, flops on one leaf
     - 2
     - 0.0%
     -

A scan hop joins a flop's ``QN`` to the next flop's ``SI`` with almost no
delay. Where the two flops hang on different leaves of the tree, the 5%
derate of the clock path that they do not share gives a median of 16 ps of
hold skew, against 0.4 ps on one leaf, where only 2 of 3,417 hops need a
buffer. The chains are stitched by location at placement, before the tree
exists, so 7,783 of 11,200 hops cross leaves. Only 5 buffers bind in
``shift`` alone, and the scan hops time the same in both modes, so shift
gives nothing to remove.

We take one remedy, the order of the chains by leaf. Once the trees are built
and balanced, and before any repair, the clock-tree stage orders each chain
again (``flow/scan_leaf_order.tcl``): it groups the chain's flops by leaf,
visits the groups nearest first from the scan input pin and ends with the
group nearest the scan output pin, and snakes through each group. Each chain
keeps its flops, its ports and its length, and the two synchronizer pairs
stay together. On release 3.0's own placed design the trial cut the
crossings from 7,783 to 864 and the hold buffers inserted at the clock tree
and global route from 5,607 to 3,605, with 2.4% less wire (run record r4).

Not taken, with the reason:

- A repair margin on the port paths alone. Every hold repair aims at 10 ps,
  because sign-off reads the AXI4-Lite inputs' hold slack 10 ps lower than
  the flow. 3,144 buffers of release 3.1 sit between 0 and 10 ps without
  their chain, but 2,859 of them are scan hops, which the order by leaf
  removes.
- An earlier clock at the quote macros. ``u_quote_low``'s clock arrives 10
  ps after the registers that feed it, 211 of its paths start at ``cfg_clk``
  registers with the 28 ps hold uncertainty between the clocks, and its 282
  buffers rest on the kit's typical-only SRAM timing, so the gain is an
  estimate.
- The port paths. ``s_axis_tdata`` and ``s_axis_tkeep`` need their 1,322
  buffers under the zero minimum input delay of the constraints; a minimum
  delay agreed with the header editor would remove them at integration.

The spares, the revision cells and their plan are release 3.0's, and a dry
run of a metal spin sets ``MINOR`` 1 on the routed layout. Synthesis may join
two inputs of one gate to a revision bit, and placement's repair then gave
the second a tie cell of its own, so a spin would change that bit in part
(design review R55). From release 4.0 placement keeps repair off the bits'
nets, and ``make r4-check-revision-loads`` traces every load of each bit to
the bit's own tie cell. The outline, the
pins, their order and the supply bumps are release 1.0's, so release 4.0
takes the slot of releases 1.0 to 3.1 at either grade.

Verification
============

A SystemVerilog reference model of packets and of the report rate limit's
token bucket, written from this specification and the interface document,
drives the scoreboard of the self-checking top-level testbench. The bench uses
no DPI and writes no files. It has 12 runs, under 40 s together.

Release 1.1 keeps the tests of release 1.0 and runs each of them more than
once within its run. The first pass is that of release 1.0, with the rate
limit off. A joint reset of the minimum length, in an idle block, then starts
a second pass with ``RPT_LIMIT`` at ``ENABLE``, ``BURST`` 8 and ``INTERVAL``
50, above the workload's report rate. The three reset tests run a third pass
with ``BURST`` 4 and ``INTERVAL`` 1,125, a limit that withholds reports. The
new test ``rate_limit`` shares the run of ``latency``
(``+test=latency,rate_limit``), so there are still 12 runs. The last column
gives what changed in release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 16 56 28

   * - Run
     - What it covers
     - Release 1.1
   * - ``workload``
     - Sustained back-to-back 1,500-byte oversize packets, random payload, MTU
       1,280, every fourth tunnel reporting, no backpressure. It gives the
       activity for power.
     - Two passes. The limit of the second withholds none of its reports.
   * - ``directed``
     - Pass-through of many sizes, fragment formats for ``U = 40`` and chains
       in RFC 8200 order, ``U`` just inside and just over the window, MTUs of
       1,500 and 9,000, identifiers per tunnel.
     - Two passes.
   * - ``latency``
     - Idle latency, two 1,500-byte packets then a small one, and a
       9,000-byte packet then a small one.
     - Two passes, then ``rate_limit`` in the same run.
   * - ``rate_limit``
     - Read-back of ``RPT_LIMIT`` after writes with every kind of ``wstrb``
       and with bits 30 to 28 set. Back-to-back reporting packets against a
       ``BURST`` of 1 and of 15, and spaced ones against 15. ``BURST`` 0, the
       limit off and turned on again, ``INTERVAL`` 0, 1 and 16,777,215.
       Writes that leave the value as it was, with full and partial strobes,
       which must not refill the bucket. A packet judged at each cycle offset
       from a token, with the bucket empty, full and half full, and an
       ``RPT_LIMIT`` write taken at each offset from a judgment, from an
       empty and a full bucket. Packets held behind egress backpressure
       while a token arrives. A long run of 150 reporting packets in mixed
       traffic, with three changes of rate, report-stream backpressure and,
       at the end, egress backpressure. ``DROP_RPT_LIMIT`` and the three
       report counters after each group.
     - New.
   * - ``backpressure``
     - Random backpressure on both output streams.
     - Two passes.
   * - ``ingress_gaps``
     - Random ingress pauses, inside extension chains too.
     - Two passes.
   * - ``errors``
     - Runt, broken chains, fragment header (first, after hop-by-hop, after
       a routing header), window overrun, report slots busy, each in its
       counter. Payload length fields above and below the bytes sent, for
       each decision and back to back, between consistent packets that keep
       their content, order and latency.
     - Two passes.
   * - ``reports``
     - Every report byte, with the checksum recomputed from ``rpt_axis``
       alone. Two and three back-to-back reporting packets.
     - Two passes.
   * - ``table``
     - Register and table access during traffic. Both kinds of table write at
       each cycle offset 0 to 8 after a lookup on a fragmenting tunnel.
       Counters read against their increments. Table reads keep their idle
       timing while packets of 1,263 to 1,280 bytes pass, which make no
       lookup.
     - Two passes.
   * - ``reset_core``, ``reset_cfg``, ``reset_both``
     - Each reset alone and both together in mid-traffic, at the minimum
       length, from a random start state, released in either phase of
       ``cfg_clk``, with an access in the first cycle after release.
       ``reset_cfg`` first raises ``test_mode`` for a short phase, changed
       only while both clocks are low. The register block then runs on
       ``core_clk`` and must answer reads and writes, and a cfg reset in that
       phase follows the pin.
     - Three passes. With the limit on, spaced reporting packets empty the
       bucket before each reset. After a core reset the first packets report,
       and they must find the bucket full. The first access after a cfg
       reset reads ``RPT_LIMIT`` as 0 or writes it again, the counters keep
       their counts, and the bucket is full again after the write.
   * - ``random``
     - Random mix of everything with random backpressure.
     - Two passes.

The bench checks each byte on both output streams against the model, and
fails on a fragment identifier that repeats on one tunnel. It computes each
report's checksum from the bytes it sees, not from the model.

No port shows the cycle in which a reporting packet is judged, so the bench
follows the bucket cycle by cycle, a few cycles behind the ports, and bounds
that cycle for each packet. It is no earlier than edge 4 after the packet's
first beat (Rems-FRAG interface document, section Requests that meet), and
no later than the edge at which the packet ahead can have left the buffer
head. The bench takes that edge from the last output handshake of a passed
or fragmented packet ahead, and from the last input beat and the length of a
report or a drop ahead, which is read out at one beat a cycle. In the same
way it bounds the cycle in which a cfg reset clears ``RPT_LIMIT`` and the one
in which the bucket is refilled after a core reset. Where such a window
holds a token, a change of ``RPT_LIMIT`` or a freed report slot, the bench
keeps every bucket state that the ports still allow and drops the states that
a later report, a missing report or a counter read contradicts. A packet for
which no state is left fails the run. Once the block is idle,
``DROP_RPT_BUSY`` and ``DROP_RPT_LIMIT`` must match a remaining state, and
``RPT_SENT``, ``DROP_RPT_BUSY`` and ``DROP_RPT_LIMIT`` must add up to the
reporting packets since the last core reset. Over all runs, 1,307 of the
1,330 reporting packets are judged in a window without a token, a change or
a freed slot, and in ``rate_limit`` 391 of 407, so nearly every decision is
checked exactly.

Release 1.3 adds the checks of ``REVISION`` to three runs, so there are
still 12:

- ``errors`` reads ``REVISION`` and its neighbours (0x20, 0x24, 0x28, 0x30,
  and 0x2D, 0x2E, 0x2F, 0xAC and 0x6C, which must end in SLVERR with data 0)
  before and after a write to it with each of ``wstrb`` 0xF, 0x1, 0x0, 0x3
  and 0xC, which must end in SLVERR with no effect. It writes ``ID``,
  ``STATUS`` and five counters with the same strobes, and reads ``RPT_LIMIT``
  as a driver's probe does.
- ``table`` offers a read of ``REVISION`` while a table access of each kind is
  outstanding, idle and in traffic, with the table's response held 0 to 8
  cycles. The read must be taken only after the table's response, and the
  two responses must come in that order.
- The three reset runs read ``REVISION`` as the access made inside a core
  reset and as the first access after each reset ends, in both phases of
  ``cfg_clk``, and in the test-mode phase of ``reset_cfg``. After a register
  reset the read must not be taken while the reset is on.

Each new check was seen to fail on a changed copy of the RTL (a value of
0x104, 0x2C still SLVERR, a write answered OKAY or landing in ``TBL_INDEX``,
0x2C decoded from bits 5 to 2 alone, a wrong value during a core reset, a
read taken in a register reset, a response before the last was taken). In
the core reset alone the first read after the release waits behind the
access made inside the reset, and is taken 7 edges after the release, not in
the first cycle.

``DROP_RPT_LIMIT`` is 32 bits and wraps like every counter, but its wrap is
not tested. A reporting packet is at least 21 beats long, so the block judges
at most one every 21 cycles, and 2^32 drops would take about 9e10 cycles,
some 80 s of operation, far beyond any simulation.

The bench prints two figures:

- ``FIGURE frag_cycles N`` in ``workload``: the most cycles any fragmented
  packet takes on egress, from the first beat of its first fragment to the
  last beat of its last, over both passes. The goal is at most 26.
- ``FIGURE latency_cycles N`` in every run without egress backpressure: the
  most over all its packets and passes. The goal is at most 10. In
  ``ingress_gaps`` a packet whose header window was paused is left out, since
  the bound does not hold for it. In the run of ``latency`` and
  ``rate_limit``, the stretches of ``rate_limit`` that hold egress low are
  left out in the same way.

The sign-off command checks the bench on the RTL and the netlists, coverage,
mutants, equivalence, clock-domain crossings, timing in both modes at SS and
FF, the layout, power and IR drop. Our own short checks cover the rest:

- the floorplan check: utilization of the L, an empty notch, pin sides, macro
  orientation and regions, scan chains and routing layers
- a scan shift simulation through each chain
- a four-state simulation in which no control output is unknown after reset
- the SLVT share and the instance count as placed
- the IR map at 1.25 times the workload's power

The sign-off bench cannot set parameters and runs the window as built, 192
bytes. ``make window-sweep`` builds the same bench with the simulator at
windows of 96, 128, 160 and 192 bytes and runs ``directed``, ``errors`` and
``latency`` at each. Every window-edge case of the bench follows the window.
CI runs the sweep. The run records list what has run and what has passed.
