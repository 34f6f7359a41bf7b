============================
Whewellite-WCB design review
============================

Before any design work, the plan was reviewed against the requirements by
reviewers who had no part in it and had only the requirements and the plan.
They worked concrete cases through it step by step and reported only faults
that they could show with a failing case. The plan was then fixed, and the
fixed plan was reviewed again in the same way, which found the six cases C1 to
C6. The budgets that the reviewers recomputed held: the bank area at about 50%
with its macros, the stacked data SRAMs within the bank height, about 1,250
pins on the spine edge, 652 pins on the south edge beside the keep-out, the
longest boundary wire (about 580 um) in under 200 ps against 417 ps, the merge
and CRC path in about 620 ps, the readback path in five cycles, BIST in about
10,240 cycles and the scan chains per bank. Whether the IR-drop shares of 1.0%
in a bank and 2.0% at the top hold could not be shown from the plan's figures,
and it must be measured on the first routed grid of each level. The first
synthesis and placement later gave larger cell counts than planned, and the
specification gives the measured sizes.

One more fault was found by the pipeline model after the review, and it is the
last row of the table. Testbench runs are named by their ``+test`` argument.
``make model`` runs the protocol models, and the specification lists what each
model run with a rule switched off shows. Every testbench run ends with a check
that STATUS shows EMPTY and READY and no SEQUENCE_GAP, and the media monitor
checks in every run that each first seal beat carries the next sequence
number.

