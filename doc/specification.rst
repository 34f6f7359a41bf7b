============================
Whewellite-WCB specification
============================

Whewellite-WCB is the durable write-combining buffer of one media channel of a
storage-class memory controller. The controller carries two of them, one per
channel. Host writes of one 64-byte line with a byte enable per byte are merged
into lines held in four banks. A line is sealed when it is full or has to leave,
and it is then written to the media together with a seal record. The line is
read back and checked against its CRC-32C before the host is acknowledged and
the line's way is freed. A write counts as durable only once it has been
acknowledged.

The design is implemented in the ASAP7 PDK at 1.125 GHz (period 888.9 ps). It
consists of one top level, ``wcb_top``, and one hardened partition,
``wcb_bank``, which is placed four times from one abstract. The ports,
protocols and registers that you see from outside are specified in the
interface document, and the integration notes say how you place and connect
the block. Figures marked as estimates rest on placement without routing, on
the typical-only SRAM views or on hand calculation. A measured figure names the
run or make target that produced it.

Levels
======

============ ======================== =========================================
Level        Instances                Contents
============ ======================== =========================================
``wcb_top``  one per channel          host interface, seal collection, drain
                                      queue, drain path, verify table, readback
                                      check, AHB-Lite registers, top BIST
``wcb_bank`` ``u_bank0`` to           input and request queues, SRAMs, merge
             ``u_bank3``              pipeline, sealing, sweep, drain output,
                                      BIST engine
============ ======================== =========================================

Clocks, resets and modes
========================

Clocks
------

============ ================= ================== ========= ===================
Clock        Ports             ``func``, ``bist`` ``shift`` Clocks
============ ================= ================== ========= ===================
``clk_core`` top and partition 1.125 GHz          100 MHz   the banks and all
                                                            top logic except
                                                            the AHB side
``clk_fab``  top only          400 MHz            100 MHz   AHB-Lite slave and
                                                            its register file
============ ================= ================== ========= ===================

The two clocks are asynchronous. Each crossing goes through a four-phase
request and acknowledge handshake (``wcb_handshake``) whose flags pass
two-flop synchronizers. A multi-bit value crosses only while it is held stable
in its source register under such a handshake.

Resets
------

Both resets are active low. Each is asserted asynchronously and released
through a reset synchronizer (``wcb_reset_sync``, two flops) in its
domain. All flops behind the synchronizer use synchronous reset, because no
ASAP7 scan flop has an asynchronous reset. The synchronizer flops are the only
asynchronous-reset flops in the design, and they are kept out of the scan
chains. Datapath registers have no reset.

Each domain also samples the other domain's raw reset with a plain two-flop
synchronizer (``wcb_sync``) on its own clock. The resulting running flag
changes only on edges of that clock, as it falls and as it rises, and every
flop that reads it sees the same value. While the flag is low the domain
aborts any handshake in progress with the other side. The top registers its
synchronized core reset and drives the ``rst_n`` input of each bank from a
flop.

============== =================================== ================ ==========
Reset          Clears                              Leaves running   Minimum
============== =================================== ================ ==========
``rst_core_n`` all core state, including the       AHB registers,   20 ns
               lines not yet acknowledged, which   fabric side
               the host treats as lost
``rst_fab_n``  AHB slave and fabric registers,     all core         20 ns
               which return to their defaults      traffic,
                                                   counters, status
============== =================================== ================ ==========

The minimum length follows from the crossings, because the logic behind each
synchronizer sees its reset for at least two clock edges after release
whatever the length of the pulse. The longest case is a core reset in the
middle of a core-register access. The fabric's running flag falls after the two
``clk_fab`` synchronizer stages, plus one cycle for a first stage that resolves
late (7.5 ns). The fabric drops its request at the next edge (2.5 ns), and the
dropped request must pass the two ``clk_core`` stages, plus one late cycle
(2.7 ns), before the core side leaves reset. This gives 12.7 ns. A fabric reset
in the middle of a crossing drops the request at the first or second
``clk_fab`` edge (5 ns), and the core sees the drop within three ``clk_core``
cycles (2.7 ns), 7.7 ns. The minimum of 20 ns is more than 1.5 times the
longer case and holds 22 ``clk_core`` and 8 ``clk_fab`` cycles at full rate,
which leaves room for the spread of the reset nets across the die. The minimum
applies in ``func`` and ``bist`` mode. In ``shift`` mode both resets are held
high.

After ``rst_core_n`` rises, each bank writes all 64 of its tag words to INVALID
before it raises ``ing_ready``. Until all banks are ready the top holds
``host_ready`` and ``media_rd_ready`` low. The outcome of each reset at the
ports, and of an access in the first cycle after it, is given in the
interface document.

Modes
-----

========== ====================== =============================================
Mode       Clocks                 Controls
========== ====================== =============================================
``func``   1.125 GHz and 400 MHz  ``test_mode`` = 0, ``scan_en`` = 0, BIST
                                  select held at 0 by case analysis
``shift``  both at 100 MHz        ``test_mode`` = 1, ``scan_en`` free and
                                  timed against its port budget
``bist``   1.125 GHz and 400 MHz  ``test_mode`` = 0, March C- running, BIST
                                  select held at 1
========== ====================== =============================================

Address map and line states
===========================

The host addresses 64-byte lines with a 34-bit line address A. The bank, set
and tag are taken from A as follows.

