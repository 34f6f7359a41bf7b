========================
Whewellite-WCB interface
========================

``wcb_top`` takes host writes on its south edge, writes sealed lines to the
media and takes their readbacks on its north edge, and acknowledges the host
on its south edge again. AHB-Lite control and the test ports are on the east
edge. All ports except the AHB-Lite ports, the resets and the test ports are
synchronous to ``clk_core``, and each is launched or captured by a flop inside
the design. The architecture and the derivation of the sizes quoted
here are in the specification.

In the rules below, cycle c is the ``clk_core`` cycle that begins at rising
edge c. A signal driven in cycle c is captured at edge c+1. A pulse is high for
one cycle. A transfer on a valid/ready pair happens in each cycle in which
both are high.

Top-level ports
===============

Clocks and resets
-----------------

============== ==== ===== ======= =============================================
Port           Dir  Width Clock   Meaning
============== ==== ===== ======= =============================================
``clk_core``   in   1             core clock, 1.125 GHz
``clk_fab``    in   1             fabric clock, 400 MHz, asynchronous to
                                  ``clk_core``
``rst_core_n`` in   1     async   core reset, active low, at least 20 ns
``rst_fab_n``  in   1     async   fabric reset, active low, at least 20 ns
============== ==== ===== ======= =============================================

Host writes and acknowledgments
-------------------------------

=============== ==== ===== ============ =======================================
Port            Dir  Width Clock        Meaning
=============== ==== ===== ============ =======================================
``host_valid``  in   1     ``clk_core`` a write is offered
``host_ready``  out  1     ``clk_core`` the write is taken in this cycle if
                                        offered
``host_addr``   in   34    ``clk_core`` line address
``host_be``     in   64    ``clk_core`` byte enables, bit i for byte i
``host_data``   in   512   ``clk_core`` line data, byte i in bits 8i+7 to 8i
``ack_valid``   out  1     ``clk_core`` acknowledgment pulse
``ack_addr``    out  34    ``clk_core`` line address acknowledged
``ack_writes``  out  4     ``clk_core`` number of writes acknowledged, 1 to 15
``ack_error``   out  1     ``clk_core`` the writes are lost, not durable
=============== ==== ===== ============ =======================================

Media write and readback
------------------------

=================== ==== ===== ============ ===================================
Port                Dir  Width Clock        Meaning
=================== ==== ===== ============ ===================================
``media_wr_valid``  out  1     ``clk_core`` a beat is offered
``media_wr_ready``  in   1     ``clk_core`` the media takes the beat
``media_wr_seal``   out  1     ``clk_core`` 0 for a data beat, 1 for a seal
                                            beat
``media_wr_addr``   out  34    ``clk_core`` line address
``media_wr_be``     out  64    ``clk_core`` bytes to write
``media_wr_data``   out  512   ``clk_core`` line data or seal record
``media_rd_valid``  in   1     ``clk_core`` a readback is offered
``media_rd_ready``  out  1     ``clk_core`` the readback is taken if offered
``media_rd_seq``    in   24    ``clk_core`` sequence number of the seal beat
``media_rd_addr``   in   34    ``clk_core`` line address of the seal beat
``media_rd_data``   in   512   ``clk_core`` line as the media holds it
=================== ==== ===== ============ ===================================

``media_wr_seal`` is low whenever ``media_wr_valid`` is low.

AHB-Lite and test
-----------------

=================== ==== ===== =========== ====================================
Port                Dir  Width Clock       Meaning
=================== ==== ===== =========== ====================================
``ahb_hsel``        in   1     ``clk_fab`` slave selected
``ahb_haddr``       in   12    ``clk_fab`` byte address of the register
``ahb_htrans``      in   2     ``clk_fab`` transfer type
``ahb_hwrite``      in   1     ``clk_fab`` 1 for a write
``ahb_hsize``       in   3     ``clk_fab`` transfer size, word (2) only
``ahb_hwdata``      in   32    ``clk_fab`` write data
``ahb_hready``      in   1     ``clk_fab`` previous transfer complete on the
                                           bus
