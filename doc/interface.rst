Reedling-TMA interface
======================

This document specifies everything that is seen at the ports and registers of
``reedling_tma``. The block counts bytes and packets between pairs of address
aggregates. Descriptors enter on the descriptor stream, configuration packets
share that stream, and count records, spill records and read responses leave on
the export stream. A bench or a model can be written from this document alone.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     - 
     - Core clock, 1.1 GHz (909 ps) in the standard grade and 1.2 GHz
       (833 ps) in the fast grade.
   * - ``rst_n``
     - in
     - async
     - Core reset, active low, asserted asynchronously, released synchronously
       inside the block.
   * - ``host_clk``
     - in
     - 
     - Host clock, 400 MHz (2500 ps), asynchronous to ``clk``.
   * - ``host_rst_n``
     - in
     - async
     - Host reset, active low.
   * - ``desc_valid``
     - in
     - ``clk``
     - A packet is offered on ``desc_data``.
   * - ``desc_ready``
     - out
     - ``clk``
     - The block takes the offered packet at this edge. Driven from a
       register.
   * - ``desc_data[127:0]``
     - in
     - ``clk``
     - Descriptor or configuration packet.
   * - ``export_valid``
     - out
     - ``host_clk``
     - A word is offered on ``export_data``. Driven from a register.
   * - ``export_ready``
     - in
     - ``host_clk``
     - The host takes the offered word at this edge.
   * - ``export_data[127:0]``
     - out
     - ``host_clk``
     - Export word. Driven from a register.
   * - ``scan_en``
     - in
     - 
     - Scan shift enable. Held low in functional operation.
   * - ``scan_in[15:0]``
     - in
     - 
     - Scan chain inputs. Chains 0 to 14 are on ``clk``, chain 15 on
       ``host_clk``.
   * - ``scan_out[15:0]``
     - out
     - 
     - Scan chain outputs.

Both streams follow the valid/ready rule. A transfer happens at a rising edge
of the stream's clock at which valid and ready are both high. Once
``export_valid`` is high it stays high, with ``export_data`` unchanged, until
the word is taken or the host side is reset. ``desc_valid`` may be lowered and
``desc_data`` may change at any time before a transfer. The block accepts at
most one packet in any two consecutive core cycles. With ``desc_valid`` held
high, the sustained rate is exactly one packet every two core cycles, whatever
the export side does, except while a configuration read waits for space in the
export queue.

Descriptor stream
-----------------

Bits 127 and 126 of ``desc_data`` give the packet kind.

.. list-table::
   :header-rows: 1

   * - ``desc_data[127:126]``
     - Kind
   * - 00
     - Traffic descriptor
   * - 01
     - Configuration write
   * - 10
     - Configuration read
   * - 11
     - Reserved. The packet is accepted, dropped and counted in
       ``bad_packet_count``.

Traffic descriptor
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 127:126
     - Kind, 00
   * - 125
     - Family. 0 is IPv4, 1 is IPv6.
   * - 124:112
     - Reserved, ignored
   * - 111:96
     - Packet length in bytes
   * - 95:48
     - Source address, its top 48 bits
   * - 47:0
     - Destination address, its top 48 bits

An IPv4 address occupies bits 47:16 of its 48-bit field, and bits 15:0 are
ignored.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 127:126
     - Kind, 01 (write) or 10 (read)
   * - 125:124
     - Space. 0 is the registers, 1 the trie, 2 the table, 3 is reserved.
   * - 123:112
     - Reserved, ignored
   * - 111:96
     - Address within the space
   * - 95:80
     - Tag, returned in the read response header
   * - 79:64
     - Reserved, ignored
   * - 63:0
     - Write data. Ignored by a read.

.. list-table:: Configuration addresses
   :header-rows: 1

   * - Space
     - Address bits
     - Word
   * - Registers
     - 7:0 register index, 15:8 zero
     - One 64-bit register
   * - Trie
     - 7:0 word index, 10:8 level, 15:11 zero
     - One 128-bit word of a trie level
   * - Table
     - 7:0 set, 9:8 way, 15:10 zero
     - One 128-bit table entry