========== ======================================================
Field      Definition
========== ======================================================
bank       ``A[1:0] ^ A[9:8] ^ A[17:16] ^ A[25:24] ^ A[33:32]``
set        ``A[7:2]``
tag        ``A[33:8]``
tag hash   ``tag[15:0] ^ {6'b0, tag[25:16]}``
========== ======================================================

Because the bank is an XOR of ``A[1:0]`` with bits that the tag holds, the
address is rebuilt from bank, tag and set (``line_address`` in ``wcb_pkg``).
Each bank is 4-way set-associative with 64 sets, 256 ways in all.

========== ===== ==============================================================
State      Code  Meaning
========== ===== ==============================================================
INVALID    0     free, allocated by a merge that misses
OPEN       1     merging host writes, at most one OPEN way per address
SEALED     2     queued for drain, draining or waiting for its readback, set
                 INVALID by a release
========== ===== ==============================================================

SEALED versions of one address may coexist. They are told apart by their
sequence numbers and drain in that order. A write compares only against OPEN
ways. A write to an address whose only copy is SEALED therefore opens a new
version.

Each tag word holds the four ways of one set, 64 bits per way, with way w in
bits 64w+63 to 64w.

======== ======= ==============================================================
Field    Bits    Contents
======== ======= ==============================================================
tag      25:0    ``A[33:8]``
CRC      57:26   CRC-32C of the line as last written
state    59:58   INVALID, OPEN or SEALED
count    63:60   host writes merged into the line, 1 to 15
======== ======= ==============================================================

Memories
========

=================== ============= ========== ==================================
Macro               Size (um)     Count      Use, address and word
=================== ============= ========== ==================================
``fakeram7_64x256`` 33.25 x 46.80 1 per bank tag SRAM ``u_tag_ram``, addressed
                                             by set, four ways of 64 bits
``fakeram_256x128`` 16.72 x 84.00 4 per bank data SRAMs ``u_data_ram0`` to
                                             ``u_data_ram3``, addressed by
                                             {way, set}, SRAM k holds bytes 16k
                                             to 16k+15
``fakeram_256x64``  16.72 x 42.00 1 per bank mask SRAM ``u_mask_ram``, addressed
                                             by {way, set}, byte mask
``fakeram7_256x34`` 8.93 x 42.00  1 at top   drain queue ``u_drain_queue_ram``,
                                             one entry per word
=================== ============= ========== ==================================

Each macro has one read-write port and no write mask. Each update of a tag word
or a line is therefore a read, a merge and a full write. All signal pins of a
macro lie on one vertical edge on M4, and a macro blocks M1 to M4 only.
Sign-off derates the typical-only Liberty views (access 218 ps, setup and hold
50 ps) by 10% to 240 ps and 55 ps. Timing figures through a macro are therefore
estimates.

Each macro sits behind ``wcb_sram``, which contains the BIST input
multiplexers, holds the enable off while ``test_mode`` is high and captures
``rd_out`` in a flop (``rd_q``) before any logic. The BIST comparator also reads
``rd_q``. This keeps the macro access off the CRC trees and gives the 40 ps of
setup slack at the macro pins with room to spare.

Bank
====

Operations and slots
--------------------

A bank issues at most one operation per two-cycle slot, on the even cycles of a
free-running phase flop in the bank. There are four kinds of operation.

* A release sets a SEALED way INVALID.
* A drain read copies a SEALED way's tag word, line and mask into the drain
  output register. A replay is a drain read of the same way.
* A sweep step seals the lowest OPEN way of the set that the sweep walk has
  reached.
* A merge writes one host write into its line. A merge that misses in a full
  set seals a victim instead (see Sealing).

Releases and drain reads come from the head of the bank's request queue, in the
order in which the top sent them. Merges come from the input queue. When more
than one kind is ready, the request queue head goes first, then an overdue
sweep step, then a merge, then any other sweep step. A sweep step is overdue
once 15 slots of a walk have passed without one, so a walk takes at least one
slot in sixteen that the request queue leaves free. An eviction has no slot of
its own. It is the waiting merge's own attempt and runs at merge priority.

Whether a merge waits is known only at the end of its tag compare, at the edge
on which the next slot issues. The next merge therefore issues speculatively
from the entry behind the head. If the merge ahead waits, the speculative merge
changes nothing at its compare, and issue restarts at the head.

Pipeline
--------

For an operation whose slot starts at edge b, the SRAMs and stages are used as
follows.

====== ============== ================ ========================================
Edge   Tag SRAM       Data and mask    Logic
====== ============== ================ ========================================
b      read set                        operation in the slot register
b+1                                    tag word captured in ``rd_q``, four ways
                                       compared, hit, free way or victim
                                       picked, forwarding applied
b+2                   read {way, set}  outcome registered, input queue entry
                                       freed by a merge that does not wait
b+3                                    line and mask captured, bytes merged
                                       (from the forwarded line when the
                                       previous operation wrote the same way)
b+4                                    merged line, mask and CRC-32C
                                       registered, drain output register
                                       loaded by a drain read
b+5    write set word write line, mask seal event pushed into the seal FIFO
====== ============== ================ ========================================

Reads fall on even edges of the bank phase and writes on odd edges. The one
port of each macro thus never sees a read and a write together at full rate. A
drain read may also read its line at an odd edge that no write uses (see Drain
reads).

Forwarding
----------

Two following operations read the SRAMs before this one has written them. They
take its results as listed below.

=============== ====== ====== =================================================
Following       Tags   Data   Takes from this operation
=============== ====== ====== =================================================
next (slot b+2) b+2    b+4    In its compare at b+3, the way and state that
                              this operation writes, with tag and count for a
                              merge, bypassed in the same cycle. In its merge,
                              this operation's merged line and mask when it
                              hits the same way. At its write-back (b+7), this
                              operation's written set word as the base for
                              the other three ways.
one after       b+4    b+6    This operation's registered set word in its
(slot b+4)                    compare at b+5.
=============== ====== ====== =================================================

The bypass to the next operation carries the outcome of every operation that
changes the set word: a merge (hit, allocation or count-limit seal), an
eviction, a sweep seal and a release. The sweep seal must be included. The
pipeline model found that without it the next operation sees the swept way
still OPEN, so a second sweep step seals it again, and a merge to its address
would join the sealed line.

A newly allocated way ignores the line and mask that it reads and starts from
an empty mask. Bytes that were never written are zero in the line and in its
CRC. The mask travels with the line to the media, and those bytes are not
written there.

Sealing
-------

A line is sealed in one of four ways.

* Full mask. The mask is known only after the merge, so the line seals at its
  write-back. The seal passes to the next operation only when that operation's
  compare is a hit on the same way. That merge writes the same line with the
  forwarded data and seals it at its own write-back. A write that fills a line
  and a write to the same line in the next slot thus end up in one line, which
  is acknowledged once with ``ack_writes`` counting both.
* Count limit. A merge that brings the count to 15 seals the line. The next
  operation sees this seal through the bypass and does not join the line, so a
  chain of passed seals ends at 15 writes.
* Eviction. A merge that misses in a set with no INVALID way waits at the head
  of the input queue. Its attempt may seal the lowest OPEN way of the set, as
  described under Waiting miss and release.
* Sweep. A walk over the 64 sets, started by a flush command or when the
  sweep interval expires, seals one OPEN way per step.

An eviction or sweep step must not seal the way that the operation one slot
ahead merged into in the same set, because that merge may have made the line
full, which is known only at its write-back. Such a step changes nothing.
A refused sweep step leaves the walk on its set, and the next step tries the
set again. A refused eviction lets the waiting merge issue again two slots
later without waiting for a release. Note that the refused attempt counts as
the merge's one eviction, so the retry evicts only if the set then holds no
SEALED way.

Waiting miss and release
------------------------

The first attempt of a waiting merge evicts the lowest OPEN way, even if the
set holds SEALED ways. Later attempts evict only when no way of the set is
SEALED, so a miss to a full set evicts one way and then waits for a release.
If all four ways are SEALED it waits without evicting. A waiting merge issues
again once a release has been written in its bank after its last issue. Any
such release counts, including one that its compare already saw through
forwarding, which costs at most one extra attempt. While the head of the input
queue waits it keeps its entry, and later writes to that bank wait behind it.

A release sets its way INVALID.

Drain reads
-----------

A drain read reads the tag word (tag, CRC and count), then reads the line and
mask, and its line arrives two edges after that read. The line is read at b+1
when no line is written there, which is the case unless the operation two
slots ahead merged into a line, and otherwise at b+2. It therefore arrives at
b+3 or b+4.

An arriving line enters the drain output register if that register is empty
or is emptied at that edge. Otherwise it enters a spare register behind it,
and moves up at the edge that empties the output register. ``drn_valid`` rises
with the first load, and the output register drives the ``drn_`` outputs until
the top grants them. Lines of one bank thus leave it in the order of their
drain reads, and a second line is ready for the top two cycles after the first
is granted. A drain read issues only while at most one other line of the bank
waits for its grant or is on its way to the registers, so no line ever finds
both registers full.

An empty request queue offers a request in the cycle after the bank captures
it at its ``drq_`` pins, so a drain read can issue two cycles after the top
sends it. The request queue is served strictly in order, so a release can wait
behind a drain read that waits for room.

Sweep walk
----------

A walk visits the 64 sets in order. Each step seals the lowest OPEN way of the
current set, and the walk moves on when a step finds no OPEN way or seals the
last one, so a walk takes at most 256 steps. The sweep interval counts from
the end of the previous walk, so walks never overlap.

A flush command restarts the walk at set 0, even while one runs, and covers
every write transferred before it. Writes transferred after the command may
escape the walk. To keep this rule, the walk holds its steps until every write
that was in the bank's input queue or pin register at the command has merged.
The sweep counts the input queue beside the ingress for this, so it knows how
many merges to wait for. Without the hold, a write that waits at a full set
for a release would open its line after the walk had passed the set and stay
OPEN. A walk started by the interval does not wait.

The hold adds the time those writes take to merge, under 20 cycles in
simulation for a full input queue whose writes do not wait. When one of them
waits for a release, the walk starts after that release. ``flush_busy`` is
high while the walk waits.

Under sustained merges a step issues at least once in 16 slots (32 cycles)
while seal credits are free and the request queue leaves the slot. A walk then
takes at most W = 256 x 32 = 8,192 cycles. A line opened just after the walk
passed its set waits for the rest of that walk, the interval T and the next
walk. No line therefore stays OPEN longer than W + T + W cycles, which is
20,480 cycles (18.2 us) at the default interval of 4,096 cycles (estimate).

Seal FIFO and credits
---------------------

A bank holds 64 drain queue credits and a seal FIFO of four entries. Every
merge, eviction and sweep step reserves one FIFO entry and one drain queue
credit at issue, even when it will not seal, because whether it seals is known
only at its write-back. A speculative merge that is cancelled reserves too.
Write-back uses both if it seals and returns them if it does not. An operation
that can seal issues only when one unreserved entry and one credit are free.
Releases and drain reads need neither.

A reservation lives from issue (edge b) until write-back (edge b+5), and the
reservations of three slots overlap at one operation per slot. The fourth
entry holds a sealed event that waits for a seal credit from the top, so four
entries sustain one merge per slot. With two entries a bank could issue only
two sealing operations in six cycles. A drain queue credit returns when the top
pops the bank's entry from the drain queue. Since the four banks hold 64
credits each, the 256-entry drain queue cannot overflow.

Tag clear
---------

After ``rst_n`` and after BIST, each bank writes all 64 tag words to INVALID,
one per slot (128 cycles), before it raises ``ing_ready``. The tag SRAM has no
reset, and a set left with stale SEALED ways would wait for a release that
does not come.

CRC-32C
-------

The CRC is CRC-32C: polynomial 0x1EDC6F41 in reflected form, initial value
0xFFFFFFFF, final XOR 0xFFFFFFFF, byte 0 of the line (bits 7:0) first and bit
0 of each byte first. The check value of the ASCII string "123456789" is
0xE3069283.

The CRC register is a linear feedback shift register, and one bit of input
advances its state by its companion matrix F together with an input column g.
Over the 512 bits of a line the state becomes F^512 times the initial state
plus the sum of F^(511-i) g d_i. The CRC of a line is thus one 32 x 512 matrix
times the line, XORed with a constant. The matrix is built by a constant
function at elaboration from powers of F. This is the matrix view of an LFSR
given in the report on the switching generator in Verilog HDL, section "Modelo
matemático de LFSR", and in Walczak and Stępień, "Dyskretne modelowanie
rejestrów LFSR" (Elektryka, 2012), section 3 "Uogólniony dyskretny model
generatora". One module, ``wcb_crc32c``, serves the banks in one stage and the
readback check in two.

Top
===

Host interface and credit loop
------------------------------

The bank of a host write is hashed from ``host_addr`` before the host input
register, and the bank's credit is taken in the transfer cycle. The host input
register drives the ``ing_`` buses of all four banks and raises ``ing_valid``
only for the hashed bank. Each bank has a six-entry input queue. An entry is
freed, and its credit returned on ``ing_credit``, when its merge finishes the
tag compare without waiting. It is not freed at issue, because whether a merge
waits is known only from the compare, and a merge that waits keeps its entry.

``host_ready`` is a register. It is high in a cycle only if every bank holds at
least one credit after the transfer of the cycle before, all banks are ready,
no BIST is running and the core is not in reset. At most one write is
transferred per cycle, so a threshold of one credit covers the transfer that
can arrive in the cycle in which the register falls.

The depth of the input queue follows from the credit loop of a write into an
idle bank, counted in cycles from its transfer.

======== ======================================================================
Cycle    Step
======== ======================================================================
0        host transfer, credit taken
1        ``ing_valid`` at the bank pins, from the host input register
2        bank pin register holds the write
3        entry written in the input queue
4 or 5   merge issues at the next slot edge of the bank phase
6 or 7   compare outcome registered, entry freed
7 or 8   ``ing_credit`` at the bank pin, 6 to 7 cycles after ``ing_valid``
8 or 9   top captures ``ing_credit`` and counts the credit
9 or 10  ``host_ready`` register high, first transfer that can spend it
======== ======================================================================

The loop takes 9 to 10 cycles when the merge does not wait. A bank issues at
most one merge per two-cycle slot, so five credits keep one bank merging at its
full rate over a 10-cycle loop. A slot that a release or drain read takes from
the merges lengthens the loop by two cycles, and the sixth entry covers it.
With evenly hashed writes at one per cycle, a bank receives a write every four
cycles on average and needs only 2.5 credits, and the rest absorb bursts to one
bank. Note that ``host_ready`` falls when any one bank runs out of credits, so
a bank whose head merge waits for a release stops all host traffic once its
six entries are full.

Seal collection and sequence numbers
------------------------------------

The top keeps a four-entry seal buffer per bank, and each bank starts with four
seal credits. Seal events are taken from the buffers round-robin, one per
cycle, and numbered by a 24-bit sequence counter at the moment they are taken.
The order of the seals of one bank is kept. The order between banks follows
the round-robin and is otherwise free.

Drain queue
-----------

The drain queue is one 256 x 34 SRAM holding the sealed lines in sequence
order. Push and pop share its port. The pop reads ahead into a head register
and two spare registers, which lets the sequencer pop every other cycle, and a
read-ahead has priority over a push, which waits in its seal buffer.

======== ========== ===========================================================
Bits     Field      Use
======== ========== ===========================================================
33:26    sequence   low byte of the sequence number, checked at the pop
25:10    hash       tag hash, for the same-address check before the pop
9:8      bank       bank of the line
7:2      set        set of the line
1:0      way        way of the line
======== ========== ===========================================================

The full 24-bit sequence number is restored from a pop counter, and the stored
low byte must equal its low byte. A difference is a sequence gap, which sets a
sticky status bit, and the pop goes on with the restored number. The tag hash
lets the sequencer compare addresses without a tag field, which would not fit
in 34 bits. Two tags of one bank and set with the same hash only delay each
other.

Drain sequencer
---------------

The sequencer pops the head when a verify entry is free and no busy entry holds
the same {bank, set, hash}. It allocates the entry (sequence, bank, set, way,
hash), pushes a drain read into that bank's request FIFO and pulses
``seal_popped`` to the bank. In a cycle in which the readback check pushes a
replay, the pop waits, because the order FIFO takes one push per cycle. A
release for the same bank holds the pop only when that bank's request FIFO
cannot send the drain read at once. Because of the address
check, at most one version of an address is between drain and acknowledgment.
A replay of version N is therefore written to the media before version N+1 is
drained, and the acknowledgments of one address come in sequence order.

Request and order FIFOs
-----------------------

Each bank has a request FIFO at the top that holds drain reads, replays and
releases. It feeds the bank's four-entry request queue through the ``drq_``
credits. The FIFO is 2 x NUM_VERIFY deep (16 entries). A verify entry has at
most one drain read or replay outstanding, and a release that frees it can be
followed in the same cycle by the drain read of its next allocation. Two
requests per entry are therefore the most that can wait, even while media
writes stall and readbacks keep returning.

The FIFO has two push ports, one for drain reads from the sequencer and one for
releases and replays from the readback check. When a drain read and a release
arrive in the same cycle, the FIFO is empty and holds a credit, so the drain
read goes straight to the bank and the release is stored behind it. The bank
then serves the drain read first, which keeps a line's retirement from waiting
for the bank slot that the release takes. The two never concern the same way,
because a released way stays SEALED until the bank executes the release.

When a drain read or replay is pushed, its {bank, entry} is also pushed into
the order FIFO, which is NUM_VERIFY deep. A second order FIFO of the same depth
holds the order of the two southern banks. Each verify entry has at most one
line on the drain path, which sets the depth.

Drain path and media beats
--------------------------

The drain responses are merged in the spine, and one line-wide bus reaches the
north end. There is no separate north merge register, because the media output
register is the north merge point.

======================= =======================================================
Register                Role
======================= =======================================================
bank drain output       holds its line until granted on ``drn_grant``, with
                        a spare register behind it for the bank's next line
south merge register    takes ``u_bank2`` or ``u_bank3``, whichever is at the
                        head of the south order FIFO, placed in the spine at
                        the level of the channel
media output register   north merge point, takes ``u_bank0``, ``u_bank1`` or
                        the south merge register, as the head of the order
                        FIFO says, then sends the data beat and the seal beat
======================= =======================================================

Each merge point takes a line only while it is empty. The media output register
takes the next line on the edge at which the seal beat leaves, so it passes one
line every two cycles, the rate of the media port with its data beat and seal
beat per line. Because the merge points grant only the bank at the head of
their order FIFO, lines reach the media port in the order in which their drain
reads were sent. When ``media_wr_ready`` is low the whole path holds, and no
line is dropped.

When a line enters the media output register, its verify entry takes the tag,
mask, CRC and count in the next cycle and is marked written. The beat layout is
given in the interface document.

Verify table
------------

The verify table has NUM_VERIFY entries, a parameter of ``wcb_top``. It is 8,
which was set from the first synthesis (see Cell counts).

=============== ====== ========================================================
Field           Bits   Set
=============== ====== ========================================================
busy            1      at allocation by the sequencer
written         1      when the line enters the media output register, cleared
                       by a replay
sequence        24     at allocation
bank, set, way  10     at allocation
hash            16     at allocation
tag             26     when written
mask            64     when written
CRC             32     when written
count           4      when written
retry           3      cleared at allocation, raised by each replay
=============== ====== ========================================================

An entry holds 181 bits, and its address is rebuilt from bank, tag and set. A
freed entry can be allocated again in the same cycle.

Readback check and acknowledgments
----------------------------------

A readback is matched by its sequence number against the busy and written
entries. Its bytes outside the entry's mask are zeroed, its CRC is recomputed,
and CRC and address are compared with the entry. A match sends the
acknowledgment and a release to the bank and frees the entry. A mismatch
replays the line from the bank (a drain read of the same set and way with the
same sequence number) until the retry count reaches RETRY_LIMIT, and then
acknowledges with ``ack_error`` and releases. A readback that matches no busy
and written entry is dropped and counted.

An acknowledgment tells the host that its ``ack_writes`` oldest unacknowledged
writes to ``ack_addr`` are durable, or lost when ``ack_error`` is set.

====== ========================================================================
Edge   Stage
====== ========================================================================
1      input register captures ``media_rd_*``
2      entry matched by sequence, bytes outside its mask zeroed
3      first CRC stage (partial sums) registered, with the entry's fields and
       the address check beside it
4      second CRC stage and the CRC compare, outcome registered
5      acknowledgment output register, release or replay pushed, entry freed
       or retry count raised
====== ========================================================================

The mask must be applied before the partial sums are formed, so the lookup
comes first. A match on an entry that the outcome stage is freeing or
replaying in the same cycle is dropped. This drops a repeat that follows the
first readback by one to three cycles, while the entry still shows as written.

Control and status
------------------

The AHB-Lite slave on ``clk_fab`` holds identification and configuration.
Commands, status and counters live on the core side and are reached through a
handshake. Configuration values are copied into the core domain whenever they
are written and after either reset ends. A core-register access waits until a
pending copy has arrived, so a FLUSH or BIST_START never overtakes a setting
written before it.

The buffer counts as empty only after it has been idle for 8 consecutive
cycles, which covers status still on its way from the bank pins. STATUS.EMPTY
and the BIST start check use this delayed value. A bank whose walk runs or
waits counts as busy, and EMPTY falls in the cycle in which FLUSH_BUSY rises,
3 cycles after the walk starts in the bank.

Throughput
----------

A bank takes one operation per two-cycle slot, and the four banks offer two
operations per cycle against one host write per cycle. For the sustained
workload (eight writes of eight bytes per line, addresses hashed evenly) each
line costs eight merges, one drain read and one release. At one host write per
cycle each bank then uses 0.3125 of its 0.5 operations per cycle, and lines
retire at one per eight cycles. This needs about 62 / 8 = 7.8 verify entries
busy on average, nearly all of them at NUM_VERIFY = 8. The host port and the
verify table therefore bound the workload together. With the period of about
62 cycles per entry (below), the table alone allows about 1,030 merges per
1,000 cycles (estimate). The goal is at least 900, and the workload run
measures 957 (``FIGURE merges_per_kcycle``).

A verify entry is held from the drain read that allocates it, at the top's
sequencer, to its release. Without contention the seal beat is accepted 8 to
11 cycles after the allocation: 8 for a northern bank whose request reaches it
in time for its next slot, and one cycle more each for a request that reaches
the bank in the second cycle of a slot, for a southern bank, and for a drain
read that reads its line at b+2 because the bank writes a line at b+1. The
testbench media model returns each readback 49 cycles after the seal beat, and
the release follows 4 cycles after the readback is accepted at ``media_rd_*``,
one cycle ahead of the acknowledgment. The entry can be allocated again in the
cycle of its release. An uncontended entry is therefore held 61 to 64 cycles,
and NUM_VERIFY entries retire one line every 64 / NUM_VERIFY cycles or faster.

Full-line writes seal at each merge and are bounded by the verify table. The
table below gives the period for full-line writes to random addresses, one
offered every cycle, with ``media_wr_ready`` high and each readback returned
49 cycles after its seal beat. The period is taken between the 640th and the
960th acknowledgment after cycle 2,000, for eight address seeds (simulation of
``wcb_top`` at each NUM_VERIFY).

========== =============== =====================
NUM_VERIFY Cycles per line Entry cycles per line
========== =============== =====================
8          7.75 to 7.77    62.0 to 62.2
16         3.88 to 3.90    62.2 to 62.4
24         2.60 to 2.63    62.4 to 63.2
========== =============== =====================

At 24 entries the media port is busy about three quarters of the time. A line
that finds the port busy, or that follows a line of its own bank by less than
three cycles, waits at its bank, and these waits make up the difference to the
uncontended period. The workload run takes full-line writes with banks and
sets in turn and measures ``FIGURE retire_cycles_per_line`` of 7.68 at 8
entries, or 61.4 entry cycles per line. The drain queue meanwhile fills at
about 0.87 lines per cycle, until the drain queue credits stop the host after
about 290 cycles (estimate).

BIST and scan
=============

Memory BIST
-----------

One March C- engine per bank runs its six macros in parallel, and one engine at
the top runs the drain queue. The top BIST controller starts all five
together. Each selected background is run through the elements {w0}, up
{r0,w1}, up {r1,w0}, down {r0,w1}, down {r1,w0} and {r0}, ten operations per
word, with {w0} and {r0} going up. The engines step 256 addresses, and the
64-word tag SRAM is skipped above address 63. Each engine raises done 3 cycles
after its last operation, when that read has been compared.

=============== ===============================================================
Background      Word
=============== ===============================================================
solid           all zeros
column stripes  0x55555555 repeated across the word
checkerboard    column stripes XOR address bit 0, so inverted on odd addresses
LFSR            a 32-bit LFSR state repeated across the word, with polynomial
                x^32 + x^22 + x^2 + x + 1 and seed 0x9E3779B9 at address 0
=============== ===============================================================

The LFSR word is advanced by the companion matrix going up and by its inverse
going down. The inverse is the matrix to the power 2^32 - 2, because the
polynomial is primitive and the matrix has order 2^32 - 1. Each address thus
gets the same word in every element. This uses the same matrix view as the
CRC. In each element "1" means the background inverted. Each port compares
``rd_q`` with the expected word and keeps a sticky fail bit per macro. The BIST
map ``doc/bist_map.txt``, generated from the RTL by ``make bist-map``, names
the macro instance and engine behind each bit of BIST_FAIL.

A run takes 10 x 256 = 2,560 operations per background and raises done 3
cycles after the last one, 2,563 core cycles for one background and 10,243 for
all four, counted from the start in simulation. The ``bist`` run sees about
10,320 cycles from its CONTROL write to BIST_DONE, which includes the register
crossing and the start check. This is under the 30,000 allowed with a margin of
nearly three times.

The controller accepts BIST_START only while EMPTY and READY are set, no BIST
is running and ``test_mode`` is low, and otherwise sets BIST_REFUSED. On an
accepted start it raises ``bist_busy``, which holds ``host_ready`` and
``media_rd_ready`` low, waits 8 cycles and checks EMPTY again. A host write
that was transferred before ``host_ready`` fell clears EMPTY within those 8
cycles, so the start is refused and ``bist_busy`` falls. Otherwise
``bist_start_pulse`` starts the five engines. BIST_DONE, BIST_FAIL and STATUS
bit 5 are captured when a run completes and cleared when the next run starts.
After BIST each bank clears its tag words again, and READY rises when all
banks are ready.

A bank takes ``bist_start`` only while it is idle, so no sweep walk may reach
a bank between the start check and the start. Counting from the first cycle of
``bist_busy`` as cycle 0, the following holds.

* The top drives ``flush_interval`` to 0 from cycle 1, so the banks' interval
  timers start no walk after cycle 1.
* A FLUSH written while ``bist_busy`` is high, or in the same write as
  BIST_START, waits in the core registers until ``bist_busy`` falls. After a
  refusal it then goes out, and its walk seals the writes that caused the
  refusal. After a run the banks are still clearing their tags and ignore it.
* The check in cycle 7 sees every walk that started in a bank up to cycle 4
  as a clear EMPTY and refuses the start, which leaves 3 cycles of margin.
* The banks take the start in cycle 10.

A write of 0x3 to CONTROL on an empty buffer therefore runs BIST. A periodic
walk that starts just before or after an accepted request gets the start
refused. At a SWEEP_INTERVAL of 12 or less EMPTY is never set between walks,
and at a few tens it is set for only a few cycles, so most starts are refused
there. Write 0 to SWEEP_INTERVAL before you start BIST to avoid this.

Scan
----

The design uses full scan. The flow swaps every flop for the ASAP7 scan flop
after global placement and stitches the chains by location. Chains hold at most
700 flops, stay in one level and one clock domain, and are balanced. A bank has
16 chains on ``scan_in[15:0]`` and ``scan_out[15:0]``, nine of 553 flops and
seven of 552, the same in all four copies. The top connects bank k to its ports
``scan_in[16k+15:16k]``, and its own 16 chains use bits 79 to 64. One of the top
chains holds the 111 ``clk_fab`` flops. The reset synchronizer flops are left
out, and no chain ends on the first stage of a synchronizer.

The ASAP7 scan flop has only an inverted output, so a chain with an odd number
of flops inverts the data that passes it. Nine of the bank chains invert. The
chain map of each level (``build/wcb_bank/scan_chains.txt`` and
``build/wcb_top/scan_chains.txt``) gives the length, clock and inversion of
every chain. Clock gates are ICG cells behind ``wcb_clock_gate``, with their
test enable on ``test_mode``.

Floorplan
=========

Die and spine
-------------

The four banks stand in two columns on either side of a north-south spine of
top logic. The copies are mirrored so that each bank's spine edge faces the
spine. The sizes below are those of ``make place-wcb_top`` in run REL8 (commit
cc413e5), the placement under the top's layout of run REL9.

============= ============= ===================================================
Region        Size (um)     Contents
============= ============= ===================================================
west column   158.652 wide  ``u_bank0`` north (R0), ``u_bank2`` south (MX)
spine         110.052 wide  top logic, with the drain queue SRAM on the spine
                            axis at the north end beside the verify table and
                            media path, and the host hash and credit logic at
                            the south end
east column   158.652 wide  ``u_bank1`` north (MY), ``u_bank3`` south (R180)
channel       10.08 high    plain channel between the two banks of a column
south strip   40.032 high   host input and acknowledgment registers, the
                            process monitor keep-out at the southwest corner
north strip   20.088 high   media write and readback registers
die           427.356 x     2 x 158.652 + 110 = 427.304 wide and
              415.8         40 + 2 x 172.8 + 10 + 20 = 415.6 high, each
                            rounded up to the site and row grid
============= ============= ===================================================

The spine was planned at 70 um for a top of 17,000 cells. The top synthesizes
to about 33,000 cells, twice the plan, and with a 70 um spine it was placed at
72% of the free area (run P6), which left no room for the hold buffers of the
clock tree. The spine is therefore 110 um wide (``SPINE_WIDTH`` in
``flow/pnr.mk``).

The die grows by twice any change of the bank width. The keep-out is 30 x 30 um,
blocks M1 to M7 and carries a 5 um halo, which makes 35 x 35 um. It fits in the
40 um south strip below ``u_bank2``, lies outside all partitions, and the rows
are cut back to its east edge. The channel between the banks of a column is
10.08 um, within the 12 um allowed for plain channels.

The host credit control (the credit counters, ``host_ready``, the credit
returns, the bank valids ``ing_valid`` and the hash and select logic between
them and the host pins) is kept in a placement region over the south strip
beside the ``host_valid``, ``host_ready`` and ``host_addr`` pins
(``flow/scripts/host_control.tcl``). The region starts 5 um above the die's
south edge, which leaves the rows below it to the pins' port buffers, since
the detailed placer keeps every other cell out of a region.
Left free, the placer drew it 310 um north toward the banks' ingress pins, and
the wire from the hash to the counters cost about 230 ps of buffers against
the port's input budget (run W10). Its paths to the banks start and end at
registers, and those carry the distance.

Host and acknowledgment pins are on the south edge, with ``clk_core`` on the
spine axis. Media write and readback pins are on the north edge. AHB-Lite,
test, ``clk_fab`` and the reset pins are on the east edge, where they sit only
in the two strips and in the channel, because the eastern banks reach the die
edge and block every layer up to M6. The integration notes give each pin group's
layer and span.

Inside a bank
-------------

The bank is drawn in R0 with its spine edge east. The four data SRAMs stand in
two columns of two, the outer column flush with the west edge, with a logic
channel of 25 um between the columns. They are placed MY, so that the pins,
which lie on the west edge in R0, face east. The tag SRAM sits at the north end
and the mask SRAM at the south end of a third column, also MY, with a channel
of 18 um in front of the inner data column. That channel is set by a tapped
row and its halos, because the fan-out of the pins (five hold buffers and a
register per pin at half density) needs only 4.6 um (``make
floorplan-wcb_bank``). The merge, CRC and queue logic fills the band between the
macros and the spine edge.

All ports lie on the spine edge. The ``ing_be`` and ``ing_data`` bits run on M4
and the ``drn_be`` and ``drn_data`` bits on M6, each byte enable followed by its
eight data bits, with bytes 0 to 31 in the south half over the data SRAMs that
hold them. The other ports sit in the northern 20 um of the edge beside the tag
SRAM, the merge and request side on M4 and the drain, seal and BIST side on M6.
``clk_core`` is at mid-edge on M6, and the two ends of each scan chain lie on M4
in their own sixteenth of the edge.

Clocking and power
==================

Clock trees
-----------

``clk_core`` enters on the south edge at the spine axis, where a BUFx24 beside
the pin drives the top's tree. The tree runs north up the spine and feeds the
top registers. Its register mean sets the port budgets, so the tree is shaped
to keep every register near it:

- A clock gate whose registers spread more than 60 um along the spine, or
  that clocks more than 160 registers, is cloned, one gate for each band of
  its registers of at most 60 um and 160 registers, and each gate stands
  among its own registers. The drain merge, host data, media beat and
  readback input gates each clock about 600 registers, and their long
  subtrees once made the tree builder delay every other register by 370 ps.
- The host data gate, the media beat gate and the readback input gate, each
  ahead of about 600 registers, take no enable from a port. Such a gate sees
  the clock about 165 ps before its registers, which leaves a port's input
  budget no room for the wire to it: with their enables from ports, the host
  and media gates missed their setup by 85.7 ps and 55.2 ps (run W10), and
  the readback gate by 84.5 ps at the tree stage (run T29). The host data
  gate therefore opens in every cycle that ``host_ready`` is high (a bank
  reads the data only behind ``ing_valid``), and the readback input gate in
  every cycle that ``media_rd_ready`` is high (the match stage reads the data
  only behind ``input_valid``). The media beat gate opens for every cycle of
  a data beat and every cycle in which a line could be captured, and the
  media write's side-data gate is built the same way. In the beat
  registers, ``media_wr_ready`` selects between two load conditions formed
  ahead of it in kept nets, so that synthesis cannot move the port deeper
  into the logic (it placed the port four to five gates from the registers
  otherwise, run T29).
- The host control registers stand in the south strip beside the host pins,
  far from every branch of the tree. Their leaf buffers are fed from a tap
  buffer of their own, placed beside the tree net that brings these
  registers nearest the mean at SS and at FF, so that the long wire hangs on
  the tap and no branch carries it. A group register that the tree builder
  put on a leaf that also drives other registers or buffers moves to the
  nearest leaf of the group, and a gated leaf stops the stage. Hung on branches up to 180 um
  away, they were 42 to 78 ps late at the tree stage and about 100 ps late
  once routed (run T34).
- A leaf net whose registers are early at both corners gets delay buffers
  ahead of its driver, until it is within about 20 ps of the mean.
- The tree stage estimates the top's clock wires with M6's resistance and
  capacitance. The routed clock runs mostly on the upper layers, and with the
  M5 estimate the registers' offsets from the mean moved by up to 47 ps after
  routing (run K1).
- Each bank builds its own tree from its clock pin at the middle of its spine
  edge. The top feeds that pin through a tap buffer of its own, on the net of
  its tree at which the bank's registers, with the mean insertion delay of the
  bank's timing view, come nearest the mean latency of the top's registers at
  SS and at FF. The arrival is measured for each candidate net, and each um of
  tap wire counts against it. The port flops on either side of a bank pin
  then close in one cycle.

The tree stage reports every register's latency at both corners
(``build/wcb_top/reports/clock_SS.rpt`` and ``clock_FF.rpt``). ``clk_fab``
enters on the east edge in the channel between the eastern banks and clocks
only the AHB slave and fabric registers.

The scan, test-mode, scan-enable and reset wires from the east edge into the
banks cannot take a repeater over a bank. They run along the south and north
strips, the channel between the two banks of a column and a lane 4 um inside
the spine, with BUFx4f repeaters at most 150 um apart that later repair keeps.

Power grid
----------

Banks route on M1 to M6 and bring their power pins out on M6. The top routes
on M1 to M7, and M7, M8 and M9 carry its grid over the whole die. The M9
straps are its only supply pins and carry one strap of each rail every 25 um.
The M7 pitch is 10.575 um, a 25th of the distance between the bank columns,
so that each rail has a strap beside every bank's vertical centre line, where
the IR check brings in the bank's current, and M8 has a strap of each rail
every 6.25 um.
The grid is fed at the bump sites of the chip's flip-chip array, assumed at a
50 um pitch per rail, so that each site lands on a strap, and not at the
strap ends. The top joins each bank's M6 power pins through M7.

Static IR drop is limited to 3% per rail. Because the drops of the two levels
add, the limit is split as 1.0% inside a bank and 2.0% at the top. The top
carries the current of all four banks from the bumps through M9 to M7, while a
bank's grid carries only its current over at most half a bump pitch, so the
top takes the larger share.

Timing budgets
==============

Sign-off is at SS, 0.63 V, 100 C with 5% OCV, with hold also at FF. The setup
uncertainty is 27 ps and the hold uncertainty 8 ps. SLVT cells are at most
35% of the cells.

=============================== ============ ============= ====================
Interface                       Clock        Outside delay Left inside
=============================== ============ ============= ====================
``host_*`` inputs               ``clk_core`` 355 ps        507 ps to first flop
``ack_*`` outputs               ``clk_core`` 355 ps        507 ps from last flop
``media_wr_*``, ``media_rd_*``  ``clk_core`` 445 ps        417 ps
``ahb_*``                       ``clk_fab``  1.1 ns        1,373 ps
``wcb_bank`` ports, each side   ``clk_core`` 444 ps (50%)  417 ps
``wcb_bank`` scan ports         ``clk_core`` 578 ps (65%)  284 ps (bank only)
scan ports in ``shift``         100 MHz      4 ns (40%)    5,973 ps
=============================== ============ ============= ====================

The inside figures are the period less the outside delay and the setup
uncertainty. The ports of ``wcb_top`` are launched and captured by flops. The
bank's port budgets give half of the period to each side of a bank pin. The
bank's paths from an input pin to its port flop, and from its port flop to
an output pin, are timed against 444 ps of outside delay and so have 417 ps.
The top's paths from its flop to a bank pin, or from a bank pin to its flop,
were given the same 417 ps, on the assumption that it covers the longest spine
wire. Flat timing across both levels checks the sum and each side's share.
On the finished layouts the sum meets the period in every pin group, but the
top's side does not keep to its half: at SS it takes up to 635 ps on the
reset input, 598 ps on the BIST inputs, 594 ps on the merge inputs from the
host registers beside the south pins (about 460 um of spine wire) and 600 ps
after the drain outputs, while the bank's side of those pins takes 143 to
332 ps (run X4 and the release run REL3 in the run records). The top's
repair times through the bank's timing views, which carry the bank's own
arcs, so nothing in the top's flow holds it to the budget. The budget view of
the bank carries the budget instead: each functional input's setup arc and
each output's clock-to-output arc are set so that the top's side of the pin
gets exactly its half of the period after the mean register latency, counted
from the bank's clock insertion. Read in a budget ECO after the top's timing
ECO and in its threshold-voltage ECO, it brought the overruns down to five
pin groups, the largest 522.7 ps on the merge inputs (runs Y1, Y2 and X6),
and those stages stay off until their layouts also pass sign-off. These
budgets are open: the merge paths from the host registers to the northern
banks need either the budget view in the top's repair from placement on, or
a register stage at the spine's middle.

The bank's scan pins are the exception in ``func`` and ``bist`` mode. A top
``scan_in`` port drives a bank ``scan_in`` pin with no flop between them, and a
bank ``scan_out`` pin drives a top port the same way. The bank's own
constraints give the chain ends inside it 35% of the period. At the top, the
scan ports are on the east edge and the western banks' scan pins on the spine,
up to 600 um of wire away, which no share of the core period covers. Because
``scan_en`` is held at 0 in ``func`` and ``bist`` mode, every chain flop then
takes its functional input and no ``scan_out`` port carries anything that the
chip samples, so the top's constraints time the setup of its scan ports in
``shift`` mode alone and keep their hold checks in every mode.

In ``func`` mode each path into or out of an SRAM pin must keep at least 40 ps
of setup slack. SRAM inputs need hold buffers at FF because of the 55 ps
derated hold time.

Sizes and margins
=================

Cell counts
-----------

The table gives the cell counts of the first synthesis (``make synth``, the
top with its banks as black boxes) and of the first placement (``make
place-wcb_bank``, ``make place-wcb_top``). They are estimates for the sizes
that the finished layout will have. The planned sizes do not hold, and neither
level was padded nor cut to meet them.

================================ ========= =========== ==========
Level                            Planned   Synthesized Placed
================================ ========= =========== ==========
``wcb_bank``                     26,000    40,130      41,913
``wcb_top``, NUM_VERIFY = 8      17,000    32,799      37,296
``wcb_top``, NUM_VERIFY = 16               40,030      45,023
``wcb_top``, NUM_VERIFY = 24               42,174
whole design, NUM_VERIFY = 8     121,000   193,300     204,948
================================ ========= =========== ==========

The rows at 8 entries and the bank come from the placement of commit 4040cdd
(runs P5 and P6 in the run records). The rows at 16 and 24 entries come from
the first synthesis, which chose the value.

A bank holds 8,184 flops, and 4,268 of them are in the six-line input queue
with its pin register, because each entry holds a whole 608-bit write. The
number of verify entries moves the top most. NUM_VERIFY was set from the first
synthesis to 8, the accepted value (8 to 24) nearest the planned 17,000 cells.
The whole design is therefore about 200,000 cells rather than 121,000.

Bank area and utilization
-------------------------

The six macros of a bank cover 7,876 um2. Synthesis gives 6,503 um2 of cells
(8,841 flops) with every flop counted at the size of its scan twin, and the taps
and end caps add about 75 um2. The core is 172.26 um high (the bank height less
one row at each edge), so 53% utilization needs a core (6,503 + 7,876 + 75) /
(0.53 x 172.26) = 158.3 um wide. With the width rounded up to the M5 pitch and
the edge sites added, the bank is 158.652 x 172.8 um = 27,415 um2 at 52.9%
(``make floorplan-wcb_bank``), and the placed bank reports 54% (``make
place-wcb_bank``), both in run REL8 (commit cc413e5), whose bank is the one
signed off. The top around four such banks is 427.356 x 415.8 um =
177,694.6 um2, which the sign-off run of REL9's top reads as 177,695 um2. The height is set by the two stacked data SRAMs (168 um)
with a margin of 4.8 um.

Pins on the spine edge
----------------------

=============== ======= ======= ===============================================
Group           Inputs  Outputs Ports
=============== ======= ======= ===============================================
``ing_``        609     2       valid, tag 26, set 6, byte enables 64, data
                                512, credit, ready
``drq_``        10      1       valid, release, set 6, way 2, credit
``drn_``        1       639     valid, data 512, byte enables 64, tag 26, CRC
                                32, count 4, grant
``seal_``       2       25      valid, set 6, way 2, hash 16, credit, popped
``flush_``      17      2       request, interval 16, busy, empty
``bist_``       5       7       start, backgrounds 4, done, fail 6
test            18      16      ``test_mode``, ``scan_en``, ``scan_in`` 16,
                                ``scan_out`` 16
clock, reset    2       0       ``clk_core``, ``rst_n``
total           664     692     1,356
=============== ======= ======= ===============================================

The ``ing_`` and ``drn_`` buses alone are 1,251 pins. The spine edge is
172.8 um long and has 3,600 M4 tracks and 2,700 M6 tracks. With a pin on one
M4 track in four and one M6 track in three (0.192 um on both) it offers 1,800
pin sites, and the 1,356 pins use 75% of them.

At the top, the south edge carries 652 pins (host 612, acknowledgment 40) and
``clk_core`` on M5 and M7 over 63 um about the spine axis. The north edge
carries 1,185 pins (media write 613, readback 572) over 114 um. The east edge
carries 251 pins (AHB-Lite 86, test 162, ``clk_fab`` and the two resets).

In the spine beside the northern banks, the vertical tracks carry the ingress
bus (609 bits) and one merged drain bus (639 bits) with some control. The
planned 70 um spine had 1,458 M5 and 1,093 M7 tracks, and these buses took
about half of them. The global route of that placement showed no overflow, with
M5 at 26% and M7 at 12% of their capacity over the die (``make
route-estimate-wcb_top``, placed at NUM_VERIFY = 16, estimate before detailed
routing), and the placement at NUM_VERIFY = 8 also routed globally with no
overflow (run P6). The 110 um spine has about 1.6 times those tracks.

Longest boundary wire
---------------------

The longest wire at a bank boundary runs from the host input register at the
south end of the spine to the northernmost ``ing_`` pin of ``u_bank0``, which
lies about 395 um from the south edge and 55 um west of the spine axis. The
wire is about 420 um, or 440 um with detours. On M7 with large repeaters
about 200 um apart, each segment takes about 40 ps of buffer delay and 28 ps of
wire, so the wire takes about 150 ps (estimate). With a clock-to-output of
about 60 ps the path needs about 210 ps of the 417 ps available, a margin of
about 200 ps.

The acknowledgment outputs run from the readback check at the north end of the
spine to the south edge, about 400 um. They have 507 ps, so the same estimate
leaves about 300 ps.

Merge and CRC path
------------------

The stage from edge b+3 to b+4 is the longest path in the bank. Each CRC output
bit is the XOR of 230 to 276 of the 512 line bits, which takes nine levels of
two-input XOR.

=================================================================== ===========
Step                                                                Estimate
=================================================================== ===========
clock to output of the capture and forward registers                60 ps
forward select and byte merge, two levels                           80 ps
fan-out of each merged bit to about 16 CRC trees and the register   40 ps
XOR tree, nine levels at about 42 ps                                380 ps
wire                                                                35 ps
setup                                                               25 ps
total                                                               620 ps
=================================================================== ===========

Against 862 ps (period less uncertainty) this leaves about 240 ps, of which 5%
OCV takes about 30 ps. The byte selects of the merge are registered one per
byte in the cycle before the line arrives, so that the merge is a single gate
in front of the CRC tree and no select flop drives all 576 merge multiplexers.
The placed bank meets setup at SS with 59 ps of slack, with ideal clocks and
parasitics estimated from placement (``make place-wcb_bank``, estimate).

Readback path in five cycles
----------------------------

A readback accepted in cycle 0 is captured at edge 1, and ``ack_valid`` is
driven from the output register after edge 5. The latency is five cycles as
required. The lookup stage holds the 24-bit sequence compare against all
entries (about 175 ps), the 64-bit mask select (about 120 ps) and masking with
its fan-out (about 60 ps), about 440 ps with clock to output and setup. The
second CRC stage holds the last five XOR levels (about 210 ps) and the 32-bit
compare (about 150 ps), about 450 ps. The first CRC stage holds four XOR levels
and the 34-bit address compare. Each stage therefore keeps about 400 ps of the
862 ps (estimate).

Drain read to data beat
-----------------------

A drain read reads the data SRAMs at bank edge b+1 or b+2 (see Drain reads),
and the line enters the bank's drain output register two edges later. A
northern bank's line enters the media output register at the next edge. A
southern bank's line passes the south merge register at the next edge and
enters the media output register one edge after that. Without contention the
data beat therefore appears 3 cycles after the read for a northern bank and 4
for a southern one, within the 6 allowed (measured in simulation).

Scan chains
-----------

================================== ====== ================================= ========
Level                              Flops  Chains                            Longest
================================== ====== ================================= ========
``wcb_bank``                       8,841  9 of 553, 7 of 552                553
``wcb_top``, NUM_VERIFY = 8        7,120  15 ``clk_core`` of 467 or 468,    468
                                          1 ``clk_fab`` of 111
================================== ====== ================================= ========

The counts come from the scan stage of the placement of commit e1d5e02
(``make place-wcb_bank``, ``make place-wcb_top``, run REL4), and ``make
chain-maps`` copies the chain maps into ``doc/``. The top's own reset register,
kept apart from the banks' after that run, adds one ``clk_core`` flop. A bank chain may grow by 147
flops before it passes 700. Each verify entry adds about 270
top flops with its share of the FIFOs (estimate), so NUM_VERIFY above about 21
would need more top chains.

IR-drop shares
--------------

At 0.63 V the limit of 3% is 18.9 mV, split as 6.3 mV inside a bank and
12.6 mV at the top. The macros of one bank draw 4 x 3.0 + 2.0 + 2.0 = 16 mW,
about 25 mA, and the drain queue SRAM 1.2 mW. The four banks and the top SRAM
draw about 104 mA from about 63 bump sites per rail, and each bank lies under
about ten of them (estimate). The logic adds its share from the activity of
the sustained workload. Whether the two shares hold must be measured on the
first routed grid of each level.

Protocol models
===============

The order and replay rules of the buffer were model-checked in Murphi before
the RTL, at the smallest size at which requests collide. ``make model`` runs
both models (``model/run_models.sh``, rumur with 4 threads). The message model
checks ownership, data, order and deadlock, with each bank operation atomic.
A drain read that the sequencer pops while a release waits alone in the
request FIFO can go ahead of that release, as in the top's request FIFO.
The pipeline model follows one bank cycle by cycle from issue to write-back,
and checks that no way is sealed twice, that merged data and the tag word
equal the writes and that the drain output and spare registers are never
overrun. Its two ways can never put three lines on the drain path, so the
drain rule is switched off in a variant with one drain register.

========================== ========================================= ==========
Run                        Size                                      Result
========================== ========================================= ==========
``messages``               one bank, one set of two ways, two        3,614,145
                           addresses, two verify entries, a drain    states in
                           queue of two                              30 to 37
                                                                     s, no
                                                                     error
``messages_narrow``        as above with one verify entry, a drain   619,143
                           queue of one and a request FIFO of two    states in
                                                                     3 to 4 s,
                                                                     no error
``pipeline``               one bank, one set of two ways, two tags,  3,470,869
                           two-byte lines, merge limit 3, seal FIFO  states in
                           of four, three drain credits, two drain   169 s on
                           registers                                 3
                                                                     threads,
                                                                     no error
``pipeline_one_register``  as above with one drain register          3,190,184
                                                                     states in
                                                                     158 s on
                                                                     3
                                                                     threads,
                                                                     no error
========================== ========================================= ==========

The message model times are those of two runs of ``make model`` on 4 threads.
Each design rule in the models can be switched off, and ``make model`` expects
an error for each one. Every rule switched off yields an error. The search runs on several
threads, so the first counterexample found can differ from run to run. The
table gives a counterexample that each rule-off run has shown and the
testbench run that covers the same case in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Rule switched off
     - Counterexample
     - Testbench run
   * - ``POP_WAITS_FOR_ADDRESS`` (messages)
     - Versions N and N+1 of one address are drained together, N fails its
       readback, and the acknowledgments come out of order.
     - ``replay`` (CRC error on version N while N+1 is sealed)
   * - ``SEAL_NEEDS_CREDIT`` (messages, narrow)
     - Seals without a drain queue credit overflow the drain queue.
     - ``sweep`` (full-line writes at one per cycle, then a flush of a full
       buffer)
   * - request FIFO of one per entry (messages, narrow)
     - A release and the next drain read of one entry overflow the request
       FIFO.
     - ``stalls`` (all verify entries in one bank while media writes stall)
   * - ``FORWARD_WORD`` (pipeline)
     - An operation two slots behind a write reads the set word before that
       write lands and acts on the stale state. With full-line writes to tags
       1, 0 and 1 the third allocates a way that is not INVALID, and with a
       sweep step behind two writes to one line the step seals the line a
       second time.
     - ``same_line`` (alternating merges to two ways of one set)
   * - ``BYPASS_PREVIOUS`` (pipeline)
     - Two full-line writes to one tag in consecutive slots. The second does
       not see the first's allocation and allocates the same way again.
     - ``same_line`` (full-line writes back to back to one address)
   * - ``BYPASS_SWEEP_SEAL`` (pipeline)
     - A sweep step seals an OPEN way, and the sweep step in the next slot
       sees it still OPEN and seals it twice.
     - ``sweep`` (each walk issues a second step on a set in the slot after
       the first)
   * - ``BASE_FROM_PREVIOUS`` (pipeline)
     - Full-line writes to two tags of one set in consecutive slots. The
       second write-back builds on its stale word and undoes the first's way.
     - ``same_line`` (alternating merges to two ways of one set)
   * - ``FORWARD_LINE`` (pipeline)
     - A full-line write and a one-byte write to one line in consecutive
       slots. The second merges into the line as the SRAM held it before the
       first write.
     - ``same_line`` (back-to-back merges to one line)
   * - ``SEAL_PASSES_ON`` (pipeline)
     - Two full-line writes to one tag in consecutive slots. The first seals
       its full line at write-back while the second hits it and seals it again.
     - ``same_line`` (full-line writes back to back to one address)
   * - ``SKIP_PREVIOUS_WAY`` (pipeline)
     - A full-line write followed by a sweep step on its way in the next slot.
       The line seals at write-back and the sweep seals it again.
     - ``same_line`` (a line made full followed by a sweep step or a missing
       merge in its set)
   * - ``DRAIN_WAITS_IN_FLIGHT`` (pipeline, one drain register)
     - Drain reads of two ways in consecutive slots. The second overruns the
       drain output register before the first line is granted.
     - ``stalls`` (back-to-back drain reads to one bank under stall)

The models leave out several things, which the testbench covers instead.
Neither model has more than one set, other banks or the order FIFOs, and
neither has tag hash collisions, BIST or the tag clear. The message model has
no host credit loop and joins the top request FIFO and the bank request queue
into one FIFO of 2 x NUM_VERIFY entries. A drain read therefore passes only a
lone release there, while in the RTL it can also pass a release with older
requests still waiting in the bank queue. The pipeline model has no replays, no
queue behind the input and request heads and no speculative issue, and its
merge limit is 3 instead of 15. In the pipeline model a refused eviction
retries without counting as the merge's eviction, while the RTL counts it (see
Sealing). The RTL can therefore only evict less often than the model, and it
still evicts whenever the set holds no SEALED way.