``ahb_hreadyout``   out  1     ``clk_fab`` this slave completes its transfer
``ahb_hresp``       out  1     ``clk_fab`` 0 OKAY, 1 ERROR
``ahb_hrdata``      out  32    ``clk_fab`` read data
``test_mode``       in   1     static      scan mode, SRAM enables held off
``scan_en``         in   1     shift       scan shift enable
``scan_in``         in   80    shift       chain inputs, bits 16k+15 to 16k
                                           for bank k, bits 79 to 64 for the
                                           top
``scan_out``        out  80    shift       chain outputs, same order
=================== ==== ===== =========== ====================================

Host writes
===========

You offer a write by raising ``host_valid`` with the line address, byte
enables and data. The write is transferred in the cycle in which
``host_valid`` and ``host_ready`` are both high. ``host_ready`` is driven from
a flop and does not depend on ``host_valid``, and the design does not
require you to hold a write once offered.

``host_ready`` is low in these cases:

* while the core is in reset, and until all banks have finished their tag clear
  after the reset,
* while BIST_BUSY is set, which includes the 8-cycle check before a start that
  may still be refused, and after BIST until all banks have finished their tag
  clear,
* while any bank would hold no input-queue credit after the current cycle.

The last case stops all host traffic when one bank is blocked, for example by
a merge that waits for a release in a full set.

Writes to one address are merged and acknowledged in the order in which they
were transferred. A later write overrides the bytes that an earlier one
enabled. A write with no byte enabled is merged and acknowledged like any other
and changes no byte. Writes to different addresses may be acknowledged in any
order.

Acknowledgments
===============

``ack_valid`` is a one-cycle pulse with no back-pressure, at most one per
cycle. An acknowledgment tells you that your ``ack_writes`` oldest
unacknowledged writes to ``ack_addr`` are durable. With ``ack_error`` set it
tells you that they are lost. Each transferred write is counted in one
acknowledgment, unless a core reset discards it first. Acknowledgments of one
address come in the order of its writes.

Media writes
============

Each sealed line leaves as a data beat followed directly by its seal beat.
A beat moves in the cycle in which ``media_wr_valid`` and ``media_wr_ready``
are both high. Once ``media_wr_valid`` is high, it stays high and the beat
stays stable until the beat moves. The seal beat is offered in the cycle after
its data beat moves. No beat of another line comes between a data beat and its
seal beat. ``media_wr_ready`` may be low for any number of
cycles, and no line is lost.

===================== ====================== ==================================
Port                  Data beat              Seal beat
===================== ====================== ==================================
``media_wr_seal``     0                      1
``media_wr_addr``     line address           line address
``media_wr_be``       line mask              0
``media_wr_data``     line, bytes outside    seal record, bits 511 to 90 zero
                      the mask zero
===================== ====================== ==================================

The media must write the bytes whose ``media_wr_be`` bit is set and keep the
others.

=========== ======== ==========================================================
Bits        Field    Contents
=========== ======== ==========================================================
33:0        address  line address
57:34       sequence 24-bit sequence number of the line
89:58       CRC      CRC-32C of the line with the bytes outside its mask as zero
511:90               zero
=========== ======== ==========================================================

Lines leave in the order of their drain reads. The first seal beat of each line
carries a sequence number one above that of the previous first seal beat,
modulo 2^24. A replay repeats the data beat and the seal beat of its line with
the same sequence number. Versions of one address reach the media in sequence
order, and version N+1 is not sent before version N has been acknowledged.

Without contention a line's data beat appears at most six cycles after the
bank's drain read. The design takes three cycles for ``u_bank0`` and
``u_bank1`` and four for ``u_bank2`` and ``u_bank3``. Without contention a
replay's data beat follows its readback by 11 or 12 cycles for ``u_bank0`` and
``u_bank1`` and by 12 or 13 for ``u_bank2`` and ``u_bank3``.

Readbacks
=========

The media returns one readback for each seal beat, with the seal beat's
sequence number and address and the line as the media then holds it. The
readback is transferred in the cycle in which ``media_rd_valid`` and
``media_rd_ready`` are both high. ``media_rd_ready`` is low while the core is in
reset, until all banks have finished their tag clear, and while BIST_BUSY is
set. Otherwise it is high, and a readback is not held back.