A memory word is 128 bits wide and a packet carries 64 bits of data. A write to
the trie or table space writes bits 63:0 of the word from the packet and bits
127:64 from the ``write_high`` register. A packet with space 3, with a nonzero
address bit outside the fields above, or with a way of ``WAYS`` or more, is
accepted, has no effect and is counted in ``bad_packet_count``. A read of such
an address still returns a response, with status 1 and an all-zero data word.

Packets leave a two-entry input buffer in stream order. Core cycles pair into
slots of two, which follow one another from reset, and ``desc_ready`` first
rises after ``rst_n`` in the second cycle of a slot. At most one packet leaves the
buffer in each slot. A packet taken at the port leaves in the slot after the
packet ahead of it, or, taken into an empty buffer, in the first slot that
starts after the edge that took it. A configuration read leaves it only once
two export queue words are reserved for its response, and until then the
packets behind it wait, so the port takes at most one packet beyond a waiting
read. Register writes and reads take effect when the packet leaves the buffer.
Memory writes and reads take effect when the packet reaches the memory, in
stream order with the descriptors around it (see `Ordering`_).

Trie
----

The trie has eight levels of 256 words. A word is a node, a leaf or empty.

.. list-table::
   :header-rows: 1

   * - Bits
     - Node
     - Leaf
   * - 127:126
     - 01
     - 10
   * - 125:72
     - zero
     - zero
   * - 71:64
     - Child base
     - zero
   * - 63:16
     - Run bitmap, bits 63:16
     - zero
   * - 15:0
     - Run bitmap, bits 15:0
     - Aggregate ID

Type 00 or 11 is an empty word.

Each address is looked up on its own, the source first. The lookup reads level
0 at index ``{root_bank, family, a[47:42]}``, where ``a`` is the 48-bit
address field and ``root_bank`` is bit 0 of the ``control`` register. At level
``L`` the six index bits are ``i = a[41-6L : 36-6L]``. When the word read at
level ``L`` is a node with bitmap ``m`` and base ``b``, the lookup continues at
level ``L+1`` at index ``b + c - 1``, where ``c`` is the number of ones in
``m[i:0]``. When it is a leaf, the lookup resolves to the leaf's aggregate ID.

The lookup resolves to the unresolved ID, 0xFFFF, in each of these cases, and
each such case adds one to ``unresolved_count``:

- the word is empty,
- the word is a node at level 3 for IPv4 or at level 7 for IPv6,
- ``c`` is zero,
- ``b + c - 1`` is above 255.

A leaf may also hold 0xFFFF. Such a lookup is not counted as unresolved.

Aggregate table
---------------

The pair ``key = {source ID, destination ID}`` (source in bits 31:16) selects
one of 256 sets by the hash ``set = CRC-8(key)``. The CRC uses the polynomial
x^8 + x^2 + x + 1 (0x07), an initial value of zero, no reflection and no final
inversion, and takes the key's bits from bit 31 down to bit 0. The set has
``WAYS`` entries, one in each way.

.. list-table:: Table entry
   :header-rows: 1

   * - Bits
     - Field
   * - 127
     - Valid
   * - 126
     - Epoch
   * - 125
     - Saturated. A count reached its largest value and stopped.
   * - 124
     - Reserved, zero
   * - 123:92
     - Key
   * - 91:52
     - Byte count (40 bits)
   * - 51:24
     - Packet count (28 bits)
   * - 23:0
     - Last-seen time (``timestamp`` when the entry was last updated)

Every descriptor is counted exactly once, in one of three places: an entry of
the table, an exported entry record, or a spill record. The descriptor's key is
looked for among the set's live entries. On a hit, the entry's byte count grows
by the length, its packet count by one, and its last-seen time becomes the
current ``timestamp``. On a miss, the descriptor takes a free way of the set and
starts a new entry with a packet count of 1 and the current epoch. The way
taken is the first free way at or after a rotating pointer. One pointer serves
the whole table. It is at way 0 after ``rst_n`` and moves one past the way
taken at every new entry, also when only one way is free. On a miss to a set
with no free way, the descriptor leaves as a one-packet spill record. A key
held in two ways of one set, which only configuration writes can make, hits in
the lower way.

