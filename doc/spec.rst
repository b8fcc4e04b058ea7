Reedling-TMA specification
==========================

Reedling-TMA is the traffic-matrix aggregator of a core router. One instance
serves one forwarding pipeline. It looks up the source and destination address
of each descriptor in one compressed trie, counts the pair of aggregate IDs in a
set-associative table, and exports the counts on a host-clock stream. The block
is flat, in ASAP7, with the core clock ``clk`` at 1.1 GHz in the standard
grade and 1.2 GHz in the fast grade, and the host clock ``host_clk`` at
400 MHz on the export read side. What the ports and registers
show is specified in the interface document (Reedling-TMA interface). This
document fixes how the block is built: units, pipeline timing, memories,
clocking, resets and floorplan.

With ``WAYS`` at 4, its largest allowed value, trial synthesis gave 28,570
cells, and that is the block's planned size. The locked cell limit of 57,000 is
twice it.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``desc_ingress``
     - Registered ``desc_ready``, two-entry skid buffer, packet decoding,
       register access, read credit, issue of one slot every two cycles and
       the phase flop.
   * - ``trie_level`` (8, ``LEVEL`` 0 to 7)
     - One 256x128 SRAM, the bitmap count and the next address.
   * - ``agg_hash``
     - Pairs the two lookups of a slot and hashes the key to a set.
   * - ``agg_table``
     - ``WAYS`` 256x128 SRAMs, the compare-and-update loop with its bypass,
       allocation, spill, overflow, the drain walker, the clear walk and the
       return point of read responses.
   * - ``export_arbiter``
     - Chooses the word written into the export queue, pairs spills, keeps the
       read reservations and discards records while the host side is down.
   * - ``export_queue``
     - Two 64x64 1R1W macros side by side, written on ``clk`` and read on
       ``host_clk``, with Gray pointers and the reset handshake.
   * - ``export_egress``
     - Host-clock output register and valid/ready.
   * - ``csr``
     - Registers, counters, the timestamp and the drain interval timer.
   * - Wrappers
     - ``sram_256x128``, ``regfile_64x64``, ``clock_gate``, ``sync_2ff``,
       ``reset_sync``.

Shared types and constants are in the package ``tma_pkg``. The top module,
``reedling_tma``, fixes every unit's ports. Its one parameter, ``WAYS``, may be
2 to 4.

Slots and phases
----------------

A slot is two core cycles. The phase flop ``phase_b`` in ``desc_ingress`` is
low in the first cycle of a slot (phase A) and high in the second (phase B). It
toggles every cycle and is low in the first cycle after reset. Every unit that
needs the phase takes this one signal. The pipeline from ingress to the table
has an even length, so a slot issued in phase A reaches the table in phase A.

Ingress
-------

The skid buffer has two entries. ``desc_ready`` is a register, cleared at once
by ``reset_n_async`` through an AND gate. It is set for the next cycle only when
the buffer will hold at most one entry after this cycle and no transfer happens
in this cycle, so two transfers never fall in consecutive cycles. ``desc_ready``
is also low while ``clear_busy`` is high. A transfer on the port writes the
buffer. The buffer's valid bits, its write pointer, ``desc_ready`` and the phase
flop run on the ungated clock, because a transfer can come in any cycle.

A slot starts in a phase-B cycle when the head of the buffer is valid, and is
not a configuration read meeting a low ``read_credit``. Its first token is
registered for the phase-A cycle that follows, and the head is popped at the end
of that cycle. A read that meets a low ``read_credit`` holds the buffer, and the
stream behind it waits. Issuing a read pulses ``read_reserve`` for one cycle, in
its phase-A cycle. Register reads and writes use the ``csr`` port when the slot
starts, and a register write lands one edge later, with ingress holding the
index and data for that second cycle.

A traffic slot issues a source lookup token in phase A and a destination lookup
token in phase B. Each token's payload holds the address shifted left by six
bits, the length, and zero ID. The level-0 SRAM is read in both cycles at
``{root_bank, family, a[47:42]}`` of that token's address.

A configuration slot issues one token in phase A:

- Register space. The register is read or written now, through the register
  port of ``csr`` (``register_read_data`` is combinational on
  ``register_index``). A read becomes an ``OP_RESPONSE`` token carrying the
  register in its payload. A write has no response and issues no token.
- Trie space. ``OP_WRITE`` or ``OP_READ`` with the level and index in its
  address. A write's payload is ``{write_high, data}``. At level 0 the SRAM is
  accessed by the issue stage itself.
- Table space. ``OP_WRITE`` or ``OP_READ``, passed through the trie.
- A bad address. A read becomes an ``OP_RESPONSE`` token with status 1 and a
  zero payload. A write issues nothing. Both pulse ``bad_packet_event``, as
  does a packet of kind 11.

``descriptor_event`` pulses once for each traffic descriptor issued.
``issue_next`` is high in a cycle when the issue stage will hold a valid token
in the next cycle, and feeds the first trie cluster's gate.

Trie level
----------

Each level has two stages, and takes a new token every cycle.

The level's SRAM address pins are driven by the stage before it (ingress or the
previous level's read stage) in the cycle in which a token enters the level. At
the end of that cycle the token is stored in the count stage and the SRAM
registers the address.

Count stage. The SRAM's output is valid in this cycle only. For an unresolved
lookup token the word's type is decoded. For a node, the bitmap masked to bits
``[i:0]``, where ``i`` is ``payload[47:42]``, is counted in four 16-bit groups
into four 5-bit partial counts, which are stored with the base and the word type
in the read stage. For a leaf, the ID is stored. A read token at its level takes
the word as its payload here.

Read stage. The four partial counts are added to the base, one is taken off, and
the result drives the next level's SRAM address pins, with the SRAM enabled only
for an unresolved lookup that continues there. The token's address is shifted
left by six bits. A token resolves here when its word was a leaf (its ID), or
when it fails as the interface document lists (ID 0xFFFF and ``fault`` set). A
resolved token is carried unchanged through the later levels, which do not read
their SRAM for it. The last level for the family is 3 for IPv4 and 7 for IPv6. A
lookup that is still unresolved after level 7 reads has failed. The read stage
of the previous level also drives a configuration write or read at this level's
SRAM when the token's level field names it.

The SRAM's enable is high only in a cycle with a read or a write. ``busy`` is
high when either stage holds a valid token. The two valid bits run on the
cluster clock. Each stage's data registers have a leaf gate enabled by the valid
flop one stage upstream, because at a quarter of the descriptor rate every
cluster holds a token in every cycle and its cluster gate never closes. The
leaf gates take ``clk`` with the trie cluster's enable ANDed in, as "Clock
gating" describes.

Timing budget. The SRAM gives data 218 ps after its clock. The count stage
leaves about 300 ps after the four 16-bit counts. The read stage adds five small
numbers and meets the SRAM's 55 ps setup with about 400 ps of logic and wire.

Hash
----