A readback is matched by ``media_rd_seq`` against the verify entries that are
busy and whose line has been written to the media. The CRC is recomputed over
``media_rd_data`` with the bytes outside the entry's mask as zero.

=============================================== ===============================
Readback                                        Outcome
=============================================== ===============================
matches an entry, CRC and ``media_rd_addr``     acknowledgment with
equal to the entry                              ``ack_error`` = 0, release,
                                                entry freed, ACKS + 1
matches, CRC or address differs, retry count    replay with the same sequence
below RETRY_LIMIT                               number, retry count + 1,
                                                REPLAYS + 1, no acknowledgment
matches, CRC or address differs, retry count    acknowledgment with
at or above RETRY_LIMIT                         ``ack_error`` = 1, release,
                                                entry freed, ACK_ERRORS + 1
matches no busy and written entry               dropped, DROPPED + 1, nothing
                                                else changes
=============================================== ===============================

``ack_valid`` follows the readback's transfer by at most five cycles.
``ack_writes`` is the number of host writes merged into the line, including
when ``ack_error`` is set. A readback of an entry whose replay is on its way to
the media matches no written entry and is dropped. The media must not repeat a
readback before its line has been acknowledged, and a later repeat is dropped.
After a core reset the media must return no readback of a seal beat sent
before it.

Registers
=========

The registers are reached through the AHB-Lite port on ``clk_fab`` as 32-bit
words. Fabric registers answer without wait states. Core registers are reached
through a handshake into ``clk_core`` and answer after a few wait states, whose
number is not fixed. An access ends with the two-cycle ERROR response in these
cases:

* ``ahb_hsize`` other than word,
* an offset not listed below, including any ``ahb_haddr`` with bits 1:0 not
  zero,
* a core register from the start of a core reset until two ``clk_fab`` edges
  after ``rst_core_n`` rises (see Resets).

A write to a read-only register is ignored with OKAY, apart from the
write-one-to-clear bits of STATUS. CONTROL reads as zero. Bits outside the
listed fields read as zero, and writes to them are ignored. IDLE and BUSY
transfers complete with OKAY and no wait state. Accesses take effect in bus
order, so a read returns the value of every write before it. A core-register
access waits until a pending copy of the configuration has reached the core, so
a FLUSH or BIST_START never overtakes a setting written before it.

======== ================= ====== ====== =========== ==========================
Offset   Name              Access Domain Reset       Fields
======== ================= ====== ====== =========== ==========================
0x000    ID                RO     fab    0x57434201  identification
0x004    CONTROL           WO     core   0           bit 0 FLUSH, bit 1
                                                     BIST_START, write 1 to
                                                     act
0x008    SWEEP_INTERVAL    RW     fab    0x00001000  bits 15:0, sweep interval
                                                     in core cycles, 0 = off
0x00C    RETRY_LIMIT       RW     fab    0x00000002  bits 2:0
0x010    BIST_BACKGROUNDS  RW     fab    0x0000000F  bit 0 solid, 1
                                                     checkerboard, 2 column
                                                     stripes, 3 LFSR
0x014    STATUS            RO,    core   0           see below
                           W1C
0x018    BIST_FAIL         RO     core   0           bit 6k+m for bank k,
                                                     macro m, bit 24 drain
                                                     queue
0x020    WRITES            RO     core   0           host writes transferred
0x024    ACKS              RO     core   0           acknowledgments without
                                                     error
0x028    ACK_ERRORS        RO     core   0           acknowledgments with
                                                     ``ack_error``
0x02C    REPLAYS           RO     core   0           replays sent
0x030    DROPPED           RO     core   0           readbacks that matched no
                                                     entry
0x034    PARAMS            RO     fab    0x00101008  bits 7:0 NUM_VERIFY, 15:8
                                                     chains per bank, 23:16 top
                                                     chains
======== ================= ====== ====== =========== ==========================

The reset value of PARAMS is that of the delivered build (NUM_VERIFY = 8). The
counters are 32 bits wide, wrap at 2^32 and are cleared by a core reset only.
A counter sees each event one cycle after it happens at the ports. In
BIST_FAIL, macro m is 0 for the tag SRAM, 1 to 4 for data SRAMs 0 to 3 and 5
for the mask SRAM. BIST_FAIL holds the result of the last completed run.