.. list-table::
   :header-rows: 1
   :widths: 34 9 31 26

   * - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - **R1** Full-line writes at one per cycle seal at each merge, while 16
       verify entries retire one line every four cycles, so the drain queue
       overflows after about 340 cycles. A sweep could also seal up to eight
       lines in one cycle against one SRAM port. A lost seal leaves a SEALED way
       that never drains and blocks its set.
     - high
     - Each bank holds 64 drain queue credits, returned at the pop, and a seal
       FIFO. An operation that can seal issues only with a credit and FIFO
       room. The sweep seals one way per step, and the pop reads ahead into a
       head register.
     - run ``sweep`` (full-line writes at one per cycle for several thousand
       cycles, then a flush of a full buffer)
   * - **R2** Tag forwarding to the next operation came one cycle late. Two
       back-to-back full-line writes to one address sealed the same way twice,
       and the second release freed a new line. A merge to another way of the
       same set wrote back a stale CRC, and all readbacks of that way failed.
     - high
     - The next operation takes way, tag and state through a same-cycle bypass.
       A full mask seals at write-back unless the next operation hits the same
       way and takes the seal. The next write-back builds on the set word
       written ahead of it, and the operation after that takes the registered
       word.
     - run ``same_line`` (back-to-back merges and full-line writes to one line,
       alternating merges to two ways of one set), ``make model`` (pipeline
       model)
   * - **R3** A partial line sealed by count, eviction or sweep went out with
       its unwritten bytes as zero and no mask, so the media lost bytes that
       the host never addressed, or failed all readbacks if it merged bytes.
     - high
     - The byte mask travels with the line to ``media_wr_be`` and into the
       verify entry. Readback bytes outside the mask are zeroed before the
       CRC.
     - run ``sweep`` (bytes 0 to 7 sealed by the sweep, then bytes 8 to 15 of
       the same line, the media merging by byte enable)
   * - **R4** With a registered ``host_ready`` and the bank known only after
       the host input register, one transfer in flight was not covered, and
       five writes to a blocked bank overflowed its four-entry queue. The
       credit loop also left no slack for one merge per cycle.
     - high
     - The bank is hashed and its credit taken before the host input register.
       The entry is freed when its merge finishes the tag compare without
       waiting. The input queue has six entries, and the threshold and depth
       are derived in the specification.
     - run ``conflict`` (all writes to one bank while its head merge waits),
       run ``workload`` (``FIGURE merges_per_kcycle``)
   * - **R5** Versions N and N+1 of one address drain in order, N fails its
       readback, and its replay is written after N+1. The media keeps the
       older data while both are acknowledged, out of order.
     - medium
     - The drain pop waits while a busy verify entry holds the same address,
       so one version of an address is in flight at a time.
     - run ``replay`` (CRC error on version N while N+1 is sealed),
       ``make model`` (message model)
   * - **R6** The tag SRAM has no reset. After a core reset, after BIST or at
       power-up a set can hold SEALED ways with no drain queue entry, and the
       next merge to it waits for ever. A BIST started under traffic collides
       with releases.
     - high
     - Each bank writes its 64 tag words to INVALID after reset and after BIST
       before it is ready, and the top holds ``host_ready`` and
       ``media_rd_ready`` low until all banks are ready. BIST starts only while
       the buffer is empty.
     - runs ``core_reset``, ``resets`` (random SRAM contents) and ``bist``
   * - **R7** Drain reads, replays and releases could reach a bank faster than
       one per slot, with no queue and no ready. A lost release leaks a way and
       a lost drain read a verify entry, until draining stops.
     - high
     - A request FIFO per bank at the top, with credits on ``drq_``.
     - run ``conflict`` (all traffic to one bank with back-to-back readbacks),
       the EMPTY check at the end of every run
   * - **R8** When ``media_wr_ready`` fell, about five lines were on the drain
       path and only the media output register could hold one.
     - high
     - The drain path is a chain of one-line registers that take a line only
       while empty, ending in the media output register. A bank holds its line
       until granted and issues no drain read while its output register is
       full.
     - run ``stalls`` (random and long ``media_wr_ready`` stalls)
   * - **R9** Four drain buses of 575 bits needed about 2,300 vertical tracks
       at the north end of the 70 um spine, most of M5 and M7, beside the drain
       queue, verify table and CRC tree.
     - medium
     - The drain buses are merged in the spine, the southern banks at the
       channel and the northern banks at the media output register, so one
       line-wide bus reaches the north end.
     - ``make route-estimate-wcb_top`` (global route of the placed top), with
       its congestion map ``runs/wcb_top_congestion.png`` (the bank's is
       ``runs/wcb_bank_congestion.png``)
   * - **R10** The sweep ran only in idle slots. Under sustained merges an OPEN
       line was therefore not sealed by age. A waiting miss evicted another way
       on each retry.
     - medium
     - An overdue sweep step, 15 slots without one, goes ahead of merges. A
       waiting miss evicts again only when its set holds no SEALED way.
     - run ``sweep`` (short interval, age of OPEN lines), run ``conflict``
       (one eviction per waiting miss)
   * - **C1** Lines from different banks could reach the media port out of
       seal order, since each merge point granted whichever bank was ready.
     - high
     - Order FIFOs record the bank and entry of each drain read and replay, and
       the merge points grant only the bank at their head.
     - run ``stalls`` (lines of different banks under stalls), the
       sequence-order check at the media port in every run
   * - **C2** A line that had just become full could be sealed a second time
       by a sweep step or eviction that read the set word before the seal was
       written.
     - high
     - A sweep step or eviction that selects the way merged by the previous
       operation in the same set changes nothing. The sweep tries the set
       again, and the waiting merge issues again two slots later.
     - run ``same_line`` (a line made full followed by a sweep step or a
       missing merge in its set), ``make model`` (pipeline model)
   * - **C3** A bank's request FIFO could overflow while media writes stall and
       readbacks keep returning releases and replays.
     - high
     - The request FIFO holds 2 x NUM_VERIFY requests, one release and one
       drain read for each verify entry.
     - run ``stalls`` (all verify entries in one bank while media writes
       stall), ``make model`` (message model with one verify entry)
   * - **C4** The same-address check before a pop had no address to compare,
       because the drain queue entry held only bank, set and way.
     - high
     - The drain queue entry keeps the low 8 bits of the sequence number and a
       16-bit tag hash, and the pop compares {bank, set, hash} with the busy
       entries.
     - the SEQUENCE_GAP check at the end of every run
   * - **C5** A second drain read already in the pipeline could overrun the
       bank's drain output register while the first line waited for its grant.
     - high
     - A drain read issues only when the output register is empty and no
       earlier drain read is between issue and the register.
     - run ``stalls`` (back-to-back drain reads to one bank under stall),
       ``make model`` (pipeline model)
   * - **C6** A seal FIFO of two entries either overflowed, or, with its space
       checked at issue, held a bank to two sealing merges in six cycles.
     - high
     - Every merge, eviction and sweep step reserves a FIFO entry and a credit
       at issue, and write-back uses or returns them. The FIFO has four
       entries, which sustains one merge per slot.
     - runs ``workload`` and ``sweep``
   * - **Pipeline model** A sweep seal was left out of the bypass to the next
       operation. The next operation saw the swept way still OPEN, so a second
       sweep step sealed it again, and a write could merge into the sealed
       line.
     - high
     - The bypass to the next operation carries the outcome of every operation
       that changes the set word, the sweep seal included. The fix is in the
       design.
     - ``make model`` (pipeline model)