``agg_hash`` stores the source token in phase A and pairs it with the
destination token of phase B. It needs no phase input: a token that arrives
while none is held is a slot's first token. The key is ``{source ID, destination ID}``. The
set is the CRC-8 of the interface document. The request is registered so that
it reaches the table in a phase-A cycle. ``OP_READ``, ``OP_WRITE`` and
``OP_RESPONSE`` tokens pass through as requests with their fields unchanged.
``unresolved_increment`` gives the number of faulty lookups (0 to 2) of each
traffic slot, once. ``busy`` is high while a request is in flight inside.
The configuration registers may load in any cycle, since the table reads them
only in the cycle of a valid configuration request, and until then they hold
that request's fields. The registers of a slot's first token have no reset, and
their gate needs no reset term, since nothing reads them before a first token
has loaded them.

Table
-----

The compare-and-update loop takes four cycles of one slot's request.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Phase
     - Action
   * - T1
     - A
     - Every way is read at the request's set.
   * - T2
     - B
     - The key is compared on the SRAM outputs, with the previous request's
       write data bypassed in when it is for the same set. Hit, free way,
       overflow or spill is chosen, and registered.
   * - T3
     - A
     - Counts and time are updated into the write-data register, which is also
       the bypass source for the next request's T2.
   * - T4
     - B
     - The chosen way is written.

This is two cycles from registered read data to write data and bypass. Reads
happen only in phase A and writes only in phase B, so each single-port way
serves one request a slot.

Entry states at T2. With drain running and walker set ``p``, an old entry in a
set above ``p`` is live, in set ``p`` it is frozen, and below ``p`` it is free.
With no drain running there are no old entries. A live entry hits when its key
matches. A frozen entry neither hits nor is free. An invalid entry is free.

Allocation. On a miss, the rotating pointer ``allocate_next`` picks the first
free way at or after it, and then points one past the way taken. It moves only
on an allocation. A new entry has the current epoch. A hit keeps its entry's
epoch.

Write skip. When the next request is an ``OP_LOOKUP`` with the same key, known
at its T1, which is this request's T3, and neither the epoch nor the walker's
set changes between this request's T2 and the next one's T2, this request's T4
write is skipped. The next request hits the same entry through the bypass and
writes the sum.

Overflow. When the packet count is at 2^28 - 1 or the byte count would pass
2^40 - 1, and ``record_room`` is high at T2, the old entry is sent at T4 as an
overflow record and the written entry restarts from this packet. Otherwise the
counts saturate and the saturated bit is set.

Spill. A miss with no free way sends a spill record at T4 and writes nothing.

Configuration. A table write sets the entry's 128 bits at T4 through the same
bypass. A table read returns the entry as seen at T2, bypass included. Both use
the way and set from the address. ``OP_RESPONSE`` and trie ``OP_READ`` requests
carry their payload through the four cycles.

Return point. In the cycle after T4, a read request leaves on ``response_out``
as a header word and a data word. At most one response leaves each slot.

Drain walker. ``drain_start`` from ``csr`` starts a drain, or is held when one
is running (``overrun_event``). The start flips the epoch and sets the walker's
set to 0. For each set the walker waits two slots, so that updates decided under
the earlier set have landed. It then visits the ways in order. It reads a way in
a phase-B cycle in which T4 does not write that way, and the word is valid in the
next cycle. An old valid entry is offered on ``drain_valid`` as a drain record,
and once ``drain_ready`` has taken it, the walker writes the entry invalid in a
later phase-B cycle in which T4 does not write that way. After the last way of
set 255 the walker offers the marker word on the same channel. ``marker_event``
pulses when the marker is taken.

Walker starvation. When the walker has waited for one way through eight slots
in a row, the next T4 write to that way that is a plain count update, carries no
skipped write, is not followed by a request for the same set, and meets
``record_room`` at T2, is turned into a spill of its own packet. Its T4 does not
write, and the walker takes that cycle. Two flows on the same way of two sets
therefore cannot stop a drain.

Clear walk. After reset, the table writes every set of every way invalid, one
set a cycle, with ``clear_busy`` high. The epoch is 0 and no drain runs.

Events. ``spill_event`` pulses for each spill record sent, starvation spills
included, ``overflow_event`` for each overflow record, and ``saturate_event``
for each saturating update.

Export write side
-----------------

``export_arbiter`` writes at most one word a cycle into the queue. Its inputs
are the two-word read response, the spill or overflow record of the table's T4,
and the drain channel. A read response's two words go in consecutive cycles,
header first. Priority is read response, spill or overflow record, drain record
or marker.

``available`` is ``queue_free`` less ``reserved`` and less the words that the
arbiter holds or has written in the last two cycles, which ``queue_free`` does
not show yet. ``reserved`` counts words promised to read responses:
``read_reserve`` adds two and each response word written or discarded takes one
off. The outlook is ``available`` less everything claimed in this cycle, and is
the floor for the next cycle. ``read_credit`` and ``record_room`` are one
register, high when the outlook is at least four. In the worst case a record in
phase B, a two-word reservation and the record that ``record_room`` promised at
T2 follow, which leaves no word short. ``drain_ready`` is a register, high when
the outlook is at least 20 (or the host side is down) and no drain word is held,
so that every drain word taken leaves at least 16 words for spills and
responses after the other claims of its cycle.

Spill pairing. A spill record is held for one slot. When the next slot brings a
spill too, both go as one word, the first in bits 127:64. Otherwise the held one
goes alone. A spill that finds ``free - reserved`` at zero is dropped and pulses
``spill_drop_event``.

Host down. While ``host_down`` is high, every word is discarded instead of
written. Drain records, markers and response words are taken at once, each
record pulses its discard event (a response counts once, for its header), and a
held spill is discarded too.

Export queue
------------

The queue holds 64 words of 128 bits in two ``regfile_64x64`` banks, bank 0 for
bits 63:0 and bank 1 for bits 127:64, at one address. The write pointer and the
read pointer are 7-bit counters, sent across in Gray code through ``sync_2ff``
instances (``u_write_pointer_sync`` in the host domain, ``u_read_pointer_sync``
in the core domain). ``free_words`` is 64 less the difference between the
write pointer and the synchronized read pointer.

The read side reads a word one host cycle ahead of need. The bank's data is
valid in the cycle after the read, and ``export_egress`` stores it.

Reset handshake. Each side stops when its own reset or the far side's reset is
active, and clears its pointer only once the far side has stopped, so that no
side ever samples a pointer that jumps.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Signal
     - Meaning
   * - ``host_reset_seen`` (core)
     - ``host_reset`` through ``u_host_reset_to_core``
   * - ``core_reset_seen`` (host)
     - ``core_reset`` through ``u_core_reset_to_host``
   * - ``core_stop``
     - ``core_reset`` or ``host_reset_seen``
   * - ``host_stop``
     - ``host_reset`` or ``core_reset_seen``
   * - ``host_stop_seen`` (core)
     - ``host_stop`` through ``u_host_stop_to_core``. Clears the write pointer
       and the read pointer's synchronizer.
   * - ``core_stop_seen`` (host)
     - ``core_stop`` through ``u_core_stop_to_host``. Clears the read pointer
       and the write pointer's synchronizer.
   * - ``host_down`` (core)
     - ``host_reset_seen`` or ``host_stop_seen``
   * - read side stopped
     - ``host_stop`` or ``core_stop_seen``

