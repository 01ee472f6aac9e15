===================
Rems-FRAG interface
===================

Rems-FRAG has three 512-bit AXI4-Stream ports and one 32-bit AXI4-Lite port.
Packets enter from the egress header editor on ``s_axis`` and leave toward the
port MAC on ``m_axis``, either unchanged or cut into fragments. Packet Too Big
reports leave on ``rpt_axis`` toward recirculation. Software reaches the
control registers, the counters and the tunnel table over ``s_axil``.

The streams run on ``core_clk`` and the register port on ``cfg_clk``. Every
output is driven straight from a flip-flop, and every input, each ``tready``
included, lands in a flip-flop before it fans out. From release 4.0
``rpt_axis_tready`` is the exception: it reaches nine flip-flops and the
clock gate of the report's output register through a few gates, within the
report stream's input budget.

Ports
=====

A budget is the part of the cycle that the logic outside the block takes. It
counts from the mean arrival of the port's clock at the block's registers. An
input is valid at most that long after the rising edge, and an output must be
valid that long before the next rising edge. The minimum delay, for hold, is 0
on every port. Inputs are driven by a ``BUFx2_ASAP7_75t_R`` and outputs drive
4 fF.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 10 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     -
     - Core clock, 889 ps (1.125 GHz).
   * - ``cfg_clk``
     - in
     - 1
     -
     -
     - Register clock, 1,778 ps. The chip top divides ``core_clk`` by 2, and
       the rising edges of the two clocks coincide at the pins within 20 ps.
   * - ``core_rst_n``
     - in
     - 1
     - async
     -
     - Reset of the core domain, active low.
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     -
     - Reset of the register domain, active low.
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - 1 in scan test. The register domain is then clocked by ``core_clk``
       and the reset synchronizers are bypassed. 0 in operation.
   * - ``scan_en``
     - in
     - 1
     - ``core_clk``
     - 4.0 ns in shift
     - Scan shift enable and test enable of every clock gate. 0 in operation.
   * - ``scan_in``
     - in
     - 16
     - ``core_clk``
     - 4.0 ns in shift, 444 ps in func
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 16
     - ``core_clk``
     - 4.0 ns in shift, 444 ps in func
     - Scan chain outputs. The chains are stitched in the layout, and the RTL
       drives 0.

In shift mode ``core_clk`` runs at 10 ns, and the stream and register ports
carry 4.0 ns against it as well.

Ingress stream
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 10 50

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``core_clk``
     - 355 ps
     - Beat valid.
   * - ``s_axis_tready``
     - out
     - 1
     - ``core_clk``
     - 355 ps
     - Block takes the beat.
   * - ``s_axis_tdata``
     - in
     - 512
     - ``core_clk``
     - 355 ps
     - 64 bytes of the packet.
   * - ``s_axis_tkeep``
     - in
     - 64
     - ``core_clk``
     - 355 ps
     - Byte enables, one for each byte of ``tdata``.
   * - ``s_axis_tlast``
     - in
     - 1
     - ``core_clk``
     - 355 ps
     - Last beat of the packet.
   * - ``s_axis_tuser``
     - in
     - 10
     - ``core_clk``
     - 355 ps
     - Tunnel index, read on the first beat of a packet and ignored on the
       others.

Egress stream
-------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 10 50

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``core_clk``
     - 400 ps
     - Beat valid.
   * - ``m_axis_tready``
     - in
     - 1
     - ``core_clk``
     - 400 ps
     - MAC takes the beat.
   * - ``m_axis_tdata``
     - out
     - 512
     - ``core_clk``
     - 400 ps
     - 64 bytes of a packet or fragment.
   * - ``m_axis_tkeep``
     - out
     - 64
     - ``core_clk``
     - 400 ps
     - Byte enables.
   * - ``m_axis_tlast``
     - out
     - 1
     - ``core_clk``
     - 400 ps
     - Last beat of a packet or fragment.

Report stream
-------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 10 50

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``rpt_axis_tvalid``
     - out
     - 1
     - ``core_clk``
     - 480 ps
     - Beat valid.
   * - ``rpt_axis_tready``
     - in
     - 1
     - ``core_clk``
     - 480 ps
     - Recirculation takes the beat.
   * - ``rpt_axis_tdata``
     - out
     - 512
     - ``core_clk``
     - 480 ps
     - 64 bytes of a Packet Too Big report.
   * - ``rpt_axis_tkeep``
     - out
     - 64
     - ``core_clk``
     - 480 ps
     - Byte enables, all ones.
   * - ``rpt_axis_tlast``
     - out
     - 1
     - ``core_clk``
     - 480 ps
     - Last beat of a report (beat 19).