===== ============== ====== ===================================================
Bit   Name           Access Meaning
===== ============== ====== ===================================================
0     READY          RO     all banks ready and no BIST running
1     FLUSH_BUSY     RO     a sweep walk is running or waiting in some bank
2     EMPTY          RO     the buffer is empty (see below)
3     BIST_BUSY      RO     from an accepted BIST_START, through the start
                            check, until all engines are done or the start
                            is refused
4     BIST_DONE      RO     a run has completed, until the next run starts or
                            a core reset
5     BIST_FAIL      RO     any bit of BIST_FAIL set
8     BIST_REFUSED   W1C    a BIST start was refused
9     SEQUENCE_GAP   W1C    a popped drain queue entry had an unexpected
                            sequence byte
===== ============== ====== ===================================================

The buffer is empty when all ways of all banks are INVALID and the host input
register, the input and request queues, the seal FIFOs and buffers, the drain
queue and its head, the request and order FIFOs, the drain path and the verify
table are all empty, and no bank runs a sweep walk. EMPTY is set only after
the buffer has been empty for 8 consecutive cycles. It falls in the cycle in
which FLUSH_BUSY rises, so the two are never set together. Once a flush has
sealed all lines and all of them have been acknowledged, EMPTY is set and the
counters agree with what was seen at the ports.

Writing 1 to FLUSH sends a flush command to all banks. What it seals is given
under Requests that meet. While READY is set, a STATUS read issued after a
FLUSH write has completed shows FLUSH_BUSY set until the walks end. A FLUSH
that reaches the banks while they clear their tag words, after a reset or a
BIST run, is ignored, since they then hold no line. Writing 1 to BIST_START requests a BIST run with the
backgrounds in BIST_BACKGROUNDS. The request is refused while BIST_BUSY is
set, while READY or EMPTY is clear and while ``test_mode`` is high. A refused
request sets BIST_REFUSED and changes nothing else. An accepted request sets
BIST_BUSY, which holds ``host_ready`` and ``media_rd_ready`` low and stops the
periodic sweep, and EMPTY is checked again 8 cycles later. If a host write was
transferred before ``host_ready`` fell, or a periodic walk started before the
sweep stopped (at the latest in the cycle after BIST_BUSY rose), EMPTY is
clear by then, the start is refused and BIST_BUSY falls. Otherwise the run
starts, and BIST_DONE and BIST_FAIL are cleared. When the run completes,
BIST_BUSY falls, BIST_DONE is set and BIST_FAIL shows the failing macros.
READY rises when the banks have cleared their tag words again. A run of all
four backgrounds takes 10,243 core cycles from its start. A BIST_BACKGROUNDS value of 0 selects none.
A run then makes no SRAM operation and ends 3 core cycles after its start, with
BIST_DONE set and BIST_FAIL clear.

SWEEP_INTERVAL, RETRY_LIMIT and BIST_BACKGROUNDS are copied into the core
domain whenever they are written and after either reset ends. Until the first
copy arrives the core uses the reset values. A new SWEEP_INTERVAL applies from
the next wait between walks. A value of 0 stops a wait at once, and a nonzero
value written over 0 starts a walk at once unless one is running.

Bank partition ports
====================

Each ``wcb_bank`` port other than ``test_mode``, ``scan_en`` and ``scan_in``
is registered inside the bank next to its pin. An input is captured at the end
of the cycle in which the top drives it, and an output is driven from a flop.
``test_mode`` and ``scan_en`` are not registered, because they are static
within each mode, and each ``scan_in`` bit goes straight to the first flop of
its chain. The top drives the other bank inputs from flops and captures the
bank outputs in flops. All ports are on ``clk_core``, apart from the test ports
in ``shift`` mode.