Each of the four forwarding synchronizers is two plain flops on the receiving
clock, so assertion is synchronous there too. No reset of one side ever reaches
the other side's flops without them. While ``host_down`` is high the write side
writes nothing and reports the queue as empty of data with 64 free words.

The stop flags are registers. ``core_stop`` is set by either reset and clears
only once ``host_stop_seen`` is high and the write pointer already reads zero.
The host side stays stopped while ``host_reset``, ``core_reset_seen``,
``core_stop_seen`` or a pending flag is high, and ``host_stop`` is that state
registered before it crosses. ``host_down`` also includes ``core_stop``. The
queue gives ``read_stop`` to ``export_egress``, which drops ``export_valid``
within four host cycles of a core reset. A ``sync_2ff`` has no reset, so a
pointer synchronizer is cleared by clearing the far pointer and ignoring the
synchronizer until the handshake ends.

Host side
---------

``export_egress`` holds the offered word in an output register, with a second
register behind it, so the host can take one word every host cycle.
``export_valid`` is cleared at once by ``reset_n_async`` through an AND gate.

Registers
---------

``csr`` holds the registers and counters of the interface document. The
timestamp prescaler runs on the ungated clock. ``drain_start`` pulses for one
cycle on a write of 1 to ``control`` bit 1, and when the interval timer, counted
in timestamp ticks from the last ``marker_event``, reaches ``drain_interval``.
The timer is stopped while ``drain_busy`` or ``drain_start`` is high and in the
cycle after a marker, in which its count is cleared.

A start reaches the walker's ``start_seen`` two edges after its write leaves
the input buffer, and the epoch flips one or two edges later. A read in the
slots between must still show the write's effect, so ``status`` bits 0 and 1
come from the walker's ``status_busy`` and ``status_epoch``. These count a
start in ``drain_start`` or ``start_seen`` as a running drain and give the
epoch after its flip, except for a start that the walker will hold behind a
running drain, which shows no flip until that drain's marker has been taken.
For the same reason the read of ``drain_overrun_count`` adds the overruns still
on their way: one in ``count_event[6]``, one in ``overrun_event``, and one for
a start in ``drain_start`` that the next edge holds (``overrun_next``).

Events and register writes reach the registers through one cycle of flops.
``count_event`` holds each counter's event and ``control_load`` a write of
``control``, and both act at the next edge. The enable of the cluster gate
``u_csr.u_cluster_gate`` is registered from the same events and from every
register write, so the gate is open at that edge, and each counter's leaf gate
opens on its own ``count_event`` bit.

``spill_lost`` is a register on the cluster gate's clock (``cluster_clk``).
It is set from ``count_event[3]``, cleared from ``control_load`` with
``register_write_data[2]``, and reset by ``reset``, and the set takes
precedence over the clear. The bit therefore changes at the same edge as
``spill_drop_count``. The other forms fail. Set from ``spill_drop_event`` on
``cluster_clk``, the bit would never store an isolated loss, because the
cluster enable rises from that event a cycle later and the gate is closed at
the edge that samples it. On the ungated clock, set from
``spill_drop_event``, the bit would move a cycle before the counter. The bit
reaches the read data through the register read multiplexer, as every other
``status`` bit does.

The read data of ``identity`` carries the register revision
(``REGISTER_REVISION``) in bits 7:4 and ``WAYS`` in bits 3:0. The revision
counts changes to the register map, and the interface document gives its
values.

Signoff's mutant check caught 29 of 30 mutants, and 18 of 20 in control logic,
in the CI run at commit 50ff9d2. Two survivors are equivalent under this
specification, as "Hash" says: ``agg_hash``'s ``config_token`` stuck at 1,
and the reset term of the hash's first-token gate. The third, bit 26 of a
``csr`` counter, is a real fault that the bench cannot reach, since no
register presets a counter and the bit needs about 67 million spills. The
lines that Release 2.0 changed, in the register change and the retiming, have
hand-drawn mutants of their own (``make mutants-changed``), since the check
draws at random. Mutants that only swap one copy of a duplicated register for
another are left out, since the copies always hold the same value.

Wrappers and memory models
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Wrapper
     - Contents
   * - ``sram_256x128``
     - ``fakeram_256x128`` as ``u_macro``. Ports ``clk``, ``enable``,
       ``write``, ``address``, ``write_data``, ``read_data``.
   * - ``regfile_64x64``
     - ``fakeregfile_64x64`` as ``u_macro``, mask tied to all ones. Ports
       ``write_clk``, ``write_enable``, ``write_address``, ``write_data``,
       ``read_clk``, ``read_enable``, ``read_address``, ``read_data``.
   * - ``clock_gate``
     - ``ICGx1_ASAP7_75t_R`` as ``u_cell``. Ports ``clk``, ``enable``,
       ``test_enable``, ``gated_clk``.
   * - ``sync_2ff``
     - Two plain flops, ``first_q`` and ``second_q``, parameter ``WIDTH``.
   * - ``reset_sync``
     - Two flops with asynchronous clear, ``first_q`` and ``second_q``. The
       output is forced inactive while ``scan_en`` is high.

The kit's model of ``fakeram_256x128`` ORs each write into the word and that of
``fakeregfile_64x64`` has the wrong ports, so the project uses its own models
(``tb/models``) in every simulation. In both, a write stores the word exactly.
A clock edge without a read makes the read data undefined, and a write to
``fakeram_256x128`` also leaves its read data undefined. A macro whose clock
gate is closed sees no edge and keeps its last read data, as the macro itself
does. No unit uses read data later than the cycle after its read, so the design
depends on neither behaviour. In the Verilator bench the models therefore
replace held read data with a poison word at the fall of the domain clock after
each rise without a read, except in the power workloads, which keep it as the
macros do.

Clock gating
------------

Each cluster has one gate below the trunk: ingress, each trie cluster (levels 0
to 3 and 4 to 7), hash, table, export write side, csr, and the host side. Its
enable is a flop set one cycle ahead of the work, or an OR of such flops where a
unit has no look-ahead from the unit before it (the export write side). Register
groups with an enable that a flop gives a cycle ahead, and the skid entries,
have their own leaf gate. The synchronized reset is ORed into every cluster and
leaf gate enable so that a gated register sees its reset. A gated register is
clocked in every cycle in which its value would change without the gate, so
gating never changes behaviour.