Register port
-------------

Every ``s_axil`` port has a budget of 890 ps against ``cfg_clk``.

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``s_axil_awvalid``
     - in
     - 1
     - Write address valid.
   * - ``s_axil_awready``
     - out
     - 1
     - Write address taken.
   * - ``s_axil_awaddr``
     - in
     - 8
     - Write byte address.
   * - ``s_axil_awprot``
     - in
     - 3
     - Ignored.
   * - ``s_axil_wvalid``
     - in
     - 1
     - Write data valid.
   * - ``s_axil_wready``
     - out
     - 1
     - Write data taken.
   * - ``s_axil_wdata``
     - in
     - 32
     - Write data.
   * - ``s_axil_wstrb``
     - in
     - 4
     - Byte strobes of the write data.
   * - ``s_axil_bvalid``
     - out
     - 1
     - Write response valid.
   * - ``s_axil_bready``
     - in
     - 1
     - Master takes the write response.
   * - ``s_axil_bresp``
     - out
     - 2
     - OKAY (0) or SLVERR (2).
   * - ``s_axil_arvalid``
     - in
     - 1
     - Read address valid.
   * - ``s_axil_arready``
     - out
     - 1
     - Read address taken.
   * - ``s_axil_araddr``
     - in
     - 8
     - Read byte address.
   * - ``s_axil_arprot``
     - in
     - 3
     - Ignored.
   * - ``s_axil_rvalid``
     - out
     - 1
     - Read data valid.
   * - ``s_axil_rready``
     - in
     - 1
     - Master takes the read data.
   * - ``s_axil_rdata``
     - out
     - 32
     - Read data, 0 with SLVERR.
   * - ``s_axil_rresp``
     - out
     - 2
     - OKAY (0) or SLVERR (2).

Streams
=======

A beat is transferred on a rising edge of ``core_clk`` at which ``tvalid`` and
``tready`` are both high. Once the block raises ``m_axis_tvalid`` or
``rpt_axis_tvalid``, it holds the beat until the handshake, and only a core
reset takes it back. The header editor must follow the same rule on
``s_axis``. Either side may pause between beats.

- Byte ``i`` of a beat is ``tdata[8*i+7:8*i]``, and ``tkeep[i]`` marks it.
  Byte 0 of beat 0 is the first byte of the IPv6 header.
- Fields of more than one byte are in network order, with the most
  significant byte at the lower index.
- ``tkeep`` is all ones on every beat but the last. On the last beat it is
  contiguous from byte 0 and holds 1 to 64 bytes. The block drives ``tkeep``
  the same way on both output streams.
- ``tlast`` marks the last beat of each packet. On the egress stream every
  fragment is a packet of its own.
- Packets leave ``m_axis`` in the order in which they arrived, and the
  fragments of one packet leave back to back in order of offset. Reports leave
  ``rpt_axis`` in the order of their packets. The two output streams have no
  order between them.

The block assumes that every packet on ``s_axis`` is an IPv6 packet with
``tkeep`` as above. A packet of one beat is dropped and counted, whatever its
payload length field gives. It reads no table entry, takes no identifier and
holds no first beat behind it. The payload length field should equal the
packet's length less 40. What the block does
with a packet whose field disagrees with its beats is given under Length
errors.

``s_axis_tready`` also falls between packets. The block holds a packet's first
beat while the packets ahead of it owe too many output beats for the latency
bound, counting the cycles that the block may wait for their beats still on the
way into its input buffer, or, behind a packet whose field gives more than
1,280 bytes but whose ``tlast`` came before the beats that the field gives,
until the block is empty. It holds any beat while its input buffer is full. Beats inside a
packet are never held for latency. The admission rule is in the Rems-FRAG
specification, section Admission.

Latency is counted in ``core_clk`` cycles from the handshake of a packet's
first beat on ``s_axis`` to the handshake of its first beat on ``m_axis``. It
is at most 10 cycles for every packet while ``m_axis_tready`` stays high from
the packet's first beat in to its first beat out. Backpressure on ``rpt_axis``
does not change it. The bound assumes that the beats holding a packet's first
``HDR_WINDOW_BYTES`` bytes (192 as built) arrive without a pause. A pause
there, before a beat that holds a header that the walk reads, delays a packet
that is fragmented by at most as many cycles as it lasts, because its
unfragmentable length is not known before those beats arrive.