===================== ==== ===== ==============================================
Port                  Dir  Width Meaning
===================== ==== ===== ==============================================
``clk_core``          in   1     core clock
``rst_n``             in   1     synchronous reset from a top flop, active low
``ing_valid``         in   1     merge request, pulse
``ing_tag``           in   26    tag of the write
``ing_set``           in   6     set of the write
``ing_be``            in   64    byte enables
``ing_data``          in   512   line data
``ing_credit``        out  1     one input-queue entry freed, pulse
``ing_ready``         out  1     bank ready for merges, level
``drq_valid``         in   1     request, pulse
``drq_release``       in   1     1 for a release, 0 for a drain read or replay
``drq_set``           in   6     set of the way
``drq_way``           in   2     way
``drq_credit``        out  1     one request-queue entry freed, pulse
``drn_valid``         out  1     drain output register holds a line, level
``drn_data``          out  512   line
``drn_be``            out  64    line mask
``drn_tag``           out  26    tag
``drn_crc``           out  32    CRC stored in the tag word
``drn_count``         out  4     merge count
``drn_grant``         in   1     top captured the line, pulse
``seal_valid``        out  1     seal event, pulse
``seal_set``          out  6     set of the sealed way
``seal_way``          out  2     sealed way
``seal_hash``         out  16    tag hash of the sealed line
``seal_credit``       in   1     one seal buffer entry freed at the top, pulse
``seal_popped``       in   1     one drain queue entry of this bank popped,
                                 pulse
``flush_req``         in   1     flush command, pulse
``flush_interval``    in   16    sweep interval in core cycles, 0 = off
``flush_busy``        out  1     sweep walk running or waiting, level
``flush_empty``       out  1     bank empty, level
``bist_start``        in   1     BIST start, pulse
``bist_backgrounds``  in   4     backgrounds, sampled with ``bist_start``
``bist_done``         out  1     BIST done, level
``bist_fail``         out  6     sticky fail per macro
``test_mode``         in   1     scan mode, SRAM enables held off
``scan_en``           in   1     scan shift enable
``scan_in``           in   16    chain inputs
``scan_out``          out  16    chain outputs
===================== ==== ===== ==============================================

Bank protocols
==============

Merge requests
--------------

The top sends a write to a bank by raising ``ing_valid`` for one cycle with
``ing_tag``, ``ing_set``, ``ing_be`` and ``ing_data``, at most one write per
cycle. It starts with six credits per bank (INGRESS_DEPTH) after the core reset
and spends one for each write, which it takes at the host transfer one cycle
earlier. The bank pulses ``ing_credit`` once for each input-queue entry that it
frees, at most once per slot. An entry is freed when its merge finishes the tag
compare without waiting, not at issue. A merge that waits keeps its entry. For
a write into an idle bank, ``ing_credit`` pulses 6 or 7 cycles after
``ing_valid``, depending on the bank phase. At any edge, the writes sent to a
bank less the credits returned by it do not exceed six.

``ing_ready`` is low after ``rst_n`` and from ``bist_start`` until the tag clear
that follows BIST has ended, and high otherwise. The top sends no write to a
bank whose ``ing_ready`` is low.

Drain, replay and release requests
----------------------------------

The top sends a request by raising ``drq_valid`` for one cycle with
``drq_release``, ``drq_set`` and ``drq_way``. It starts with four credits per
bank (DRQ_QUEUE_DEPTH) and spends one per request. The bank pulses
``drq_credit`` once for each entry that leaves its request queue, which happens
when the operation starts. The bank carries out the requests strictly in the
order in which they were sent. A drain read at the head of the queue waits
while two lines of the bank wait for their grants or are on their way to the
drain output and spare registers, so at most two drain reads per bank are
between issue and grant. The requests behind it wait too, and a release can
thus wait behind a drain read whose line has no room yet.

Drain responses
---------------

``drn_valid`` is high while the drain output register holds a line, and the
line, mask, tag, CRC and count stay stable until the line is granted. A line
enters the register two edges after the bank's read of it from its data SRAMs,
or, when it arrives while the register waits for a grant, later from the spare
register behind it. The top pulses ``drn_grant`` in cycle c when it has
captured the line at edge c. The bank captures the grant at edge c+1, and at
edge c+2 it clears ``drn_valid`` or loads its next line, so ``drn_valid`` is
still high in cycles c and c+1. The top ignores it in those two cycles. The
top grants a bank only when the merge register that it feeds is empty and the
bank is at the head of the order FIFO.

Seal events and credits
-----------------------