A cluster gate clocks only the registers of its cluster that have no leaf gate,
such as the valid bits and the control flops. Every leaf gate takes its domain's
ungated clock, and the enable of a leaf gate in a cluster is the cluster gate's
enable ANDed with the leaf's own, reset term included. A gate latches its enable
while the clock is low, so two gates in series, which latch in the same low
phase, pass an edge exactly when the AND of their enables is high. The leaf gate
alone therefore passes the edges it passed behind the cluster gate. The reset is
not ORed in after the AND, because the cluster enables take the reset through a
flop and may be low in the first cycle of a reset, in which the gates in series
passed no edge. The export write side has no AND, since every term of its leaf
enables is a term of its cluster enable in the same cycle. Each unit asserts at
every edge outside reset that a leaf's own enable is high only when its cluster
enable is.

The leaf gates take the ungated clock so that the deepest branches pass one gate
stage and not two. In the Release 1.2 tree at the tree stage, on placement
parasitics at SS, the latest branch spent 206 ps in its two gates, the trie
cluster gate ``u_trie_gate[1].u_gate`` and the leaf gate
``u_trie_level[4].u_level.u_read_gate``, and the insertion of ``clk`` was
432.9 ps. A trial on the same placement, with every leaf gate's clock pin moved
to its cluster gate's own clock, gave an insertion of 326.7 ps and a spread of
41.6 ps, within the Release 1.2 aims of 340 and 50 ps. The flow's own tree
stage, run on the RTL before and after the change, gave a mean register arrival
of 437.6 and 334.2 ps at SS, and 76.2 and 83.2 ps between the earliest and the
latest register, so the spread is still to be brought down. The cost is one AND
more on each leaf enable, and a cluster enable that now runs to the leaf gates
of its cluster. The clock gating checks of timing repair and sign-off time these
enables. The 48 leaf gates and the clock wires and buffers to them also see
every edge of ``clk`` while their cluster is idle, which adds to idle power.

Every macro clock pin has its own gate, 16 in all, one for each trie level's
SRAM, one for each table way, and one for each of the ``write_clk`` and
``read_clk`` pins of the two export queue banks. Each is a ``clock_gate``
instance in the unit that holds the macro, and takes its domain's ungated clock,
never a cluster gate's output. The write pins are on ``clk`` and the read pins
on ``host_clk``. The gate enable is high in every cycle in which the macro's
``ce_in``, ``wen_in`` or ``ren_in`` is high, and may be high in other cycles
too. The macro's own enable still marks the exact access, so an SRAM is enabled
only in a cycle with a read or a write. Each unit asserts at every edge of the
gate's clock that the gate enable is high when the macro's enable is.

In the layout each macro gate stands at the head of its macro's clock branch,
by a tap of the ungated tree near the macro, and drives the short buffer chain
to the macro clock pin that "Floorplan and clocks" describes. The gate's clock
therefore arrives about 100 to 250 ps before the registers' clock, and its
enable must settle that much earlier than a register input launched at the same
edge. Each macro gate enable is a flop or a few gates after flops. Where the
exact enable comes later, the gate takes a superset known from flops. The
trie's exact enable waits for the base add's overflow bit, the table's for the
walker's grant, and the queue's write enable for ``host_down``, so these gates
take supersets. Trie level 0 uses its exact enable, which is a flop.

The macro gate enables take no reset term. The macros hold no reset state, and
the clear walk's writes during reset open the table's gates through
``clear_busy``. The queue's ``ren_in`` falls at once with the host side's
synchronized reset, which asserts asynchronously. The read gates leave that term
out, so that their latches see only changes timed by ``host_clk``. A host reset
during a read keeps that read's gate open for its edge and removes the read at
``ren_in``.

A gated macro keeps its read data, where an ungated one would make it
undefined. "Wrappers and memory models" explains why the design sees neither.

The test enable of every gate, macro gates included, is ``scan_en``, which
forces the gate open. During scan shift every macro clock therefore runs on
every edge, and the macro enable and write pins follow the shifting flops, so a
shift may change the macros' contents. The trie must be loaded again after a
scan test.

.. list-table:: Macro clock gates
   :header-rows: 1
   :widths: 14 24 8 22 16 16

   * - Macro and pin
     - Gate
     - Clock
     - Enable
     - Exact or superset
     - Opens in

   * - Trie level 0, ``clk``
     - ``u_trie_level[0].u_level.u_macro_gate``
     - ``clk``
     - ``sram_enable`` of ``desc_ingress``, a flop
     - Exact. The enable is a flop.
     - Each cycle in which ingress reads or writes the level-0 word.

   * - Trie level 1, ``clk``
     - ``u_trie_level[1].u_level.u_macro_gate``
     - ``clk``
     - ``descend_q | next_access_q`` of level 0
     - Superset. The exact enable also needs ``~overflow`` from the base add.
     - Each access, and a descent whose next index overflows.

   * - Trie level 2, ``clk``
     - ``u_trie_level[2].u_level.u_macro_gate``
     - ``clk``
     - ``descend_q | next_access_q`` of level 1
     - Superset, as level 1.
     - As level 1.

   * - Trie level 3, ``clk``
     - ``u_trie_level[3].u_level.u_macro_gate``
     - ``clk``
     - ``descend_q | next_access_q`` of level 2
     - Superset, as level 1.
     - As level 1.

   * - Trie level 4, ``clk``
     - ``u_trie_level[4].u_level.u_macro_gate``
     - ``clk``
     - ``descend_q | next_access_q`` of level 3
     - Superset, as level 1.
     - As level 1.

   * - Trie level 5, ``clk``
     - ``u_trie_level[5].u_level.u_macro_gate``
     - ``clk``
     - ``descend_q | next_access_q`` of level 4
     - Superset, as level 1.
     - As level 1.

   * - Trie level 6, ``clk``
     - ``u_trie_level[6].u_level.u_macro_gate``
     - ``clk``
     - ``descend_q | next_access_q`` of level 5
     - Superset, as level 1.
     - As level 1.

   * - Trie level 7, ``clk``
     - ``u_trie_level[7].u_level.u_macro_gate``
     - ``clk``
     - ``descend_q | next_access_q`` of level 6
     - Superset, as level 1.
     - As level 1.

   * - Table way 0, ``clk``
     - ``u_table.way[0].u_macro_gate``
     - ``clk``
     - ``request_in.valid | t4_write[0] | clear_busy | walker_visit[0]``
     - Superset. The exact enable passes the walker's grant.
     - T1 of every request, T4 writes of this way, the clear walk, and phase-B cycles in which the walker is in its read or clear state at this way.

   * - Table way 1, ``clk``
     - ``u_table.way[1].u_macro_gate``
     - ``clk``
     - ``request_in.valid | t4_write[1] | clear_busy | walker_visit[1]``
     - Superset, as way 0.
     - As way 0.

   * - Table way 2, ``clk``
     - ``u_table.way[2].u_macro_gate``
     - ``clk``
     - ``request_in.valid | t4_write[2] | clear_busy | walker_visit[2]``
     - Superset, as way 0.
     - As way 0.

   * - Table way 3, ``clk``
     - ``u_table.way[3].u_macro_gate``
     - ``clk``
     - ``request_in.valid | t4_write[3] | clear_busy | walker_visit[3]``
     - Superset, as way 0.
     - As way 0.

   * - Queue bank 0, ``write_clk``
     - ``u_export_queue.bank[0].u_macro_write_gate``
     - ``clk``
     - ``write_enable``, the arbiter's ``queue_write`` flop
     - Superset. The exact enable ``write_accept`` also needs ``~host_down``.
     - Each write the arbiter makes, and one that ``host_down`` refuses.

   * - Queue bank 0, ``read_clk``
     - ``u_export_queue.bank[0].u_macro_read_gate``
     - ``host_clk``
     - ``read_enable`` without its ``host_reset`` term
     - Superset. ``host_reset`` asserts asynchronously.
     - Each read, and a read that a host reset withdraws in its cycle.

   * - Queue bank 1, ``write_clk``
     - ``u_export_queue.bank[1].u_macro_write_gate``
     - ``clk``
     - ``write_enable``, the arbiter's ``queue_write`` flop
     - Superset, as bank 0.
     - As bank 0.

   * - Queue bank 1, ``read_clk``
     - ``u_export_queue.bank[1].u_macro_read_gate``
     - ``host_clk``
     - ``read_enable`` without its ``host_reset`` term
     - Superset, as bank 0.
     - As bank 0.