Review of the top's clock and test wire distribution
====================================================

The top's clock distribution (clock gate cloning, leaf delays and bank taps)
and its test wire repeaters were reviewed after their first trials by a
reviewer who had no part in them, with the requirements and the plan, who
reported only faults shown with a failing case. Runs are those of
``runs/runs.rst``.

.. list-table::
   :header-rows: 1
   :widths: 34 9 31 26

   * - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - **D1** The scan inputs into the western banks miss setup in the
       functional mode. On the tree stage of the placed top, ``scan_in`` to
       ``u_bank2/scan_in[1]`` misses by 116.1 ps, with 407 ps in a chain of
       BUFx4f repeaters 150 um apart that the repair may not touch.
     - high
     - BUFx12f repeaters at most 100 um apart still missed by 125.6 ps on a
       600 um path (T22). Because ``scan_en`` is held at 0 in the functional
       and BIST modes, the top's constraints now time the setup of its scan
       ports in the shift mode alone, and keep their hold checks.
     - T22, T23, ``signoff run --early`` on the top's netlist, and the
       shift mode of the top's whole run
   * - **D2** The gating checks of the cloned and original large clock gates
       miss setup at SS after the tree stage's repair, down to -69.2 ps at
       ``u_media_write.u_beat_gate.u_icg/ENA``. Their enables come from
       ports budgeted from the register mean, while each gate's clock stands
       92 to 170 ps ahead of it.
     - high
     - Not closed. Bands cut at fixed 60 um boundaries put 300 registers
       beside the host pins under one gate (-134.4 ps, T22), and gates of at
       most 48 registers left the media write registers 148 ps late and hold
       unrepaired (T23); both were taken back. The tree report now lists the
       worst gating checks at each corner.
     - T21 (open), T22, T23
   * - **D3** Bands cut by register count exceed the 60 um span:
       ``u_host_if.u_data_gate.u_icg_band1`` spans 123.7 um, and its gate
       stands 165 ps ahead of the mean.
     - medium
     - Fixed boundaries were tried in T22 and taken back for D2's reason.
       Open with D2.
     - T22
   * - **D4** The test wire plan stops the placement stage when an output
       port's buffer lies over a bank: with ``scan_out[64]``'s buffer moved
       to (405, 45) um, ``test wires: 1 connections have no path clear of
       the banks``.
     - medium
     - A port buffer over a bank at either end of a connection is moved
       beside its pin before the path is planned.
     - the same case now gives ``test wires: output13990 moved beside its
       pin at (416.7, 36.0)`` and plans 148 connections

Review of the port-free clock gate enables and the host control region
======================================================================

The change that takes the host data and media beat gates' enables off the
ports, keeps the host credit control in a region beside the host pins, caps a
clock gate at 160 registers and estimates the top's clock wires on M6 was
reviewed in the same way before its first whole run. The reviewer worked the
port protocols with back-pressure, reset, test and BIST modes, the banks' use
of the ingress data, the region's size and paths, scan order, hold and
equivalence through it, and found no fault there beyond the rows below.