An update that would carry a count past its largest value exports the entry as
an overflow record, restarts it from this packet (packet count 1, byte count
the length) and clears its saturated bit, the entry keeping its epoch. When the
export queue has no room for the record, the entry saturates instead. Each
count that would pass its largest value stays at it, the saturated bit is set,
and ``saturate_count`` grows by one. With no overflow at all, a drain interval
of 0.2 s or less is safe at the full rate of 550 million descriptors a second:
a single key wraps its byte count in 0.22 s at 9000-byte packets, and its
packet count in 0.49 s.

After ``rst_n`` ends, the block writes every entry to zero (the clear walk)
before it raises ``desc_ready``. This takes 260 core cycles or less. The walker
also writes the entries it exports to zero.

Drain
~~~~~

A drain exports every entry that was in the table when it started and then
sends a marker. Writing 1 to ``control`` bit 1 starts a drain, and so does the
interval timer when ``drain_interval`` is not zero. The timer counts ticks of
``timestamp`` only while no drain runs, restarts from zero at reset and at each
marker, and starts a drain when its count reaches ``drain_interval``, so it
never starts a drain while one runs. A written start during a drain is held
until that drain's marker, then starts the next drain, and adds one to
``drain_overrun_count``, which therefore counts written starts alone. Several
held starts make one drain, and each adds one to the count.

A start flips the table epoch. Entries of the other epoch are old. The walker
then visits the sets from 0 to 255. It exports each old entry of the set as a
drain record and writes it invalid. Until the walker reaches its set, an old
entry still hits and counts, and is exported with those packets. While the
walker is at its set, an old entry neither hits nor is free, so a descriptor
with that key starts a new entry in the set, or spills. Once the walker has
passed, the set holds no old entries. The marker follows the drain record of
the last old entry. A drain's length depends on the traffic, and every packet is
counted once whatever the traffic. When one way is written in every slot for
eight slots while the walker waits for it, the next update of that way that it
can safely give up leaves as a one-packet spill record instead, and the walker
takes the cycle, so no traffic pattern can stop a drain.

Export stream
-------------

The export stream carries 128-bit words. Bits 127:125 give the word's type.

.. list-table::
   :header-rows: 1

   * - ``export_data[127:125]``
     - Word
   * - 001
     - Drain record
   * - 010
     - Spill word
   * - 011
     - Overflow record
   * - 100
     - Read response header, followed at once by the read response data word
   * - 101
     - Drain marker

Drain and overflow records carry one table entry. Bit 124 is the entry's
saturated bit and bits 123:0 are the entry's bits 123:0 (key, byte count,
packet count and last-seen time).

A spill word carries one or two 64-bit spill records, the first in bits 127:64
and the second in bits 63:0. A second half whose bits 63:61 are 000 is empty.