Resets
------

``reset_sync`` asserts its output asynchronously and releases it on the second
clock edge after the input rises. ``desc_ready`` and ``export_valid`` fall at
once. Every other register uses its domain's synchronized reset synchronously.
Trie SRAM contents are not reset. The minimum reset length of 10 ns is four host
cycles: it lets the far side's two-flop synchronizer catch the near side's
stretched reset at either clock.

Speed grades
------------

One layout is signed off in two speed grades. A part is sold as one grade or
the other, so the netlist, the layout and the function are the same in both,
and each grade has its own constraints and sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Standard grade
     - Fast grade
   * - Sign-off configuration
     - ``reedling_tma``
     - ``reedling_tma-fast``
   * - ``clk`` period
     - 909 ps
     - 833 ps
   * - Setup uncertainty on ``clk``
     - 27.3 ps
     - 25 ps
   * - Bound of every ``set_max_delay``, in every mode
     - 830 ps
     - 830 ps
   * - Macro power for IR drop, 256x128 and 64x64
     - 2.0 and 0.8 mW
     - 2.19 and 0.88 mW
   * - Power workload
     - ``test=full`` at 0.909 ns
     - ``test=full`` at 0.833 ns
   * - ``time_prescale`` for a 1 us tick
     - 1099, the reset value
     - 1199

Both grades share the rest: 8 ps of hold uncertainty, ``host_clk`` at
2.5 ns, both clocks at 10 ns in shift, the cells, layers, outline and IR drop
limit, and the port delays. The port delays stay in picoseconds, since they are
the neighbours' clock-to-output and wire, which do not shrink with the period.

The constraints select the core period and its setup uncertainty by the
variable ``SPEED_GRADE``, which each configuration's ``func`` mode sets and
which the flow sets to ``fast``. The layout is therefore built at 833 ps from
synthesis on, and the standard grade has about 76 ps more on every core path.
``design.json`` keeps 0.909 ns, which signoff gives to every bench run. The
standard grade's setup uncertainty is written out, since 3% of 909 ps rounds
to 27.27 ps, under the specification's 27.3 ps. The power bars stand at the
standard grade's clock, and the fast grade's figures are given beside them.

Floorplan and clocks
--------------------

Outline
~~~~~~~

The outline was fixed at RTL freeze from the routed areas of run 8. The flow
settings ``DIE_AREA`` and ``CORE_AREA`` hold the result.

.. list-table:: Outline
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Figure
     - From
   * - Standard cells, taps, macros
     - 4,876.7, 211.3 and 17,321.9 um2, 22,409.9 um2 in all
     - Run 8, routed
   * - Core area needed
     - 41,499.8 um2
     - 54% utilization
   * - Core at 1.25:1
     - 227.760 x 182.208 um
     - Aspect 1.25
   * - Core on the grid
     - 4,218 sites by 675 rows, 227.772 x 182.250 um, 53.98%
     - Sites of 0.054 um, rows of 0.270 um, rounded up
   * - Die margins
     - 2.16 um (8 rows) at top and bottom, 2.7 um at each side
     - 2.7 um is 2.16 um times 1.25, so the die keeps the core's aspect
   * - Die
     - 233.172 x 186.570 um, 43,502.9 um2
     - Core plus margins

The core spans (2.7, 2.16) to (230.472, 184.41) um from the die's lower-left
corner.

Macros and channels
~~~~~~~~~~~~~~~~~~~

The 256x128 macro is 16.72 x 84.0 um. All 267 of its signal pins are on M4
along one long edge, at a pitch of 0.288 um: read data in the lower 36.6 um,
write data above it, then address, write enable, chip enable and clock at the
top. The 64x64 register file is 8.36 x 28.0 um, with its 208 signal pins on M4
along one edge at 0.096 um. Both obstruct M1 to M4 over their whole area, so
only M5 to M7 signals cross a macro.

Macros stand in two tiers, flush with the south and north core edges, in facing
pairs that share a channel of 18 to 22 um. The trie chain runs L0 and L1 (south)
then L2 and L3 (north) in the first cluster, and L4 to L7 in the second. Each
level's orientation puts its read data next to the next level's address pins.
The four ways form the third cluster with their read-data pins on the channel,
at the ends that face the middle band between the tiers. The monitor keep-out, 16 x 16 um with its lower-left
corner at 35% of the width and 40% of the height, stands between the first and
second trie clusters. The export queue's macros stand one above the other at the
east edge, beside the export pins. The table cluster abuts the second trie
cluster, since the core has no room for a 14 um gap on both sides of it. The
positions below are those of run 17's floorplan. The south tier spans y = 2.16
to 86.18 um and the north tier y = 100.37 to 184.39 um, which leaves a middle
band of 14.2 um.

.. list-table:: Macro columns (run 17)
   :header-rows: 1
   :widths: 22 22 22 22 12

   * - Column
     - x (um)
     - South tier
     - North tier
     - Pins face
   * - First trie, west
     - 28.134 to 44.854
     - L0, MY
     - L3, MY
     - East
   * - First trie, east
     - 64.854 to 81.574
     - L1, MX
     - L2, MX
     - West
   * - Second trie, west
     - 97.632 to 114.352
     - L4, MY
     - L7, MY
     - East
   * - Second trie, east
     - 134.352 to 151.072
     - L5, MX
     - L6, MX
     - West
   * - Table, west
     - 151.072 to 167.792
     - Way 0, R180
     - Way 3, MY
     - East
   * - Table, east
     - 187.792 to 204.512
     - Way 1, MX
     - Way 2, R0
     - West
   * - Export queue
     - 222.102 to 230.462
     - None
     - Bank 1 at y = 128.35 to 156.35, bank 0 above it to 184.38, R0
     - West