Length errors
=============

The block decides on a packet from its first beats, so it takes the packet's
length from the payload length field and does not compare the field with the
beats that follow. Here ``Lf`` is 40 plus the payload length field and ``Ls``
is the number of bytes sent up to ``tlast``. When the two differ, the packet
is decided from ``Lf`` exactly as if it were ``Lf`` bytes long, and its beats
are handled as below.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Decision
     - ``Ls`` more than ``Lf``
     - ``Ls`` less than ``Lf``
   * - Pass
     - The packet leaves exactly as sent, all ``Ls`` bytes, with its field
       unchanged.
     - The same.
   * - Fragment
     - The fragments are those of a packet of ``Lf`` bytes, built from its
       first ``Lf`` bytes. The bytes past ``Lf`` are dropped.
     - The fragments are those of a packet of ``Lf`` bytes. Every fragment
       byte that would come from packet offset ``Ls`` or later is not
       specified.
   * - Report
     - The report quotes bytes 0 to 1,231 as sent.
     - Quote bytes that would come from packet offset ``Ls`` or later are not
       specified. The checksum is correct for the report as it leaves.
   * - Drop
     - Every beat is dropped.
     - The same.

A walk that needs a header in a beat that was never sent ends as a broken
chain, and the packet is dropped into ``DROP_CHAIN``. A fragment header needs
no beat of its own, so it still drops the packet into ``DROP_FRAG_HDR``. Bytes of the last beat
outside ``tkeep`` are read as they are on ``tdata``.

For such a packet, in every case:

- The block never stalls. The packets ahead of it and behind it keep their
  content, their order and the latency bound.
- A decision to fragment takes exactly one identifier from the tunnel, so no
  identifier is handed out twice.
- Fragments and reports have the lengths, header fields, offsets and M flags
  that ``Lf`` gives, with ``tkeep`` as for any packet. Bytes that are not
  specified are sent in their place.
- The counters count the packet by its decision, as for any packet. No
  counter records the mismatch itself.

Packet formats
==============

A packet that fits its tunnel's MTU leaves unchanged. The rules that decide
between passing, fragmenting, reporting and dropping, and the walk that finds
the unfragmentable length ``U``, are in the Rems-FRAG specification, sections
Packet decisions and Extension-chain walker.

Fragments
---------

The sizes of the fragments follow from the tunnel's MTU (after the 1,280-byte
floor) and from ``U``:

- ``L = floor(MTU / 8) * 8`` is the length of every fragment but the last.
- ``F = L - U - 8`` is the payload of every fragment but the last, a multiple
  of 8.
- ``P = 40 + payload length - U`` is the length of the fragmentable part.
- ``n = ceil(P / F)`` fragments are sent, at least 2.
- Fragment ``k`` (0 to ``n - 1``) carries ``Pk = F`` payload bytes, and the
  last carries ``P - (n - 1) * F``. It is ``U + 8 + Pk`` bytes long.

Fragment ``k`` holds these bytes:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Bytes
     - Content
   * - 0 to ``U - 1``
     - Bytes 0 to ``U - 1`` of the packet, with two changes. Bytes 4 and 5
       hold the payload length ``U + 8 + Pk - 40``. The next-header byte at
       offset ``nh`` holds 44.
   * - ``U``
     - Next header of the fragment header, the packet's original byte at
       offset ``nh``.
   * - ``U + 1``
     - Reserved, 0.
   * - ``U + 2`` and ``U + 3``
     - One 16-bit field, byte ``U + 2`` more significant. The fragment offset
       ``k * F / 8`` is in bits 15 to 3, bits 2 and 1 are zero, and the M flag
       is in bit 0 (1 for every fragment but the last).
   * - ``U + 4`` to ``U + 7``
     - Identification, the tunnel's next fragment identifier as looked up.
   * - ``U + 8`` onward
     - Bytes ``U + k * F`` to ``U + k * F + Pk - 1`` of the packet.