.. list-table::
   :header-rows: 1
   :widths: 34 9 31 26

   * - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - **D5** The media beat gate's enable still reads ``media_wr_ready``:
       a seal beat with ``media_wr_ready`` high and the next line offered
       decides ``line_capture`` through ``line_free``, and W10's netlist
       holds a second, four-cell path from the port to the gate's enable.
     - high
     - The gate opens for every data beat and every cycle in which a line
       could be captured (``line_expected`` with the register empty or on
       its seal beat), and ``line_capture`` chooses load or hold in the
       registers' input.
     - bench (all 16 items pass), the release run's slack check
   * - **D6** ``ing_valid[3:0]``, decided from ``host_addr`` through the
       hash, stayed outside the region, 270 um from the hash, where they
       missed by 37 ps in W10.
     - high
     - The bank valids and the write count join the region (22 registers).
     - the release run's slack check
   * - **D7** The detailed placer keeps every cell that is not a member out
       of a region, whatever its type. The region covered the host pins, so
       their port buffers would stand 10 um away.
     - low
     - The region starts 5 um above the die edge, and the rows below it
       take the port buffers.
     - the release run's placement
   * - **D8** The bench holds ``host_addr``, ``host_be`` and ``host_data``
       while ``host_valid`` is low, so it cannot tell the new host data gate
       from the old.
     - low
     - The host driver draws new random values in every idle cycle.
     - bench (all 16 items pass). With the bank ingress made to capture
       data outside its valid, the bench fails, and in four runs earlier
       than with held values (``conflict`` at cycle 892 against 17,367).
   * - **D9** The specification still gave one clock gate for each 60 um
       band and said that no gate's enable comes from a port, while the
       media side-data and readback input gates still take port terms.
     - low
     - The specification gives the 160-register cap and names the gates
       that keep port terms. The readback input gate has since been taken
       off its port as well (rows D11 and D12).
     - documentation
   * - **D10** With the beat gate mended, the media write's side-data gate
       was next: its enable ``line_free && line_expected`` reads
       ``media_wr_ready``, and it missed setup by 60.1 ps after global route
       (T26). This row was found in T26's report, after the review.
     - high
     - The side-data gate opens whenever a line could be captured, and
       ``line_free`` chooses load or hold in the registers' input.
     - bench (all 16 items pass); the next whole run of the top

Review of the readback input gate and the media write load select
=================================================================

The change that opens the readback input gate on ``media_rd_ready`` alone and
rewrites the media beat registers' load conditions around kept nets was
reviewed by an engineer who had no part in it, with the requirements, the
architecture and the interface specification. A Yosys equivalence proof of
the media write module against its previous RTL (916 cells proven, none
unproven) and side-by-side simulations of the old and new readback check with
held, unknown and random idle pins (12 runs of 20,000 cycles, and a
gate-level netlist of the new module) found no functional fault. Each of these
checks failed once on a deliberately broken copy.

.. list-table::
   :header-rows: 1
   :widths: 34 9 31 26

   * - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - **D11** The bench holds ``media_rd_seq``, ``media_rd_addr`` and
       ``media_rd_data`` while ``media_rd_valid`` is low, so the input
       registers only reload the last readback and the bench cannot tell the
       new readback gate from the old. With the compare stage made to read
       ``input_addr`` instead of ``match_addr``, the old bench fails only
       ``conflict``, at cycle 21,959.
     - low
     - The media model draws new random values in every idle cycle, and in
       one idle cycle in four repeats the sequence and address of a waiting
       readback.
     - bench (all 16 items pass). The same broken copy now fails every run,
       ``workload`` at cycle 294.
   * - **D12** The specification still said that the readback input gate
       takes ``media_rd_valid`` in its enable.
     - low
     - The specification names the readback input gate with the other
       port-free gates.
     - documentation

Review of the host control clock tap
====================================

The tree-stage step that feeds the host control registers' leaves from a tap
buffer of their own was reviewed by an engineer who had no part in it, with
the requirements, the architecture, the host control region and the bank tap
procedure that it follows. The reviewer built each failing case on T34's tree
and confirmed on T35's that every group register was found, that no
candidate net lies below a clock gate or below the leaves, that both corners
are measured alike, and that the tap is legalized and its names are free.