.. list-table:: Spill record (64 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 63:61
     - 010
   * - 60:56
     - Zero
   * - 55:48
     - Set
   * - 47:32
     - Packet length in bytes
   * - 31:0
     - Key

.. list-table:: Read response header
   :header-rows: 1

   * - Bits
     - Field
   * - 127:125
     - 100
   * - 124
     - Status. 0 is done, 1 is a bad address.
   * - 123:114
     - Zero
   * - 113:112
     - Space
   * - 111:96
     - Address
   * - 95:80
     - Tag
   * - 79:0
     - Zero

The data word that follows holds the 128-bit memory word, or the 64-bit
register in bits 63:0 with bits 127:64 zero. A table read returns the entry as
it stands after every descriptor accepted before the read packet, and a trie
read the word as written by every configuration write accepted before it.

.. list-table:: Drain marker
   :header-rows: 1

   * - Bits
     - Field
   * - 127:125
     - 101
   * - 124:81
     - Zero
   * - 80
     - Epoch of the entries that the drain exported
   * - 79:64
     - Drain number, ``drain_count`` after this drain (low 16 bits)
   * - 63:48
     - Zero
   * - 47:24
     - Drain records made by this drain, discarded ones included
   * - 23:0
     - ``timestamp`` when the marker was made

Records are made in the core clock domain and pass through a queue of 64 words
to the host clock. Read responses come first, then spill and overflow records,
then drain records, then markers. Two read response words are reserved in the
queue before a configuration read is accepted, so a read can hold
``desc_ready`` low, and a response is never dropped. Drain records and markers
enter the queue only while at least 16 words that no response has reserved stay
free, as each is admitted only with at least 20 such words free, so in a
stalled queue they stop with 19 such words free and a drain never crowds out
spills. A spill or overflow record that finds no unreserved free word is lost.
A lost spill adds one to ``spill_drop_count``. An overflow record is made only
when room is certain, so none is lost. Spill records made in consecutive slots
share one word. A spill record whose next slot brings none is sent alone.

Registers
---------

Registers are 64 bits wide. Reads of reserved bits give zero. After ``rst_n``
every register reads zero except ``identity`` and ``time_prescale``. Counters
are 32 bits, count up from zero, and wrap.

.. list-table::
   :header-rows: 1
   :widths: 8 24 8 60

   * - Index
     - Name
     - Access
     - Contents
   * - 0x00
     - ``identity``
     - RO
     - 0x524D_5441_0000_0000 with the register revision in bits 7:4 and
       ``WAYS`` in bits 3:0. With ``WAYS`` at 4 the register reads
       0x524D_5441_0000_0014 in both speed grades.
   * - 0x01
     - ``control``
     - RW
     - Bit 0 ``root_bank``. Bit 1 reads 0, and a write of 1 starts a drain.
       Bit 2 reads 0, and a write of 1 clears ``spill_lost``.
   * - 0x02
     - ``drain_interval``
     - RW
     - Bits 23:0. Timestamp ticks from a marker to the next automatic start.
       0 turns the timer off, though its 24-bit count still runs and wraps.
       A value written at or below the ticks already counted since the last
       marker starts a drain at the next tick that no drain is running.
   * - 0x03
     - ``time_prescale``
     - RW
     - Bits 15:0. ``timestamp`` grows by one every ``time_prescale + 1``
       core cycles. 1099 after reset, which makes a tick 1 us in the
       standard grade. Software on a fast-grade part writes 1199.
   * - 0x04
     - ``timestamp``
     - RO
     - Bits 23:0, wraps.
   * - 0x05
     - ``write_high``
     - RW
     - Bits 127:64 of the next memory write.
   * - 0x06
     - ``status``
     - RO
     - Bit 0 drain running, bit 1 table epoch, bits 15:8 walker's set (zero
       with no drain running), bit 16 host side in reset, bit 17 clear walk
       running, bit 18 ``spill_lost``.
   * - 0x08
     - ``descriptor_count``
     - RO
     - Traffic descriptors accepted.
   * - 0x09
     - ``unresolved_count``
     - RO
     - Lookups resolved to the unresolved ID by a fault of the trie.
   * - 0x0A
     - ``spill_count``
     - RO
     - Spill records made.
   * - 0x0B
     - ``spill_drop_count``
     - RO
     - Spill records lost for want of room in the queue.
   * - 0x0C
     - ``overflow_count``
     - RO
     - Overflow records made.
   * - 0x0D
     - ``saturate_count``
     - RO
     - Updates that saturated an entry.
   * - 0x0E
     - ``drain_overrun_count``
     - RO
     - Drain starts held because a drain was running.
   * - 0x0F
     - ``drain_count``
     - RO
     - Drain markers made.
   * - 0x10
     - ``discard_drain_count``
     - RO
     - Drain and overflow records discarded while the host side was in reset.
   * - 0x11
     - ``discard_spill_count``
     - RO
     - Spill records discarded while the host side was in reset.
   * - 0x12
     - ``discard_response_count``
     - RO
     - Read responses discarded while the host side was in reset.
   * - 0x13
     - ``discard_marker_count``
     - RO
     - Markers discarded while the host side was in reset.
   * - 0x14
     - ``bad_packet_count``
     - RO
     - Packets of kind 11 and configuration packets with a bad address.