The three channels are 44.854 to 64.854, 114.352 to 134.352 and 167.792 to
187.792 um, each 20 um wide (``MACRO_CHANNEL``).

A facing pair puts 534 signal pins on its channel, and each channel serves a
south and a north pair. The pins leave on M4, where the 0.048 um track pitch
gives six tracks to each 0.288 um pin pitch, so the channel's width is set by
the wires that run along it on the vertical layers M3, M5 and M7.

.. list-table:: Vertical routing capacity in a channel
   :header-rows: 1

   * - Layer
     - Track pitch (um)
     - Tracks per um
     - Taken by straps
     - ``LAYER_ADJUSTMENTS``
     - Left per um
   * - M3
     - 0.036
     - 27.8
     - None
     - 0.3
     - 19.4
   * - M5
     - 0.048
     - 20.8
     - 6%
     - 0.2
     - 15.7
   * - M7
     - 0.064
     - 15.6
     - 15%
     - 0.2
     - 10.7

This is about 46 tracks per um, or 920 across a 20 um channel. In run 17's
placed database, the most nets that cross one horizontal line through a
channel, counted from the bounding boxes of their pins, are 337 to 429 in the
first trie channel, 296 to 371 in the second and 442 to 642 in the table
channel. The lower figure counts nets that lie within the channel, and the
higher one adds nets that also reach over a macro, where they can cross on M5 or
M7 instead. At 20 um the table channel's peak takes 70% of the usable tracks and
the trie channels' under half. At 18 um the table channel reaches 78%, which
still leaves room for detours and for the via stacks down to the M4 pins. At 14
um it would need every track.

The upper end comes from the outline. The second trie cluster starts at the
keep-out's east edge, the table cluster abuts it and the queue stands at the
east core edge, so each um of channel width takes 2 um from the 17.59 um gap
between the table cluster and the queue. The floorplan keeps every gap beside a
macro under 1 um or at least 14 um wide, so that each row segment gets its tap
cells. That allows a channel of at most 21.8 um.

Pins
~~~~

Descriptor pins are on the west edge, export pins on the east and scan pins on
the south. Ports stand at a pitch of 0.48 um (``PIN_PITCH``), which is every
tenth track, on M4 on the west and east edges and on M5 on the south edge.
Each edge's ports are in order of name and bit, with the clock in the middle,
and centred on the span that the edge allows.

.. list-table:: Pin spans (run 17)
   :header-rows: 1
   :widths: 16 26 14 24 20

   * - Edge
     - Ports
     - Span needed
     - Span allowed
     - Placed
   * - West, M4
     - 132: ``desc_*``, ``clk``, ``rst_n``
     - 62.88 um
     - The core height, 182.25 um
     - y = 61.836 to 124.716 um
   * - East, M4
     - 132: ``export_*``, ``host_clk``, ``host_rst_n``
     - 62.88 um
     - Below the queue banks, y = 2.16 to 128.35 um, 126.19 um
     - y = 33.804 to 96.684 um
   * - South, M5
     - 31: ``scan_en``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - 14.40 um
     - West of the first trie column, x = 2.70 to 28.13 um, 25.43 um
     - x = 8.172 to 22.572 um
   * - South, M5
     - 2: ``scan_in[15]``, ``scan_out[15]``
     - 0.48 um
     - Between the table cluster and the queue, x = 204.51 to 222.10 um, 17.59 um
     - x = 213.036 to 213.516 um

A span is the number of ports less one, times the pitch. Every edge has at least
10 um to spare. The host chain's pins stand by the host-clock logic east of the
table cluster.

Power grid
~~~~~~~~~~

Supply enters from bumps over the block. Bump sites are at (25 + 50i, 25 + 50j)
um from the die's lower-left corner (``BUMP_OFFSET``, ``BUMP_PITCH``), VDD where
i + j is even and VSS where it is odd. The die has five columns of four sites,
ten of each net. Each bump is taken as a 16 um square pad (``BUMP_SIZE``) that
feeds only its own net's M9 straps, and these feed points are the sources of the
IR analysis.

.. list-table:: Supply straps
   :header-rows: 1
   :widths: 12 14 14 20 40

   * - Layer
     - Width (um)
     - Spacing (um)
     - Pitch (um)
     - Placement
   * - M1, M2
     - 0.018
     - None
     - 0.54 for each net
     - Rails on every row boundary, stopping 0.8 um short of each macro
       (``MACRO_HALO``)
   * - M5
     - 0.12
     - 0.072
     - 5.4
     - A VDD and VSS pair every 20 rows, over the macros too, with vias to
       the rails and to each macro's M4 supply pins
   * - M6
     - 0.288
     - 0.096
     - 5.4
     - Pairs over the whole core
   * - M7
     - 0.544
     - 0.48
     - 10.8
     - Pairs over the whole core
   * - M8
     - 1.6
     - 1.6
     - 10.0
     - Pairs over the whole die
   * - M9
     - 1.6
     - 2.0
     - 50, two pairs in each bump column
     - VDD centred 7 um left and 1 um right of the bump's centre, each with a
       VSS strap 3.6 um to its right, all four under the pad

The statement of work allows a static drop of 3% per rail at 1.25 times
full-load power. The block is flat and the bumps land on its own M9 straps, so
no parent grid lies between them and the whole budget from the bumps down is
the block's. At full load it is 2.4%, the limit that signoff holds, which is
15.1 mV of the 0.63 V supply at SS. Full load is at most about 39 mW, run 9's
standard-cell figure of 13.3 mW (an estimate) and up to 25.6 mW for the 14
macros, which count 2.0 and 0.8 mW a macro at an access every cycle. At most
about 62 mA therefore enters through the ten bumps of each net, about 6.2 mA a
bump.

The rails carry little of the drop. Run 9's cell power over the 23,900 um2 of
rows puts about 0.24 uA on each um of a VDD rail, and with the M1 and M2 rails in
parallel, about 28 ohm per um from the platform's layer resistances, the drop
midway between two M5 straps 5.4 um apart is about 0.02 mV. The macros are the
dense loads. A 256x128 macro draws 2.0 mW, 3.2 mA, over 1,404 um2, nearly three
times the current density of the standard-cell rows, through 110 M4 supply
stripes of each net that run across its width. The 5.4 um pitch puts three M5
pairs over each such macro, each with a via to every stripe it crosses. The
straps take 6% of the M5 tracks and 15% of the M7 tracks, which the channel
arithmetic above counts. The rest of the measured drop is in the straps from
M5 up and in the via stacks that spread each bump's current.

.. list-table:: Static IR drop
   :header-rows: 1
   :widths: 10 40 20 30

   * - Run
     - Analysis
     - Load
     - Drop
   * - 9
     - Signoff, with the bump map as sources
     - Full load
     - 1.60% (10.1 mV), the worse rail
   * - 15
     - The project's drop report on the routed layout
     - Full load
     - 1.50% VDD, 1.60% VSS
   * - 15
     - The project's drop report on the routed layout
     - 1.25 times full load
     - 1.87% VDD, 2.00% VSS
   * - Limit
     - The statement of work
     - 1.25 times full load
     - 3% per rail