.. list-table::
   :header-rows: 1
   :widths: 34 9 31 26

   * - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - **D13** A group register on a gated leaf: with
       ``u_host_if.credit_return[0]`` hung on the host data gate's leaf, the
       leaf was moved onto the ungated tap and 13 host data registers lost
       their clock gate. With the register on a clock gate's own output the
       stage stopped with ``invalid command name "NULL"`` after building the
       tap.
     - high
     - A gated driver of any group register's clock net stops the stage
       before anything is built, with a message that names the net and its
       driver.
     - both cases on T34's tree now stop with ``... is driven by ..., not
       by an ungated buffer``
   * - **D14** A group register on a leaf that also clocks other registers:
       in T35 ``credit_return[0]`` shared the far leaf 179 with
       ``u_seal_collect.event_data[54]``, which was moved with it and
       measured as a 23rd group register, and the 69 um leaf wire stayed.
     - medium
     - Such a leaf keeps its loads, and the group's registers on it move to
       the nearest leaf of the group. Only the group's registers are
       measured.
     - T34's tree: ``credit_return[0]`` moves to leaf 178 and 22 registers
       end at -6.9/+6.0 ps off the mean; REL2's tree stage
   * - **D15** A group register on a branch net: the branch was taken for a
       leaf, its ten leaves were hung on the unconnected tap, and the stage
       stopped with a message about a bank tap. REL2's tree stage of
       742e22c then stopped on the same rule where a leaf fed a bank tap.
     - low
     - A leaf that drives anything besides group register clock pins is
       shared (row D14), and each candidate's measurement is skipped, not
       fatal, if it fails.
     - T34's tree with the register on a branch and with bank 2's tap on
       leaf 179: both move the register to leaf 178; REL2's tree stage at
       a8bca70 (0 port registers off)

Review of the late ECO's port window and the top's threshold-voltage ECO
========================================================================

The late ECO's port window step (delay buffers ahead of early clock leaves)
and the top's threshold-voltage ECO with its hold check were reviewed by an
engineer who had no part in them, with the requirements, the architecture and
the sign-off command's description of the port budgets. The reviewer loaded
REL2's timing ECO database and T37's late ECO database in sessions of their
own. The search for port registers matched a search of the timing graph
exactly (1,927 registers, none missing either way), none of those ports reaches
a clock gate, bank or SRAM pin, the 34 chosen leaves are all driven by plain
buffers, each buffer adds 17 to 21 ps at SS and 10 to 13 ps at FF (under the
26 and 17 ps that the step allows), and the hold repair after the step brings
the five endpoints that it took under 5 ps back to 13.6 ps or more. The 29
swaps on T37 are delay cells and input buffers of readback paths only, with
hold at TT unchanged (11.4 ps).