``nh`` is 6 (the IPv6 header's own next-header byte) when ``U`` is 40. Else it
is the offset of the last extension header counted in ``U``, a hop-by-hop or
routing header, whose first byte is its next-header field. Every fragment of a
packet carries the same identification.

As an example, a 1,500-byte packet with ``U = 40`` on a tunnel with an MTU of
1,280 gives ``L = 1,280``, ``F = 1,232`` and ``P = 1,460``. It leaves as a
1,280-byte fragment (20 beats, offset 0, M = 1, payload length 1,240) and a
276-byte fragment (5 beats, offset 154, M = 0, payload length 236).

Packet Too Big report
---------------------

A report is a 1,280-byte ICMPv6 Packet Too Big message (RFC 4443, section 3.2)
in exactly 20 beats, with ``tkeep`` all ones and ``tlast`` on beat 19.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Bytes
     - Content
   * - 0 to 3
     - 0x60, 0x00, 0x00, 0x00 (version 6, traffic class 0, flow label 0).
   * - 4 and 5
     - Payload length 1,240 (0x04, 0xD8).
   * - 6
     - Next header 58.
   * - 7
     - Hop limit from ``RPT_HOP_LIMIT``.
   * - 8 to 23
     - Source address from ``RPT_SRC0`` to ``RPT_SRC3``.
   * - 24 to 39
     - Destination address, bytes 8 to 23 of the reporting packet (its
       source).
   * - 40
     - Type 2.
   * - 41
     - Code 0.
   * - 42 and 43
     - Checksum.
   * - 44 to 47
     - MTU, the tunnel's MTU after the 1,280-byte floor, as 32 bits.
   * - 48 to 1,279
     - Bytes 0 to 1,231 of the reporting packet.

A reporting packet is longer than 1,280 bytes, and the quote is always full.
Report byte ``48 + i`` is packet byte ``i``. Beat 0 of a report therefore
ends with the packet's first 16 bytes, and each later beat ``r`` holds the
last 48 bytes of the packet's beat ``r - 1`` and the first 16 of its beat
``r``.

The checksum follows RFC 4443, section 2.3. It is the one's complement of the
one's complement sum of 16-bit words, each taken with its first byte as the
more significant, over:

- the pseudo-header of RFC 8200, section 8.1: source address, destination
  address, the upper-layer length 1,240 as 32 bits, three zero bytes and next
  header 58
- the word 0x0200 (type and code), a zero checksum and the MTU as two words
- the 616 words of quote bytes 0 to 1,231

A sum of 0xFFFF gives a checksum of 0x0000, which is sent as it is.

The hop limit and source address are read when the first beat of the quote is
captured. The source address resets to zero, so software must write
``RPT_SRC0`` to ``RPT_SRC3`` before it sets the policy bit of any tunnel. The
four words are not written at once, and they should change only while no
tunnel reports.

Registers
=========

Registers are 32 bits wide at byte addresses. Unused bits read 0, and writes
to them are ignored.

.. list-table::
   :header-rows: 1
   :widths: 9 16 9 13 53

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x4652_4147
     - [31:0] "FRAG" in ASCII.
   * - 0x04
     - ``RPT_HOP_LIMIT``
     - RW
     - 0x0000_00FF
     - [7:0] Hop limit of reports.
   * - 0x08
     - ``STATUS``
     - RO
     - live
     - [0] Core logic in reset. [1] Table access in progress, which
       always reads 0.
   * - 0x0C
     - ``RPT_LIMIT``
     - RW
     - 0
     - [23:0] ``INTERVAL``, ``core_clk`` cycles between tokens of the report
       rate limit (0 acts as 1). [27:24] ``BURST``, bucket size in reports.
       [31] ``ENABLE``, 1 to limit the rate of reports. From release 1.1.
       ``INTERVAL`` counts cycles, so the same value gives a shorter time
       in release 2.0 (750 ps a cycle) than in releases 1.1 to 1.3
       (889 ps): 1 us takes 1,125 cycles at 1.125 GHz and 1,333 at
       1.333 GHz.
   * - 0x10
     - ``RPT_SRC0``
     - RW
     - 0
     - Report source address bytes 0 to 3, byte 0 in [31:24].
   * - 0x14
     - ``RPT_SRC1``
     - RW
     - 0
     - Bytes 4 to 7.
   * - 0x18
     - ``RPT_SRC2``
     - RW
     - 0
     - Bytes 8 to 11.
   * - 0x1C
     - ``RPT_SRC3``
     - RW
     - 0
     - Bytes 12 to 15.
   * - 0x20
     - ``TBL_INDEX``
     - RW
     - 0
     - [9:0] Tunnel table entry that ``TBL_ID`` and ``TBL_CFG`` reach.
   * - 0x24
     - ``TBL_ID``
     - table
     - none
     - [31:0] Next fragment identifier of the entry. A write is an identifier
       write.
   * - 0x28
     - ``TBL_CFG``
     - table
     - none
     - [13:0] MTU in bytes. [16] Policy, 1 to report and 0 to fragment. A
       write is a {policy, MTU} write, which keeps the identifier.
   * - 0x2C
     - ``REVISION``
     - RO
     - 0x0000_0103 in release 1.3, 0x0000_0200 in release 2.0
     - [15:8] ``MAJOR``, the major release. [7:0] ``MINOR``, the minor
       release. From release 1.3. The value is fixed, like that of ``ID``,
       and section Release identification gives it for each release.
   * - 0x40 to 0x64
     - counters
     - RO
     - 0
     - [31:0] Event counts, listed below.

Counters
--------

Each counter is 32 bits and wraps. Counters clear only on a core reset.

.. list-table::
   :header-rows: 1
   :widths: 9 18 73

   * - Address
     - Name
     - Counts
   * - 0x40
     - ``PKT_IN``
     - First beat of a packet taken on ``s_axis``.
   * - 0x44
     - ``PKT_PASS``
     - Packet decided to pass unchanged.
   * - 0x48
     - ``PKT_FRAG``
     - Packet decided to be fragmented.
   * - 0x4C
     - ``FRAG_OUT``
     - Fragment whose last beat has entered the egress buffer.
   * - 0x50
     - ``RPT_SENT``
     - Report whose last beat was taken on ``rpt_axis``.
   * - 0x54
     - ``DROP_CHAIN``
     - Oversize packet on a fragmenting tunnel with a broken chain, or with an
       unfragmentable part beyond the header window.
   * - 0x58
     - ``DROP_FRAG_HDR``
     - Oversize packet on a fragmenting tunnel that already has a fragment
       header.
   * - 0x5C
     - ``DROP_RPT_BUSY``
     - Reporting packet that found both report slots in use.
   * - 0x60
     - ``DROP_RUNT``
     - Packet of one beat.
   * - 0x64
     - ``DROP_RPT_LIMIT``
     - Reporting packet that found a slot free but no token in the report
       rate limit's bucket. From release 1.1.

``PKT_PASS``, ``PKT_FRAG``, ``DROP_CHAIN``, ``DROP_FRAG_HDR`` and
``DROP_RUNT`` count when the packet is decided on ingress, before any of its
beats leave the block. A reporting packet is counted only when its report is
sent or dropped, so it counts in exactly one of ``RPT_SENT``,
``DROP_RPT_BUSY`` and ``DROP_RPT_LIMIT``, unless a core reset comes first.

Access rules
------------

- The slave takes one transaction at a time. It takes a write when the write
  address and write data are both valid, raising ``awready`` and ``wready``
  together for one cycle, and a read when the read address is valid. It takes
  nothing new until the master has taken the previous response.
- An address that is not in the map, including one whose two low bits are not
  zero, and a write to a read-only register end in SLVERR with no effect.
  A read that ends in SLVERR returns 0.
- Writes to ``RPT_HOP_LIMIT``, ``RPT_LIMIT``, ``RPT_SRC0`` to ``RPT_SRC3``
  and ``TBL_INDEX`` honour ``wstrb`` byte by byte.
- ``TBL_ID`` and ``TBL_CFG`` are table accesses. Their response comes once the
  core domain has made the access. A write with ``wstrb`` other than 0xF ends
  in SLVERR with no effect.
- The MTU is stored as written, and reads return it so. The 1,280-byte floor
  applies only when a packet is judged.
- The tunnel table is not cleared by any reset, and its content after
  power-up is undefined. Software must write a tunnel's entry, both its
  identifier and its {policy, MTU}, before it sends traffic on that tunnel.
- ``STATUS[1]`` is set only while a table access of the slave is
  outstanding. The slave takes no read until that access has ended, so a read
  of ``STATUS`` always returns 0 in bit 1.
- ``REVISION`` returns OKAY and its value on every read, whatever the state
  of the core domain, including the first read after a register or core
  reset ends and a read during a core reset. A read that arrives while a
  table access is outstanding waits, like any other, until that access has
  been answered. A write to it ends in SLVERR with no effect, whatever
  ``wstrb``, and so does a write of any ``wstrb`` to another read-only
  register.

Release identification
----------------------

Software tells the releases apart by two reads. Release 1.2 has release
1.1's function and its masks are made, so no read tells those two apart.
This falls short of telling every release apart, and a driver needs no
workaround that separates them, since they behave alike at every port.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Release
     - Read of 0x2C (``REVISION``)
     - Read of 0x0C (``RPT_LIMIT``)
     - Driver's conclusion
   * - 1.0
     - SLVERR, data 0
     - SLVERR, data 0
     - release 1.0
   * - 1.1, 1.2
     - SLVERR, data 0
     - OKAY, the register
     - release 1.1 function
   * - 1.3
     - OKAY, 0x0000_0103
     - OKAY, the register
     - ``MAJOR``.``MINOR``, release 1.3
   * - 2.0, 2.0.1
     - OKAY, 0x0000_0200
     - OKAY, the register
     - ``MAJOR``.``MINOR``, release 2.0
   * - 3.0
     - OKAY, 0x0000_0300
     - OKAY, the register
     - ``MAJOR``.``MINOR``, release 3.0
   * - 3.1
     - OKAY, 0x0000_0301
     - OKAY, the register
     - ``MAJOR``.``MINOR``, release 3.1
   * - 4.0
     - OKAY, 0x0000_0400
     - OKAY, the register
     - ``MAJOR``.``MINOR``, release 4.0

Release 2.0 is a new layout of release 1.3's function for the 1.333 GHz
grade, and reads ``MAJOR`` 2 and ``MINOR`` 0. Each of its 16 ``REVISION``
bits is wired to one of two tie cells of its own, a high and a low one, which
are both placed. A later metal-only release can therefore change any of the
bits. Release 2.0.1 is release 2.0's silicon with new hand-off views, so it
reads the same. Release 3.0 is a new base for the same grade, with the SRAM
clocks gated for power, and reads ``MAJOR`` 3 and ``MINOR`` 0; its bits are
built as release 2.0's. Releases 2.0, 2.0.1 and 3.0 behave alike at every
port. Release 3.1 is release 3.0's silicon with a metal fix of the report
generator, reads ``MAJOR`` 3 and ``MINOR`` 1, and serves both grades in the
slot of every earlier release. It differs from release 3.0 at one port only,
in the spacing of report beats (section Requests that meet, row Report beats
and ``rpt_axis_tready``). Release 4.0 is a new base for both grades in the
same slot, reads ``MAJOR`` 4 and ``MINOR`` 0, sends report beats back to
back again, and keeps the tunnel table across a scan load that ends as the
integration notes give.

A later metal-only release changes ``MINOR``, and a driver that finds
``REVISION`` applies its workarounds by that value. Neither read has an
effect, so the probe can run at any time after the register reset has ended.
The probe reads an address that answers SLVERR on releases 1.0 to 1.2, so
the interconnect and processor of the chip must return that response to the
driver as an error code, not raise an exception that stops it.

Requests that meet
==================

Tunnel table
------------

Each entry is one 64-bit word: the identifier in bits 31 to 0, the MTU in bits
45 to 32 and the policy in bit 46. A lookup reads the entry of each packet
longer than 1,280 bytes on ingress, and a shorter packet, which cannot be
oversize, reads nothing. Every oversize packet on a fragmenting
tunnel then writes the identifier plus one back to its entry, before the
walker has judged its chain. A packet that the walker drops still uses an
identifier. Identifiers wrap at 2^32.

The outcome where requests meet on one entry is as follows.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests on one entry
     - Outcome
   * - Lookup while a write-back is pending
     - The lookup gets the identifier plus one, as if the write-back were
       done.
   * - Lookup and an AXI4-Lite write of either kind
     - A lookup before the write's response may see the old or the new
       values, and the order is free. A lookup after the response sees the
       new values. A packet keeps the values that its own lookup returned.
   * - Write-back and a {policy, MTU} write
     - The entry ends with the new policy and MTU and with the identifier
       advanced by every write-back, whichever reaches the SRAM first. No
       identifier is lost or issued twice.
   * - Write-back and an identifier write
     - A write-back of a lookup made before the identifier write takes effect
       reaches the SRAM first, and the identifier write replaces it. The entry
       ends with the written identifier, and the next packet's lookup gets
       it.
   * - AXI4-Lite read and a write-back
     - The read returns the entry as it stands at one cycle between the
       request and the response, counting a pending write-back as done.
   * - Two AXI4-Lite accesses
     - They never meet, since the slave takes one transaction at a time.
       ``TBL_INDEX`` cannot change under a table access for the same reason.

As an example, entry 5 holds an MTU of 1,500 and identifier 100. Software
writes an MTU of 1,400 to ``TBL_CFG``. Its read of the entry comes one cycle
before the lookup of a 2,000-byte packet on tunnel 5, and its write comes one
cycle after. The packet is cut for 1,500 with identifier 100. The entry then
holds an MTU of 1,400 and identifier 101, the next packets are cut for 1,400
with identifiers 101, 102 and on, and ``TBL_CFG`` reads 1,400.

Counters, reports and registers
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - Counter read and an increment in the same cycle
     - The read returns the count without the increment, and the next read
       includes it. No increment is lost.
   * - Capture of a quote and sending of a report
     - Both use the quote SRAMs, and the capture goes first. The report being
       sent pauses, with ``rpt_axis_tvalid`` low between beats, while the next
       quote is captured.
   * - Report beats and ``rpt_axis_tready``
     - From release 3.1 the unit fetches a quote row only when the register
       stages behind the SRAMs are sure to take it at the next edge, judged
       without ``rpt_axis_tready``. While ``rpt_axis_tvalid`` is high a
       report's beats therefore follow each other about every second cycle,
       with ``rpt_axis_tvalid`` low between them, even while
       ``rpt_axis_tready`` stays high. A 20-beat report takes 26 to 46
       cycles from its first beat offered to its last beat taken with the
       stream always ready, and back-to-back reporting packets get one report
       in two. Releases 1.0 to 3.0 send the beats of a report back to back
       between captures, and so does release 4.0, whose stages hold up to
       four rows and count them in a register: with the stream always ready
       a 20-beat report takes 20 to 40 cycles, and back-to-back reporting
       packets get four reports in seven. The rates under backpressure are
       in the Rems-FRAG specification, sections Macro read ports and Release
       4.0.
   * - Reporting packet and the two report slots
     - A slot is in use from the first beat of its capture until its report's
       last beat is sent. A reporting packet that finds both slots in use is
       dropped and counted in ``DROP_RPT_BUSY``. One that arrives in the cycle
       in which a slot frees may find it free or in use, and the order is
       free. Because captures pause sends, the third of three back-to-back
       1,500-byte reporting packets is dropped even while
       ``rpt_axis_tready`` stays high.
   * - Reporting packet, the two report slots and the rate limit
     - A reporting packet is judged, against the slots and the rate limit,
       when its descriptor is loaded at the head of the input buffer. In a
       block that holds no other packet that is the cycle that ends at edge
       4, counted from the handshake of its first beat as edge 0. Behind a
       passed packet it is edge 4 or 5, behind a packet that is still
       leaving, as in the workload, edge 6 or later, and while
       ``m_axis_tready`` is low the wait has no bound. The slots are
       judged first. A packet that finds both in use is counted
       in ``DROP_RPT_BUSY`` and spends no token. One that finds a slot free
       and, with the limit on, no token is counted in ``DROP_RPT_LIMIT`` and
       spends nothing. Any other is reported, and with the limit on it spends
       one token.
   * - Token added and a reporting packet judged in the same cycle
     - The packet sees the bucket as it stood at the start of the cycle, so a
       packet that finds it empty is withheld, and the new token is there for
       the next packet. A token added and one spent in the same cycle cancel,
       and a token that finds the bucket full is lost.
   * - Write of ``RPT_LIMIT`` and a reporting packet
     - The register takes the new value at the ``cfg_clk`` edge at which
       ``bvalid`` rises. A packet judged in the ``core_clk`` cycle that
       begins at that edge or in the next one, or earlier, is judged by the
       old value and the old bucket. From the second ``core_clk`` cycle after
       that edge on, the new value applies and the bucket holds ``BURST``
       tokens. The first new token is added ``INTERVAL`` cycles later. A
       write that leaves the register's value as it was changes nothing, and
       the bucket is not refilled.
   * - Write of ``RPT_HOP_LIMIT`` or ``RPT_SRC0`` to ``RPT_SRC3`` and a
       capture
     - The new value applies to every report whose capture starts after the
       write's response. A capture that starts in the ``cfg_clk`` cycle of the
       response may take either value.
   * - Write and read arriving together
     - The write is taken first, then the read, so a read of the same address
       returns the written value.
   * - Any register access during a reset
     - See Resets below.

Resets
======

Each reset can be asserted alone or with the other. The pin enters a two-flop
synchronizer in its own domain, and the logic behind it resets synchronously.
The domain's ports reach their reset state within four cycles of the domain's
clock after the pin falls. The logic leaves reset two to three cycles after
the pin rises, and the block takes a transfer on the domain's ports again
within eight cycles of the pin rising. A transfer offered earlier is held by
its ready until then.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * -
     - ``core_rst_n`` low
     - ``cfg_rst_n`` low
   * - Clears
     - Every core-domain register: ingress, per-packet pipeline, descriptor
       queue, input buffer pointers, fragmenter, report slots, the report
       rate limit's bucket and timer, both output buffers, counters and
       pending write-backs. Packets inside the block are lost. The bucket is
       full again before the first packet after the reset is judged.
     - The register slave, ``RPT_HOP_LIMIT``, ``RPT_LIMIT``, ``RPT_SRC0`` to
       ``RPT_SRC3``, ``TBL_INDEX`` and the table request handshake.
   * - Keeps
     - Tunnel table, control registers.
     - Tunnel table, counters, every core-domain register. Packets keep
       flowing.
   * - ``s_axis``
     - ``tready`` low.
     - Unaffected.
   * - ``m_axis``
     - ``tvalid`` low.
     - Unaffected.
   * - ``rpt_axis``
     - ``tvalid`` low.
     - Unaffected. Reports whose capture starts four ``cfg_clk`` cycles or
       more after the pin falls carry the reset hop limit and source address. The rate limit is off, with its bucket
       empty, from at most 10 ``core_clk`` cycles after the pin falls until
       ``RPT_LIMIT`` is written again. ``DROP_RPT_LIMIT`` keeps its count.
   * - ``s_axil``
     - Accepts transfers. Table and counter accesses end in SLVERR with no
       effect, and their reads return 0. The other registers work as usual,
       and ``STATUS[0]`` reads 1.
     - ``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid`` low.

A reset in the middle of traffic leaves each port as follows.

- ``s_axis``: the packet being received is discarded with every packet in the
  block. After the reset the block takes the next beat offered as the first
  beat of a packet, so the header editor must resume at a packet boundary, for
  example by being reset with ``core_rst_n``.
- ``m_axis``: a packet or fragment being sent stops without ``tlast``.
  ``tvalid`` falls and stays low until the reset ends. The MAC must accept such
  a cut packet and discard it, and it must take the next beat after the reset
  as the first beat of a new packet.
- ``rpt_axis``: a report being sent is cut in the same way, and recirculation
  must discard it.
- ``s_axil`` under a core reset: a table or counter access that the core
  logic has not answered when the reset acts ends in SLVERR. One taken from
  four ``core_clk`` cycles after the pin falls up to the last ``core_clk``
  edge before it rises ends in SLVERR, one taken at the first edge after the
  rise may end in either response, and a later one is served. The entry then
  holds either its old value or the new one, never a mix, because the word is
  written whole. Software waits for ``STATUS[0]`` to read 0 before it uses the
  table or the counters.
- ``s_axil`` under a register reset: a transaction in progress when the reset
  acts is lost, and its response is never sent. One taken earlier may take
  effect, and be answered, before the ports reach their reset state. The
  master must be reset with ``cfg_rst_n`` or abandon a transaction in
  progress. A table write already handed to the core domain may still
  take effect.

A write-back reaches the SRAM before its packet's first beat can leave the
block, so the write-backs that a core reset loses belong to packets that have
sent nothing. A core reset therefore never lets an identifier that was sent be
issued again.

Minimum length
--------------

Each reset, alone or together with the other, must be held low for at least 16
``core_clk`` cycles (8 ``cfg_clk`` cycles) with both clocks running. The
longest chain that a reset must clear is the table request handshake after a
register reset. It takes two ``cfg_clk`` cycles through the synchronizer, one
more to clear the register domain, and one ``core_clk`` cycle for the core
domain to see it, 7 ``core_clk`` cycles in all. A core reset needs 3
``core_clk`` cycles to clear, and 2 more for the register domain to see it and
end a pending table access. One more cycle of each clock covers a pin edge that
the first synchronizer stage samples late, which gives 9 ``core_clk`` cycles.
The 16 required leave a margin over that. Every pipeline register and skid
buffer clears on one edge of its clock, and no SRAM content needs clearing.