The worst rail at 1.25 times full load is one point, 6.3 mV, under the limit.

Clock tree
~~~~~~~~~~

Each clock port drives a root buffer (``BUFx16f_ASAP7_75t_L``) at the core edge
beside its pin. The ``clk`` pin is at mid-height on the west edge and the
``host_clk`` pin on the east edge, below the export queue. Every clock gate is
moved to the centroid of the pins that it clocks and given the
``ICGx3_ASAP7_75t_R`` cell in place of the wrapper's ``ICGx1_ASAP7_75t_R``.
The tree builder then buffers the root net and each gated net on its own, with
LVT buffers. A gated branch therefore arrives later than an ungated one. The
tree builder makes every such buffer a ``BUFx16f``. Each leaf buffer, one that
drives only register clock pins, then takes the smallest of ``BUFx8`` and
``BUFx12`` (``CLOCK_LEAF_BUFFERS``) that keeps each of its pins within 45 ps at
SS on placement parasitics (``CLOCK_LEAF_SLEW``), since the leaves drew most of
the clock network's power. No
gate's clock passes another gate, since the leaf gates take the ungated clock
("Clock gating"). The deepest branch passes the root buffer, three levels of the
root tree, one gate and two buffer levels, where it passed a cluster gate, two
buffer levels, a leaf gate and two more buffer levels in Release 1.1.

Each branch takes at its head the ``BUFx4_ASAP7_75t_R`` buffers it still
lacks, until its registers' mean arrival is within 15 ps
(``CLOCK_BALANCE_TOLERANCE``) of the latest branch's. The head of a gated branch
is its gate's clock pin, which keeps the gate's clock, and so its enable's
timing, with its registers.

Signoff limits the slew at a register clock pin to 60 ps at TT, and the
release keeps 5% under it. Where a register's clock pin exceeds 55 ps at SS
(``CLOCK_PIN_SLEW``) at the tree stage, it moves with its neighbours on that
leaf net onto a copy of the leaf buffer placed among them. Route repair does the
same above 48 ps (``ROUTE_CLOCK_PIN_SLEW``) before it routes every net again,
since that reroute raised one leaf net's worst pin from 53.6 to 60.8 ps at SS
in run 35, which came out at 58.2 ps at TT.

A tree that the flow built itself from the floorplan was tried for Release
1.2, with a centre buffer and SLVT trunk leaves under each root and one level of
leaf buffers under each gate. It reached the same insertion, but its branches
waited for the latest one in chains of up to five balance buffers, pure RVT
cell delay, while the macro clock chains carry long wires, whose delay does not
scale with the corner. A macro's lead at SS then exceeded its lead at FF by up
to 32 ps, against at most 7 ps with the tree builder, and no chain could bring
both into the window of 20 ps. The runs record "A shorter clock tree, chains by
clock gate and spare cells" gives the figures.

The SDC derates cells and nets by 0.95 and 1.05, so the part of the clock path
that launch and capture do not share costs about a tenth of itself in setup,
and again in hold. For registers whose branches part near the root, each 100 ps
of insertion costs about 10 ps of setup and 10 ps of hold.

The skew budget is 50 ps among one clock's registers, apart from the deliberate
offsets given to port registers and to the launching registers of short setup
paths. Registers on port paths are moved up their branch until they arrive
within 25 ps of their clock's mean arrival (``PORT_SKEW_TOLERANCE``). Signoff
bounds their skew at 5% of the period, 45.45 ps on ``clk``, so 20 ps is left for
the routed tree to differ from the placed estimate.

The budget was about 400 ps of insertion at SS while the deepest branch passed
ten stages. Release 1.2 sets it at 340 ps and 50 ps of spread, and run 50, the
release run, gave the figures below (``make report-clocks``).

.. list-table:: Core clock budget at SS (run 50)
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Figure
   * - Period
     - 909 ps
   * - Setup uncertainty
     - 27.3 ps
   * - Mean register arrival of ``clk``
     - 308.4 ps, budget 340 ps
   * - Spread among ``clk``'s registers
     - 47.6 ps, budget 50 ps
   * - Derate on the unshared insertion
     - About 31 ps
   * - Left for the slowest register-to-register path
     - About 800 ps

A hold path must cover the 8 ps hold uncertainty, the derate's share of the
unshared clock, and the amount by which the capturing register's clock follows
the launching one's. Hold repair adds delay where a path is shorter. The scan
chains follow the clock gates ("Scan chains"), so that a shift path joins two
registers of one gate except where a chain passes from one gate to the next.

Macro clocks
~~~~~~~~~~~~

Each macro clock pin arrives 20 to 40 ps before the registers it talks to
(``MACRO_CLOCK_LEAD``), at SS and at FF, through a short chain from its gate.
The gate stands by a tap of the ungated tree within 60 um of the pin, or,
where none lies so near, by one within 20 um more than the nearest, and the
chain has up to eight buffers. Route repair may take a farther tap, as given
below. No delay chain runs across the block. The macros
need 50 ps of hold on every input, and the lead takes 20 to 40 ps off it, so a
register-to-macro path must cover only 18 to 38 ps with the hold uncertainty,
which a flop and its wire give without hold buffers. Hold is tightest at FF,
where the flops and wires are fastest. A macro-to-register path gains the lead,
which goes to the count stage and the table compare, and a register-to-macro
path gives it up. The last buffer of each chain is a strong one
(``BUFx12f_ASAP7_75t_R``) beside the macro pin, because a clock gate cell cannot
drive the pin's 25 fF within the clock pin slew limit.

The tree stage hangs each chain on estimated wires. Detailed routing makes the
registers' long branches slower than estimated by amounts that differ from pin
to pin, and in run 20 this moved the leads by up to 40 ps. Route repair
therefore turns every chain buffer from RVT to LVT, measures every lead on the
extracted layout, fits the chain model of a delay per stage and a delay per
micron to the extracted chains, and measures the mean step of one chain buffer
from LVT to RVT and to SLVT at both corners. In LVT the ECO can move a buffer
either way, and since a flavour step is about 3.6 times slower at SS than at
FF, where a stage is about 2.2 times, flavours and stages together can set the
lead at both corners. A lead counts as the error left after the best number of
buffers moved to RVT or to SLVT. Route repair hangs a chain again from the tap
and length with the least such error when its pin's error exceeds
``MACRO_CLOCK_REHANG_TOLERANCE`` (5 ps) and the new chain is predicted nearer,
or, for a pin inside the window, nearer by more than that tolerance. The timing
ECO then sets the flavours of every clock cell that serves the pin alone, the
chain's buffers, the macro's gate and a tree buffer left with that gate, as its
last pass, once no other pass moves the registers. It tries every combination
of up to six such cells and keeps the one nearest the lead at both corners that
leaves setup and hold at their margins.