A write to a read-only or unlisted index has no effect and is not counted. A
read of an unlisted index returns zero with status 0.

The register revision counts changes to the register map. It is 0 in
Releases 1.0 to 1.2 and 1 from Release 1.3, which added ``spill_lost``, and it
grows by one at each later change to the map, whether that change is made in
the metal layers or on a new base. Release 2.0 keeps Release 1.3's map, so it
reads 1. Software tells the maps apart by this field and the grades by the
part's marking, since one layout serves both grades.

``spill_lost`` (``status`` bit 18) is set when a spill record is lost, that
is, whenever ``spill_drop_count`` counts. It stays set until a write of 1 to
``control`` bit 2, and ``rst_n`` clears it. The bit changes at the same edge
as ``spill_drop_count``, so the first read that shows the counter moved also
shows the bit set. A spill discarded while the host side is in reset is not
lost and leaves the bit alone.

``control`` bits 1 and 2 store nothing. Every write to ``control`` loads
``root_bank`` from bit 0, whatever bits 1 and 2 hold. A write that clears
``spill_lost`` or starts a drain must therefore carry the current root bank in
bit 0, or it switches the trie to the other root.

Ordering
--------

Where requests meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two descriptors of one set, back to back
     - The second sees the first's update. Both are counted.
   * - Two descriptors of one key, back to back
     - Both are counted in one entry, which holds the sum.
   * - Configuration write, then a descriptor that uses the word
     - The descriptor sees the new word. A descriptor accepted before the write
       sees the old one.
   * - Descriptor, then a table read of its entry
     - The read returns the entry with the descriptor counted.
   * - Table write, then a descriptor of that entry
     - The descriptor counts on top of the written entry.
   * - Register write of ``root_bank``, then a descriptor
     - The descriptor uses the new root bank.
   * - Drain walker against hits and allocations
     - Each packet is counted once, in an old entry that is then exported, in a
       new entry, or in a spill. Which of these holds a given packet depends on
       timing and is not specified.
   * - Configuration read with the queue full
     - ``desc_ready`` stays low until two words are free for the response. The
       response is never dropped.
   * - Back-to-back configuration reads
     - Responses leave in stream order, each header directly followed by its
       data word.
   * - Spill or drain record with the queue full
     - A drain record waits. A spill is lost and counted.
   * - Drain start while a drain runs
     - Held and counted as an overrun. One marker follows each drain.
   * - Spill lost at the edge at which a write of 1 to ``control`` bit 2
       takes effect
     - ``spill_lost`` stays set, and ``spill_drop_count`` counts the loss.

Resets
------

Each reset is asserted asynchronously and must stay low for at least 10 ns
with both clocks running.

``rst_n`` resets the whole core clock domain: registers and counters return to
their reset values, the table is cleared by the clear walk, and the export queue
is emptied, so words that the host has not taken are lost. Trie words are kept.
``desc_ready`` falls at once, without a clock edge, and rises again within 280
core cycles after ``rst_n`` rises. ``export_valid`` falls within four
``host_clk`` cycles after ``rst_n`` falls, so that it is low at the fourth
rising edge of ``host_clk`` after ``rst_n`` falls. A word offered in those four cycles
may have been made before the reset, and every word offered from the fourth
rising edge on was made after it.

``host_rst_n`` resets the host clock domain. ``export_valid`` falls at once. The
queue is emptied, and words that the host has not taken are lost. The trie and
the table keep running. From a few core cycles after ``host_rst_n`` falls until
a few after the host side is ready again, every record made is discarded and
counted by type in the discard counters, and read responses are discarded too,
so a drain completes and ``desc_ready`` keeps its rate. ``export_valid`` stays
low for at least two ``host_clk`` cycles after ``host_rst_n`` rises.

With both resets low together, both effects apply. A packet offered in the
first cycle in which ``desc_ready`` is high after a reset is accepted and
processed normally. ``export_ready`` is ignored while ``export_valid`` is low.

In scan shift (``scan_en`` high), the synchronized resets are held inactive.