The bank reports a sealed way by raising ``seal_valid`` for one cycle with
``seal_set``, ``seal_way`` and ``seal_hash``. It sends an event only with a
seal credit. It starts with four (SEAL_BUFFER_DEPTH), spends one per event,
and gets one back with each ``seal_credit`` pulse, which the top sends when it
takes an event from the bank's seal buffer. Events of one bank are sent in the
order of their write-backs.

The bank also holds 64 drain queue credits (DQ_CREDITS) after ``rst_n``. An
operation that can seal reserves one at its start, keeps it if it seals and
returns it otherwise. Each ``seal_popped`` pulse returns one, when the top pops
an entry of this bank from the drain queue. At any edge the events sent by a
bank less its ``seal_popped`` pulses do not exceed 64.

Flush and sweep
---------------

A ``flush_req`` pulse starts a sweep walk over the 64 sets at set 0, and
restarts a running walk at set 0. Its steps wait until every write that the
bank took on ``ing_valid`` up to the cycle of the pulse has merged.
``flush_interval`` is the number of cycles from the end of one walk to the
start of the next, and 0 turns the periodic walk off. A periodic walk does not
wait. ``flush_busy`` is high while a walk runs or waits. ``flush_empty`` is
high when all ways are INVALID, the input queue, request queue and seal FIFO
are empty, no operation is in flight and the drain output register is empty.

BIST and test
-------------

A ``bist_start`` pulse starts the bank's BIST when the bank is ready and
empty, with the backgrounds on ``bist_backgrounds`` in the same cycle.
``bist_done`` is high from the end of the last element until the next
``bist_start`` or reset.
``bist_fail`` holds one sticky bit per macro (0 tag, 1 to 4 data SRAMs 0 to 3,
5 mask), cleared by ``bist_start`` and low until the first start after
``rst_n``. After BIST the bank clears its tag words and then raises
``ing_ready``.

While ``test_mode`` is high the SRAM enables are held off. ``scan_en``,
``scan_in`` and ``scan_out`` are connected to the chains that the flow
stitches after placement. In the RTL ``scan_out`` is tied to zero.

Requests that meet
==================

The table gives the outcome wherever requests can meet on one address or one
resource. Where it says the order is free, the testbench must accept any
of the orders named.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Case
     - Outcome
   * - Back-to-back merges to one line
     - Each write is merged in transfer order, and a later write overrides the
       bytes of an earlier one. The second merge reads the first one's line,
       mask and tag state through forwarding. If the first write made the mask
       full and the second is the bank's next operation and hits the same way,
       the second joins the same version and seals it at its write-back, and
       one acknowledgment counts both writes. Otherwise a full line seals at
       its write-back and a later write opens a new version. Which case
       applies depends on slot timing, so the order is free, but the
       acknowledgments come in write order and the media ends with the later
       bytes. A version holds at most 15 writes.
   * - Write to a line that is SEALED
     - The write does not touch the SEALED way. It opens a new version in an
       INVALID way of the set, or waits as a miss to a full set. The new
       version is acknowledged after the sealed one.
   * - Two SEALED versions of one address
     - They drain in sequence order. Version N+1 leaves the drain queue only
       after version N has been acknowledged. A replay of N is therefore
       written before N+1. A different address of the same bank and set with
       the same tag hash is delayed the same way, and nothing else changes.
   * - A set with no free way
     - A merge that misses waits at the head of the bank's input queue. Its
       first attempt seals the lowest OPEN way, even if the set holds SEALED
       ways. It issues again after a release has been written in the bank, and
       a later attempt evicts only when its set holds no SEALED way. If all
       ways are SEALED it waits for a release without evicting. Later writes
       to the bank wait behind it.
   * - Release and a merge to the same set in adjacent slots
     - The merge sees the released way as INVALID through the bypass and may
       allocate it.
   * - Eviction or sweep on a line that just became full
     - If the step selects the way merged by the previous operation in the same
       set, it changes nothing. A sweep step stays on the set and tries again.
       A waiting merge issues again two slots later without waiting for a
       release, and the refused attempt counts as its one eviction. The line is
       sealed once.
   * - Sweep step and a merge to the same line in adjacent slots
     - If the step comes first, the merge sees the line SEALED through the
       bypass and opens a new version, or waits as a miss to a full set. If
       the merge comes first, the step leaves the way for a later step. Which
       case applies depends on slot timing, so the order is free. The line is
       sealed once either way.
   * - Release and drain read for one bank
     - They are carried out in the order sent. A release can wait behind a
       drain read whose line waits for its grant, and nothing is lost.
   * - Seals of different banks in one cycle
     - Sequence numbers follow the round-robin of the seal collection. The
       order between banks is free. The order within a bank is kept.
   * - Readback that matches no entry
     - It is dropped and DROPPED counts it. No acknowledgment, release or
       replay follows, and the verify table is unchanged.
   * - Flush during traffic
     - The command restarts each bank's walk at set 0. Every write
       transferred before the CONTROL write is sealed before that bank's walk
       ends, including one that waits for a release at a full set. Writes
       transferred during or after the CONTROL write may or may not be sealed
       by the walk, so the order is free. FLUSH_BUSY stays set while any walk
       runs or waits.
   * - FLUSH with or during a BIST start
     - A FLUSH written together with BIST_START, or while BIST_BUSY is set,
       waits until BIST_BUSY falls. No walk reaches a bank between the start
       check and the start of the engines. After a refused start the walk runs
       and seals the writes that caused the refusal, and after a run the FLUSH
       has no effect. A start written with FLUSH to an empty buffer runs,
       unless a periodic walk has just started.
   * - BIST while traffic is offered
     - A start while the buffer is not empty is refused (BIST_REFUSED), and
       traffic goes on. ``host_ready`` falls one cycle after a start is
       accepted. A write transferred before it falls is seen at the check 8
       cycles later, and the start is refused. Any later write waits with
       ``host_ready`` low until BIST and the tag clear have ended, or until
       the refusal. Readbacks wait with ``media_rd_ready`` low for the same
       time.