.. list-table::
   :header-rows: 1
   :widths: 34 9 31 26

   * - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - **D16** The late ECO reads the constraints once, on the timing ECO's
       wires, and reports its result after the reroute against the reference
       register chosen then, which stands 4.9 ps after the mean at SS on the
       new wires. T37's log reads -10.0 ps of setup and +2.4 ps of hold at FF.
       Timed as sign-off times it, the same database reads -5.1 ps and
       +1.0 ps.
     - medium
     - The stage reads the constraints again after the new wires, ahead of
       its last summary, and the records quote the figures timed in
       sign-off's order.
     - T40 (the figures in sign-off's order); the top's next late ECO
   * - **D17** The top's threshold-voltage ECO as first written read the
       constraints ahead of the wires, so it took T37's setup for -2.5 ps and
       stopped after five swaps at a +3.0 ps that sign-off would not read.
     - medium
     - The stage reads the wires first (commit ba41ec2). It then makes 29
       swaps and reads +3.6 ps.
     - T40

Review of the late ECO's tile thinning
======================================

The step that moves logic cells out of the fullest tiles ahead of the late
ECO's whole route was reviewed apart from its writing, on a copy of REL2's
timing ECO database after the late ECO's own cell changes. The step found
exactly the tiles that the flow's run reported (53 above 85%). Every clock
net (1,508, all of clock type) and every clock cell (2,106, the late ECO's 35
delay buffers among them) was excluded, as were every register, clock gate,
latch, tap and dont-touch cell. The placement status of every cell was the
same after the step as before it, each instance name with a bus bit or a
dollar sign resolved in the timer, and the 55 unconstrained cells that moved
are scan enable buffers on its false path. Hold on the placement estimate
stayed positive on every moved cell.

.. list-table::
   :header-rows: 1
   :widths: 34 9 31 26

   * - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - **D18** A cell moved on its own slack of 20 ps or more, with no
       allowance for the move or for other moved cells on the same path. 17
       endpoints had two or three moved cells on their worst path (three on
       ``u_readback.input_addr[12]``, each at 32.9 ps), and a delay cell moved
       10 to 21 um cost 24 to 43 ps on the placement estimate, which took 31
       output pins below zero (``hold17295``, 38.0 ps before, -27.1 ps
       after).
     - high
     - At most one moved cell on the worst path to each endpoint, and 60 ps
       of setup slack (commit 3b64997): 1,221 cells move, against 1,788.
     - T45
   * - **D19** The excess of a tile was counted from the whole tile, while
       the top row of tiles holds only two cell rows (2.6 of 25 um2), so
       every eligible cell of the readback band's top moved (tile at 31, 83:
       1.31 um2 moved where 0.66 um2 was over).
     - low
     - The excess counts from the tile's own row area (commit 3b64997).
     - T45

Review of the top's threshold-voltage ECO
=========================================

The top's threshold-voltage ECO after commit 9235bb8 (faster flavours on the
setup misses, the register that ends each path included, then slower
flavours on the hold misses, launching register first) was reviewed apart
from its writing by reading the script and the kit's Liberty and LEF views.
The review confirmed that the flavours share their pins, that a register's
swap moves its clock pin load by 0.02 fF a step, and that pins' slacks are
the worst over both corners that the stage loads. It found the cases below,
and commit 43c354e mends each one. Run T47's stage was run again with that
commit on T46's late ECO database (a scratch run with the stage's own
variables) and read the same figures: 186 faster swaps, none refused,
5 slower steps, setup +3.0 ps at SS, hold +3.0 ps at FF, no slew violation.

.. list-table::
   :header-rows: 1
   :widths: 34 9 31 26

   * - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - **D20** The hold step took an output port on its path for a cell, so
       a hold miss at an output port whose driving cells are all at R would
       stop the stage with no database written.
     - high
     - Ports are skipped, as in the setup step.
     - Reading only; T47's output paths keep +62.5 ps of hold, so no run
       reaches the case
   * - **D21** A slower register can miss hold at its own inputs, since an
       R register's hold time is the longer (SDFHx1 SI falling at FF and
       20 ps clock slew: 6.9 ps L, 9.6 ps R), and that endpoint was not on
       the stage's list.
     - medium
     - A step stands only where the cell's inputs keep the hold margin or
       lose none.
     - T47, second run (no step refused)
   * - **D22** A faster register can have the longer setup time (SDFHx1 D
       falling at SS and 80 ps clock slew: 2.8 ps L, 4.9 ps SL), and the
       swap stood on its hold check alone.
     - medium
     - A swap stands only where the cell's worst setup slack does not drop.
     - T47, second run (no swap refused)
   * - **D23** One list held the cells refused by both steps, so a
       register kept for hold in the setup step could not be slowed in the
       hold step.
     - low
     - Each step keeps its own list.
     - T47, second run
   * - **D24** A slower driver raises its output slew by about 20% at SS,
       with no slew check.
     - medium
     - A step stands only where the count of slew violations does not rise,
       and each summary prints that count.
     - T47, second run (0 slew violations)
   * - **D25** The counts named cells where they counted steps, and the
       hold step's endpoints stopped at 1,000 a path group.
     - low
     - The counts say steps, and the list takes up to 100,000 endpoints.
     - T47, second run