A leaf of the root tree that lies at the end of a long trunk wire arrives early
at SS against the registers, whose clock delay is mostly in cells, since a
wire's delay grows less from FF to SS than a cell's. A chain from such a leaf
leads by much more at SS than at FF, and no flavour brings both corners into the
window. Where no tap within the usual radius gives a chain within
``MACRO_CLOCK_REHANG_TOLERANCE`` of the lead, route repair therefore also tries
taps within ``MACRO_CLOCK_FAR_RADIUS`` (160 um), the upper trunk levels among
them, and takes the best far chain when it is predicted nearer by more than the
tolerance. The gate moves with its chain to the tap. Its clock then comes
earlier and its enable's wire grows, so a far tap is allowed only where the
enable's setup slack at SS, less the earlier clock and 0.6 ps for each micron
of the move (``MACRO_CLOCK_GATE_WIRE_DELAY``, from the platform's signal wire
on a ``BUFx2`` at SS), keeps ``ROUTE_SETUP_MARGIN``.

Scan chains
~~~~~~~~~~~

The flow stitches 16 chains after global placement, 15 on ``clk`` and chain 15
alone on ``host_clk``, each of 292 to 365 flops. Each chain passes its flops'
inverted outputs to the next flop's scan input. The flops are grouped by the
clock gate that clocks them, and a gate's group stays whole on its chain.
Within a group the chain walks a serpentine over the group's own box, from the
corner nearest the previous group's last flop, and groups follow each other
nearest first. A shift path therefore joins two registers under one gate,
whose clocks differ by the spread among that gate's leaf buffers, except at the
60 points where a chain passes from one gate's group to the next. In release
1.1 the chains followed location alone, and 2,948 of the final database's 5,214
hold buffers drove nothing but scan inputs. A chain's first and last flops sit
on branches of the clock's usual gate depth, since signoff bounds the port
registers' skew. A synchronizer's first stage stands directly ahead of its
second and never ends a chain, and the unused spare flops stay off the chains.

Spare cells
~~~~~~~~~~~

The layout holds 25 groups of spare cells, so that a logic fix found after the
base layers are made can be wired in the metal layers alone. A group is nine
RVT cells abutted in one row, 3.402 um long, named ``spare_NN_KIND`` with the
group number ``NN`` from 01 to 25. The library has no 2:1 multiplexer, so an
AO22 takes its place, with one of the group's inverters on the select.

.. list-table:: Spare group
   :header-rows: 1
   :widths: 20 34 46

   * - Kind
     - Cell
     - Connections
   * - ``inv0``, ``inv1``
     - ``INVx1_ASAP7_75t_R``
     - Input on the tie net, output open
   * - ``nand2``
     - ``NAND2x1_ASAP7_75t_R``
     - Inputs on the tie net, output open
   * - ``nor2``
     - ``NOR2x1_ASAP7_75t_R``
     - Inputs on the tie net, output open
   * - ``aoi21``
     - ``AOI21x1_ASAP7_75t_R``
     - Inputs on the tie net, output open
   * - ``mux2``
     - ``AO22x1_ASAP7_75t_R``
     - Inputs on the tie net, output open
   * - ``buf``
     - ``BUFx2_ASAP7_75t_R``
     - Input on the tie net, output open
   * - ``flop``
     - ``DFFHQNx1_ASAP7_75t_R``
     - ``D`` and ``CLK`` on the tie net, ``QN`` open
   * - ``tie``
     - ``TIELOx1_ASAP7_75t_R``
     - Drives the group's tie net ``spare_NN_tie_low``

The spare cell stage runs between global placement and the scan stitch. It
reads the macro positions from the database, aims each group at a point of its
area, and puts it in the row position nearest that point where the whole group
fits inside the area, clear of the 0.8 um macro halo, the keep-out, the taps and
the other groups. The cells are ``LOCKED``, so detailed placement moves the
other cells around them.

.. list-table:: Spare group places
   :header-rows: 1
   :widths: 34 14 52

   * - Area
     - Groups
     - Aim
   * - First trie channel
     - 01 to 05
     - The channel's middle, at 10, 30, 50, 70 and 90% of the core height
   * - Second trie channel
     - 06 to 10
     - As in the first trie channel
   * - Table channel
     - 11 to 15
     - As in the first trie channel
   * - Middle band
     - 16 to 21
     - The band's middle, above the middle of each 256x128 macro column from
       west to east
   * - East gap, between the table cluster and the export queue
     - 22 to 25
     - The gap's middle, at 12.5, 37.5, 62.5 and 87.5% of the core height

The logic cells, the tie cells and the tie nets carry the database's
``dont_touch`` mark, which each stage reads back with the database, so no
repair, sizing or buffering pass changes or removes them. Without it, the
placement repair's one tie cell for each load would replace the 25 tie cells
with 400, and the tree stage would remove the spare buffers as idle. The flops
are left without the mark, since the tree builder stops on a ``dont_touch``
flop. With their inputs tied they time no path, so no pass has cause to change
them.

The spare flop stands off the scan chains with its clock tied low. A flop on a
chain would have to be the scan flop ``SDFHx1_ASAP7_75t_R``, which
``DONT_USE_CELLS`` leaves to the scan stage, with its clock taken from a
nearby gate. It would then be a sink of the tree, add a load to a gated branch
and draw clock power whenever the gate opens, for a register that holds a
constant. Tied, it draws only leakage. Signoff takes a tied clock pin as tied,
not as an unclocked register, and its structure and equivalence checks pass
with the spares in the netlist. A fix that uses a spare flop clocks it from a
leaf net of the gate that the RTL gives it, and puts it on a chain of that
gate's group through a spare AO22 ("Metal-only change").

The 225 spare cells leak 231 nW at SS (0.63 V, 100 C) with their inputs low,
about 0.1% of the standard cells' leakage. The floorplan rules, the clock
gating check and the scan shift check count the spare groups by name and fail
when a cell is missing. The scan rules and the clock gating check leave the
spare flops out of scan coverage and of the gated share, and fail when one is
on a chain or clocked. A spare that a metal-only patch uses is no longer a
spare. The checks take its name from the patch file and count it with the
logic.

Metal-only change
-----------------

A fix found after a release's base layers are made can be wired in the metal
layers alone, with the spare cells. The flow keeps a patch stage for it, which
no change on Release 2.0's base uses yet. The stage reads the release's final
database, applies a cell patch file named by ``ECO_PATCH``, routes the touched
nets with every other net held, splices their wiring back and compares every
other net's wiring with the base (``make eco-layout``, ``make eco-finish`` and
``make eco-gds``). The RTL change comes as a source patch named by
``ECO_SOURCE_PATCH``, which ``make eco-source`` applies to a copy, and the
patched design has a sign-off configuration of its own, named by
``ECO_SIGNOFF_CONFIG``, whose ``[frozen]`` table starts from the base's final
database. Each of these targets stops and names the setting that is missing
while none is given. Release 1.3 was made this way on Release 1.2's base, and
the Reedling-TMA releases document gives its design ("Release 1.3, a
metal-only change").