Resets
======

Each reset must be held low for at least 20 ns. The table gives what each reset
does at the ports. Both together act as the union of the two.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - While asserted
     - First cycle after it ends
   * - ``rst_core_n`` alone
     - ``host_ready`` and ``media_rd_ready`` fall at the first ``clk_core``
       edge. A write transferred in the cycle in which the reset falls is lost
       with the other unacknowledged writes. ``media_wr_valid`` and
       ``ack_valid`` are low from that edge, even in the middle of a beat. A
       core-register access ends with ERROR, unless the core answered it before
       the reset. Such an access can still end with OKAY and its read data at
       one of the first four ``clk_fab`` edges after the fall. An access in
       progress when the reset falls has ended by the sixth edge. The AHB
       registers keep their values.
     - A write offered waits, since ``host_ready`` stays low until all banks
       have cleared their tag words (128 cycles and a few register stages). A
       readback offered waits likewise. A core-register access whose address
       phase is sampled at one of the first two ``clk_fab`` edges after the
       release ends with ERROR. From the fourth edge at the latest, accesses
       complete normally, with READY clear until the tag clear ends. The third
       edge depends on how the synchronizer resolves, so either outcome is
       accepted there. The core uses the default configuration until the copy
       of the current fabric values arrives.
       Sequence numbers start again at 0.
   * - ``rst_fab_n`` alone
     - The AHB slave and the fabric registers return to their defaults, with
       ``ahb_hreadyout`` high and ``ahb_hresp`` OKAY. Core traffic,
       counters and status continue. A core-register access in progress is
       aborted on both sides, and whether a CONTROL or STATUS write in it took
       effect is free.
     - The slave ignores an address phase sampled at one of the first two
       ``clk_fab`` edges after the release, which completes with OKAY and zero
       read data, so the fabric must not release its master before that. From
       the fourth edge at the latest, address phases are sampled. The
       defaults of SWEEP_INTERVAL, RETRY_LIMIT and BIST_BACKGROUNDS are then
       copied into the core.
   * - Both
     - As for each alone.
     - Both domains start from their reset values. Core-register accesses from
       the fourth ``clk_fab`` edge after the later release complete normally,
       and no handshake is left half done.

A reset of either domain in any cycle of a crossing leaves both sides
consistent. The next access completes normally with current values.
