# Whewellite-WCB

Whewellite-WCB is the durable write-combining buffer of one media channel of a
storage-class memory controller. Host writes of 64-byte lines with byte enables
are merged into lines held in four banks, sealed, written to the media with a
seal record, read back and checked against their CRC-32C before the host is
acknowledged. It is implemented in ASAP7 at 1.125 GHz as the top level
`wcb_top` and the partition `wcb_bank`, placed four times from one abstract,
with 25 SRAM macros, memory BIST and full scan.

![Routed and filled top level of the head (run REL9, layout built by the flow of 69d670b): four bank abstracts beside the 110 um spine, drain-queue SRAM at the north end, corner keep-out at the south-west](runs/wcb_top_final.png)

**Status (figures from the sign-off runs at b2bdf41: the top's layout is REL9's, built by the flow of 69d670b, and the bank's is REL8's; the commits after 69d670b change no layout stage): the head is not signed off at the top level. Release 1.0 (commit cf82236) is still the last layout of both levels that ends in SIGNOFF PASS (release run REL3); the RTL and constraints at the head differ from it by five repairs (below, "Repairs after release 1.0"), and their tests pass at 8, 16 and 24 verify entries (runs/runs.rst, "REL9"). The head's bank is signed off: its release run on REL8's layout ends in SIGNOFF PASS with 29 groups and the lock, at +6.4 ps setup at SS and +2.8 ps hold at FF, with `scan_en` in shift mode at +2,264.4 ps setup at SS ([excerpt](runs/signoff_bank_REL8_release.txt)). The head's top is laid out through route, ECO, fill, GDS and views (REL9: REL8's layout through its late ECO, then the split ECO and the threshold-voltage ECO), and its whole sign-off run ends in SIGNOFF OPEN with 27 groups passed and three open, each listed in signoff/pending with its figure ([excerpt](runs/signoff_top_REL9.txt)): setup -34.0 ps at SS from `media_wr_ready` to 59 media write data registers; the clock slew at `bank_rst_n[2]`'s clock pin, 122.3 ps at TT against 60 ps; and one pin at 322.7 ps against the 320 ps slew limit. Hold (+2.3 ps at FF), the port window, LVS, DRC, routing, IR drop and the outline pass, and `scan_en` is met in shift mode at the top (+1,780.6 ps setup at SS, +2,882.8 ps at FF, shift hold +2.3 ps or more at FF). The earlier run on REL8's layout ended in SIGNOFF FAIL ([excerpt](runs/signoff_top_REL8.txt)). Layout figures below are from release 1.0 (REL3) unless a row names another run ([runs/runs.rst](runs/runs.rst), sections "REL3 at e3286db", "REL3 at cf82236", "Repairs after release 1.0", "REL5" to "REL8" and "REL9").**

- **Repairs after release 1.0.** Directed cases found five defects, each
  mended at its cause and each with a test that fails on release 1.0's RTL:
  an accepted BIST start that a sweep walk made the banks drop, which hung the
  block (bench `test=bist`); a FLUSH that left a write waiting at a full set
  OPEN (bench `test=sweep`); the core reset crossing into the AHB slave, whose
  running flag fell between clock edges and could hold the bus (`make
  test-core-reset`); a retire rate short of 64 entry cycles at 16 and 24
  verify entries (`make test-retire-rate`); and `scan_en`, which no mode
  timed. The same commits give the top one reset register for each bank and
  read the bank's budget views in the top's repair from placement on, for the
  flat timing budgets. `make ci` passes on the head; the layout items are open.
- **REL4 at the head.** The bank's whole runs at e42f057, one with `--record`
  and one with `--release`, pass 26 and 27 groups: setup +12.0 ps at SS and
  hold +3.2 ps at FF in every mode, `scan_en` timed in shift mode (+2,284.1 ps
  setup at SS), electrical, LVS, DRC, IR drop 0.70%, gatesim, 48.5 mW, and
  REL5's whole run at 7cca4fa gives the same figures. All failed on goals
  alone, against release 1.0's outline (26,670 um2, the 53% starting
  utilization of release 1.0's netlist). The repairs grew the bank's cells
  from 6,098 to 6,503 um2, so 53% gives a bank 158.652 x 172.8 um
  (27,415 um2) and a top of 177,694 um2, and the outline limits now follow the
  head's netlist: the bank at most 27,416 um2 and the top at most
  177,695 um2, which REL5's floorplans meet. The top's tree stage in REL4 read -431.8 ps on `scan_en`
  under the bound between the clocks and -150.9 ps on the drain outputs under
  the budget view, which fc7d21e mends, and then -93.6 ps, all in the seal
  collector. With the collector in a region under the drain queue SRAM
  (64cee33), REL5's top placement reads +131.2 ps there (REL4: -68.1 ps), and
  -54.7 ps for the level on two port paths at ideal clocks. T54's tree stage
  then read -43.5 ps, but its global route -48.3 ps (-53.4 ps on the guides):
  the tree, balanced on an M6 wire estimate, spreads on the global route's
  estimate of its nets on M4 to M7 (mean latency 539.0 to 595.4 ps, 73 port registers out of the
  window), and the `media_wr_ready` and readback input paths lose about
  114 ps to registers clocked ahead of the mean. T55, the same placement with
  the tree estimated on M5, read -32.9 ps at the tree stage and -37.4 ps at
  global route (-47.9 ps on the guides). An earlier run (T21) found the routed
  clock nearer the M6 estimate, so the setting waits for both trials'
  extracted figures (runs/runs.rst, "REL4 resumed" and "REL5").
- **How REL3 was built.** REL3 began as a clean checkout of commit ba41ec2 with
  an empty build folder and was resumed at each later commit up to cf82236: make
  redid only the stages whose inputs changed. Twice, after a change to a
  procedure file that the clock tree stage reads but whose changed lines none of
  the built stages had run (commits 4cc6f33 and 0bdc90b), the stages already
  built were marked up to date with `make -t` instead of being run again; the
  reasons are written in runs/runs.rst (REL3 resumed). So REL3 is not one
  uninterrupted `make signoff` at one commit, and no such run has been made.
- **Commits after cf82236.** Besides the repairs, they add the layout
  pictures' straps and fill and the budget ECO stages of runs Y1 and Y2, which
  stay off (`wcb_top_BUDGET_ECO = 0`) and run at commit 840ab9d with
  `wcb_top_BUDGET_ECO=1`. The bank's release run at e04b144, on release 1.0's
  RTL, also ends in SIGNOFF PASS ([excerpt](runs/signoff_bank_Y1.txt)).
- **Bank.** Release run at cf82236 (`make signoff-wcb_bank
  SIGNOFF_FLAGS=--release`): SIGNOFF PASS, setup +4.9 ps at SS, hold +4.7 ps at
  FF, static IR drop 0.82% on VDD and 0.60% on VSS, 48.2 mW, port skew 25.6 ps,
  no route, DRC or LVS violation ([excerpt](runs/signoff_bank_REL3.txt)). Earlier
  release runs REL1 and REL2 also passed.
- **Top.** Whole run at e3286db with `--record`: every group passes (setup
  +3.8 ps at SS, hold +3.6 ps at FF, every port register within 44.4 ps of the
  mean, clock slew 38.4 ps, no pin over the slew limit, routing, LVS, DRC, IR
  drop 1.12% on VDD and 1.23% on VSS, 224.7 mW with the four banks); its one
  failure was a pending row with nothing left under it, which cf82236 removes
  ([excerpt](runs/signoff_top_REL3.txt)). Release run at cf82236: SIGNOFF PASS with the release bars ([excerpt](runs/signoff_top_REL3_release.txt)), run alone in a second checkout of cf82236 whose build folder holds hard links to REL3's files, after a first release run beside the bank's had read the bank's sign-off folder while that run had emptied it (levels and record failed there).
- **Flat timing across both levels.** `make signoff`'s flat timing check on the final netlists and sign-off SPEF of REL3 (each bank copy with the bank's) meets setup and hold in every pin group, mode and corner: worst setup +14.8 ps (BIST inputs at SS), worst hold +21.2 ps (seal outputs at FF). It fails on the budget split: in seven pin groups at SS, and on the reset input at FF, the top's side of a bank pin takes more than the 444.5 ps that the bank's constraints leave it, up to 635.5 ps on the banks' reset input ([table](runs/flat_REL3.txt)). Two budget ECOs of the top (runs Y1 and Y2, off by default) brought the overruns down to five pin groups at SS, up to 522.7 ps on the merge inputs ([table](runs/flat_X6.txt)), but their layouts miss sign-off's slew limit on one pin. **Open**, below.
- **Own checks on the final layouts.** X propagation, the scan shift through every chain of both levels (16 in the bank, 80 in the top's netlist with the banks), setup slack at the SRAM pins, the SLVT share and the chain and BIST maps pass on REL3's final layouts; each self-test fails on its broken input as it must. The project's clock slew check has no limit of its own to measure (the sign-off command's clocks group judges clock slew).

Open items stand in [signoff/pending](signoff/pending), each with its figure:
the top's setup, clock slew and signal slew (`wcb_top:slack`, `wcb_top:clocks`,
`wcb_top:electrical`), which the sign-off command judges, and
under keys of their own the detailed route's floor on the top's guides
(`wcb_top-route-floor`) and flat timing's budget split
(`flat-timing-budget`). Other open items of the exit checks are listed under
"What is closed and what is open".

The pictures in runs/ are drawn from the head's layouts (`make pin-order chain-maps
layout-pictures` on REL9's build folder): the bank's from REL8's bank, the top's final
picture from REL9's top and its placement and congestion pictures from REL8's placement;
the pin order of both levels and the chain maps in `doc/` come from the same layouts. Bench
and coverage figures come from the sign-off runs at b2bdf41, and `make ci` runs
bench, coverage and mutants on every commit.

## RTL freeze

The RTL was frozen at commit e4c8623, the last change that the bench's retire
goal called for (a drain read now passes a same-bank release in the top's
request FIFO). A later RTL change needs a reason from a report, a review or a
failing test, named in its commit message. One change has been made since, in
five steps, all at the top's media and host ports. W10's timing report showed
the host data and media beat clock gates' setup missed (85.7 ps and 55.2 ps at
SS) by port budgets that leave no room for the wire to a gate ahead of 600
registers, so commit 0f1bb97 takes their enables off the ports. The design
review of the change found ``media_wr_ready`` still in the beat gate's enable
(D5, mended in d46fba4), T26's route found it next in the side-data gate's
(D10, 4f41efc), and T28 found it ahead of the registers' input muxes, which
43dcd87 restructures. T29's tree stage then showed the readback input gate's
enable missing setup through ``media_rd_valid`` (-84.5 ps) and synthesis
folding ``media_wr_ready`` back into the load logic, so d6e30e5 opens that gate
on ``media_rd_ready`` alone and forms the media write loads in kept nets
(T30, design review D11 and D12). The bench passes all 16 items at each step,
now with random values on the idle host and readback ports (runs B1 and B2,
review D11). Gate-level simulation of both levels passes on the final
netlists of REL3, whose RTL includes every step of the change.

After release 1.0 the RTL changed again for the five failing cases of
"Repairs after release 1.0" in runs/runs.rst, each named in its commit
(93162e7, 995c404, f237830, 0c9c825, 79bb31e, 5b22448), and for the merged
reset registers that flat timing and the placements of T51 and REL4 showed
(ba98053, ef70485).

## Targets and results

Figures are from release run REL3 (layouts built up to commit e3286db, sign-off
runs at e3286db and cf82236, release 1.0's RTL) unless the source names another
run. Rows from the RTL at the head say so.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, func and bist | 888.9 ps | bank +4.9 ps setup at SS, +4.7 ps hold at FF; top +3.8 ps setup at SS, +3.6 ps hold at FF, +5.5 ps hold at TT, in every mode. At the head: bank +6.4 ps setup at SS, +2.8 ps hold at FF, SIGNOFF PASS with the release bars (REL8's bank; REL7's +12.0 ps and +3.2 ps); top -34.0 ps setup at SS (**open**: 59 media write data registers after `media_wr_ready`, whose beat clock arrives 64.6 ps ahead of the input budget's edge), +2.3 ps hold at FF (REL9); REL8's top -40.4 ps | REL3; sign-off runs at b2bdf41 (REL8's bank, REL9's top) |
| Port registers | within 44.4 ps of the mean | bank 25.6 ps at SS; top 37.9 ps at SS, 30.5 ps at FF, 0 of 1,927 over; at the head the top 44.0 ps at SS, 31.6 ps at FF, 0 of 1,927 over | REL3; REL9 |
| Clock slew | at most 60 ps | bank 47.9 ps, top 38.4 ps; at the head the top has 3 pins over, up to 122.3 ps at TT on the clock pin of `bank_rst_n[2]` (**open**; REL8 670.8 ps) | REL3; REL9 |
| Signal slew | at most 320 ps | bank 281.5 ps, top 319.8 ps, no pin over; at the head the top has 1 pin over, `u_host_if.ing_data[265]` D at 322.7 ps at SS (**open**; REL8's sign-off 38 pins, up to 678.0 ps) | REL3; REL9 |
| Flat timing across both levels | met, with the team's bank budgets | setup and hold met in every pin group, mode and corner (worst +14.8 ps setup, +21.2 ps hold); the top's side overruns the 444.5 ps budget in 7 pin groups, up to 635.5 ps (**open**); with the budget ECOs (off by default) 5 groups, up to 522.7 ps, on a layout that misses the slew limit on one pin | X4, REL3; X6 at 840ab9d |
| Setup slack at placement | no worse than -45 ps | bank +5.4 ps by the placement repair of R10; top -41.1 ps on the host credit path at release 1.0; at the head the top reads -50.1 ps, TNS -496 ps, on the host credit path (**open**; REL5 at 64cee33: -54.7 ps, TNS -788 ps) | runs R10, T25; T59 at 52b5661; REL5 |
| Sustained merges | at least 900 per kilocycle | 968 at release 1.0, 957 at the head | bench `test=workload` |
| RTL coverage by the bench | 90% of lines and branches | top 99.7% and 99.6%, bank 100% and 100%; at the head top 99.5% and 99.5%, bank 100% and 100%; run in CI | `make ci`, REL3; sign-off runs at b2bdf41 |
| Retire rate x verify entries | at most 64 | 7.92 x 8 = 63.36 at release 1.0; at the head 7.68 x 8 = 61.4 in the bench, and with random addresses 62.2 at 8, 62.5 at 16 and 62.7 at 24 entries (64.0, 69.2 and 72.2 at release 1.0) | bench `test=workload`; `make test-retire-rate` at e1d5e02 |
| Scan enable in shift mode | timed at 10 ns, setup and hold | at the head, on the extracted layouts: bank +2,264.4 ps setup at SS, +3,057.9 ps at FF, shift hold +2.8 ps or more at FF; top +1,780.6 ps at SS, +2,882.8 ps at FF, shift hold +2.3 ps or more at FF; release 1.0 held it by case analysis and timed nothing | sign-off runs at b2bdf41 (REL8's bank, REL9's top) |
| Readback port to acknowledgment | at most 5 cycles | 5 | bench, top RTL |
| Drain read to media data beat | at most 6 cycles | 3 to 4 | bench, top RTL |
| BIST on all 25 macros | under 30,000 cycles, flags a forced bit | 10,243 cycles; with bits forced in bank 0's mask, bank 1's tag and bank 2's data SRAM 1, flags those three only | bench `test=bist`, `test=bist_fault` |
| Scan chains | at most 700 flops, one level and clock each | bank 16 chains of 511 or 512, top 15 of 464 or 465 on `clk_core` and 1 of 109 on `clk_fab`; every chain shifts as mapped on the final netlists. At the head (REL8's scan stages): bank 552 or 553, top 467 or 468 and 111 | [chain maps](doc/), REL3's own checks; REL8 |
| Bank starting utilization | 53% | 52.9% at the head (158.652 um wide), 54% placed | `make floorplan-wcb_bank place-wcb_bank` in REL8 at cc413e5 |
| Outline at RTL freeze | bank at most 27,416 um2, top at most 177,695 um2 (53% starting utilization of the head's netlist) | 27,415 um2 (158.652 x 172.8 um) and 177,695 um2 (427.356 x 415.8 um) at the head, both within their goals in the sign-off runs; release 1.0 had 26,669 um2 and 174,102 um2 against its own netlist's limits | sign-off runs at b2bdf41; REL3 |
| Channels between banks | at most 12 um | 10.08 um | `make floorplan-wcb_top`, run P9 |
| Keep-out 30 x 30 um, 5 um halo, M1 to M7 | clear | clear at placement | `make check-floorplan-wcb_top` |
| Routing layers | bank M1 to M6, top M1 to M7 | no net above them | REL3 |
| Detailed route violations | none | 0 at both levels; at the head 0 at both levels after the ECO stages (the top's detailed route left 1 in REL8, which the whole reroutes took up) | REL3; REL8; REL9 |
| DRC and LVS | no class of error beyond a stock block's | pass at both levels, at release 1.0 and at the head | REL3; sign-off runs at b2bdf41 |
| GDS and hand-off views | both levels | GDS of both filled levels (the top's with the bank merged); SPEF and Liberty at SS, TT and FF with the extracted wires, SDC by mode, netlists and both abstracts, each read back in its stage; the pin order of both levels in `doc/`; at the head the same for REL8's bank and REL9's top | REL3; REL8; REL9 |
| Static IR drop | 1.0% bank, 2.0% top | bank 0.82% on VDD, 0.60% on VSS; top 1.12% on VDD, 1.23% on VSS; at the head bank 0.70% and 0.68%, top 1.71% on VDD and 1.47% on VSS | REL3; sign-off runs at b2bdf41 |
| Power at sign-off's corner | reported | bank 48.2 mW; top 224.7 mW with the four banks; at the head bank 48.5 mW, top 224.9 mW | REL3; sign-off runs at b2bdf41 |
| SLVT share | at most 35% | bank 1.0% (507 of 49,944 cells); top 1.8% outside the banks, 1.2% with them (2,798 of 242,657) | REL3's own checks |
| Cells, bank (planned 26,000) | estimate | 39,752 synthesized, 49,944 placed in the final layout; 42,329 synthesized and 52,852 placed at the head | REL3; REL4 |
| Cells, top (planned 17,000) | estimate | 29,254 synthesized, 42,881 placed in the final layout outside the banks; 29,455 synthesized at the head | REL3; `make synth` at e1d5e02 |
| Sign-off | SIGNOFF PASS at both levels | release 1.0: bank and top SIGNOFF PASS with the release bars at cf82236; the head: the bank SIGNOFF PASS with the release bars (29 groups, REL8's layout), the top SIGNOFF OPEN with slack, clocks and electrical open (**open**, REL9's layout) | REL3; sign-off runs at b2bdf41 |

The planned cell counts do not hold. The bank holds about 8,200 flops, 4,268 of
them in its six-line input queue, and the top about 7,200 at eight verify
entries. Neither level was padded or cut, and the specification gives the
measured sizes as the new estimates. `NUM_VERIFY` is 8, the accepted value
that brings the top nearest its planned size. Note that ABC's mapping moves
with the names in the netlist: the top's count moved from 32,987 to 28,570 with
the retire change, which kept every flop, and commit 091544a moved the bank's
from 40,130 to 39,758 with its logic proved unchanged.

## What is closed and what is open

Closed: the specification with its derived sizes and budgets, the interface,
the design review tables, both protocol models (pass, and every design rule
switched off gives a counterexample), the Python reference model, the full
RTL, the twelve-run bench (all pass, with random values on the idle host and
readback ports) with the retire goal met, the mutants of both levels, coverage
in CI, constraints by mode for both levels, and the own checks listed below
with their self-tests. Both levels are built to GDS and hand-off views by the
committed flow. At release 1.0 (cf82236) both levels end in SIGNOFF PASS with
the release bars (REL3). At the head the bank ends in SIGNOFF PASS with the
release bars (REL8's layout, run at b2bdf41). The five repairs after release
1.0 are in the RTL and constraints with their tests, which pass at 8, 16 and
24 verify entries, and `make ci` runs those tests at 8 (the retire rate at all
three).

Open:

- **Sign-off of the top.** The head's top is laid out to GDS and views (REL9)
  and its sign-off run ends in SIGNOFF OPEN on three groups, with the
  figures of signoff/pending. Setup misses by 34.0 ps at SS at 59 media write
  data registers: their path from `media_wr_ready` has 354 ps of logic and
  wire after the 445 ps input budget, and their gated beat clock arrives
  64.6 ps ahead of the edge that the budget counts from. Three ECOs have
  been run at it on the routed layout: the late ECO's port window and delay
  cells (REL8, -49.1 ps in the flow's report), the threshold-voltage ECO
  (REL8, -40.4 ps at sign-off) and the split ECO that copies the drivers of
  crowded nets on the missing paths (REL9, -34.0 ps at sign-off); upsizing
  the small buffers left on those paths reads -24.7 ps in a timing session
  without routing. What limits it is the beat clock's early arrival, which
  the tree stage builds. The clock pin of `bank_rst_n[2]` stands 300 um from
  the level-4 tree buffer that the tree stage hung it on; the split ECO's
  buffer halfway along that branch took its slew from 670.8 ps to 122.3 ps,
  against the 60 ps clock limit. One host data register input reads 322.7 ps
  against the 320 ps slew limit after the split ECO's whole route. The top
  is placed at -50.1 ps, TNS -496 ps, against the -45 ps placement target
  (host credit paths), and its guides read -83.4 ps at REL8's detailed route
  (REL7 -44.6 ps on another machine), so the figures of one run are no
  promise for another machine. `scan_en` is met in shift mode at SS and FF
  at both levels, and the outline goals pass.

- **Flat timing budgets.** Flat timing across both levels meets setup and hold
  in every pin group, mode and corner, but the top's side of a bank pin takes
  more than the 444.5 ps that the bank's constraints leave it. On the release
  layout (REL3 at cf82236) that is seven pin groups at SS in `func` and `bist`
  mode, up to 635.5 ps on the reset input, and the reset input at FF (451.1 ps);
  the bank's side of those pins takes 143 to 332 ps, so the sum meets the
  period. The top's repair times through the bank's real arcs, so the flow
  did not hold the top to the budget. Two attempts have been run, both as
  stages that `make wcb_top_BUDGET_ECO=1` turns on (runs/runs.rst, "Y1" to
  "Y2"):
  - Y1, a budget ECO after the timing ECO that reads a budget view of the
    bank (each functional pin takes the bank's whole half) and gives the bank
    reset pins a branch of their own, closed the reset input; flat timing on
    its views (X5) still found six groups over, up to 554.9 ps. Its whole
    sign-off run at 09c38b6 passed every group but electrical (one host data
    pin at 343.2 ps against 320 ps).
  - Y2, the threshold-voltage ECO on the same budget view, gave the best
    figures (X6): five groups over at SS, the merge inputs at 522.7 ps (78.2 ps
    over), the drain outputs at 459.0 ps after the pin, and the BIST, drain
    request and seal inputs 1.4 to 6.4 ps over. The same slew pin stays over
    the limit, so no sign-off run was made on it.
  The merge paths run about 460 um from the host registers beside the south
  pins to the northern banks, with repeaters chosen at placement by wire
  length, which no ECO on the routed level can rebuffer. What is left is the
  budget view in the top's repair from placement on, which rebuilds the top
  from placement, or a register stage on the merge path at the spine's
  middle, an RTL change. The third attempt, budget views of the bank in
  the top's placement, tree and route stages with a reset register for each
  bank (T51, T52 and REL4 in runs/runs.rst), missed at REL4's tree stage: the
  budget view puts `drn_valid` 792.9 ps after the bank's clock pin, and the
  top has 367 ps of logic and wire after it (-150.9 ps). Since fc7d21e only
  placement reads the budget view (`wcb_top_BUDGET_VIEW = 1`) and the tree and
  route read the real one. Three attempts have missed the budget split, so it
  stays open with its best figure, X6's five groups over by up to 78.2 ps. What
  limits it is the wire across the spine on the merge and drain paths, which
  only a register stage in the spine would shorten. REL5's flat timing will
  measure the head.
  It stands in signoff/pending under its own key, `flat-timing-budget`.
- **One uninterrupted release run.** REL3 was resumed across commits (see the
  status above); a `make signoff` from a clean checkout of one commit to the
  end has not been made. REL4 and REL5 started as one; REL5 was moved to
  64cee33 for the top's placement, and a stop of the machine ends a run.
  REL8 built both levels from a clean checkout to views (moved from c42a97b
  to cc413e5 before the bank's detailed route) in under six hours, by hand
  in stage order with the bank and the top's placement side by side; REL9
  redid the top from its split ECO on at 69d670b.
- **Readback band fill.** The band of readback input registers and their hold
  delay cells beside the north edge fills its top row to 71 to 99% after
  placement (T48). REL3's late ECO thins the fullest tiles and its whole route
  ended clean, but T42 and T46 left 9 and 1 violations at the same band; a
  density limit or padding there at global placement has not been run.
- Two gates of the media write drive nothing: synthesis kept the nets
  `line_if_ready` and `line_if_waiting` as asked but copied their logic into
  their one reader. Their keep can go in the next RTL change.
- Every timing figure rests on typical-only SRAM views, derated by 10%.

In `make ci` at 1ade5c6, `signoff run --only bench,coverage,mutants`
catches 28 of 30 mutants and 19 of 20 in control logic at the top, and 29 of 30
and 17 of 20 in the bank (16 of 20 at 7cca4fa). Commit 78b3278 answered five earlier survivors with
stronger bench runs, and 4ccc29f one more (the sweep walk's owed-merge count,
killed by a flush with one to six merges owed). The seven that survive change
no port that the bench can reach, as far as the RTL has been worked through by
hand and, for the bank's `idle`, by directed simulation of the mutant (none has
a proof):

A head merge that waits for a release issues again only after a release is
written in its bank (specification, "Waiting miss and release"), so its free
slots go to the sweep walk. The bench run `test=sweep` ends with a part
(`wait_sweep` in its log) that holds the readbacks, leaves a merge of bank 1 waiting at a full set with three writes
queued behind it, starts a walk by writing the sweep interval, and times the
seal beats of six open lines of that bank at the media write port against a
bound of 640 cycles (a walk of two slots per set, doubled, with the register
copy and the seal's way to the media). The RTL writes the last one 288 cycles
after the interval write. A merge that issues again without a release leaves
the walk only its overdue steps, and the last line comes 2,054 cycles after
it. The sign-off command's `faults` check plants that fault
(`tests/faults/waiting_merge_retry.patch`, the arbiter's `release_written`
test inverted) and needs `test=sweep` to fail, and `make ci` runs it. The
arbiter's `release_written` stuck at 1, a survivor of the mutant run at
7cca4fa, fails the same part in a bench built by hand with that mutant (last
line at 2,054 cycles). With nothing queued behind the waiting merge the
inverted test was not seen (the last line at 300 cycles against 288), so the
run queues three writes there.

| Level | Mutant | Why no port shows it |
|---|---|---|
| top | drain queue `empty` stuck at 1 | read only through `buffer_idle`, which also needs every bank's flush-empty flag, and a bank holds a live way for every entry in the queue |
| top | hold-path bit 46 of the readback CRC's stage register | the stage register holds a value only in cycles where `crc_valid` is low, and the one flop that reads it then is read only with `release_valid`, also low |
| top | bank 3's write-back FIFO `fifo_empty` stuck at 1 | read only through the bank's `idle`, and the bank counts the way of every FIFO entry as live until the entry has left |
| bank | bit 1 of the line SRAMs' address inverted | line writes and line reads share that address, so every line moves to another row and comes back from it, and BIST's addresses join after it |
| bank | control's `idle` stuck at 1 | the bank's flush-empty flag rises 3 cycles early, after a release whose way is already free or at the end of a walk, and STATUS shows EMPTY about 3 cycles sooner; no port rule fixes the cycles from an acknowledgment or from FLUSH_BUSY's fall to EMPTY, and no write is unacknowledged and no line live while EMPTY is set. The flag's own rule (Interface, Bank protocols) is inside the top, where the bench may not look |
| bank | sweep's `starve` count reset to 8 instead of 0 | the count is cleared again on the first edge after reset, since no walk is pending then |
| bank | BIST LFSR update condition inverted | the background stays at its seed, and both write and compare data come from it, so fault-free macros pass and a stuck bit is found with any background |

## Use

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs, in order:

- `signoff run signoff/wcb_top.toml --only lock,design,bench,coverage,mutants`
  and the same for `signoff/wcb_bank.toml`,
- the reference model's tests (`python3 model/test_wcb_ref.py`),
- synthesis of the top and `signoff run --early` on its netlist,
- synthesis, floorplan, power grid, global placement, scan stitching and
  detailed placement of the bank, which stop on an unconstrained endpoint, a
  constraint that matches nothing, an illegal placement or a supply that
  fails `check_power_grid`,
- `make check-floorplan-wcb_bank` and `signoff run --early` on the placed bank,
- `make test-core-reset`, a core reset during a core-register access with the
  AHB slave's state register forced to every code at the edge that sees the
  fall, and `make test-retire-rate`, the retire rate of full-line writes to
  random addresses with `NUM_VERIFY` at 8, 16 and 24 (both Verilator benches
  in `tests/`, which reach inside the design or set a parameter, as the
  sign-off bench may not).

Other targets: `make place-LEVEL` (through detailed placement),
`make route-estimate-LEVEL`, `make cts-LEVEL`, `make global-route-LEVEL`,
`make route-LEVEL` (detailed route), `make final-LEVEL` (the route ECO of
the last violations, the timing ECO on the extracted wires with a whole
reroute, at the top a late ECO that delays the clock leaves of early port registers, buffers
long wires by their extracted slew, mends the last hold and setup misses and moves logic cells
with slack to spare out of the fullest tiles, with another whole reroute, at the top a split ECO that
buffers long branches whose far pins near the slew limit at any corner, clock branches too, and
shares the loads of crowded nets among copies of their drivers, with another whole reroute, the
threshold-voltage ECO of the last setup misses, at the top with a hold check, fill
and GDS), `make views-LEVEL` (the hand-off views of a
finished level, one session a corner: SPEF and Liberty at SS, TT and FF, the
netlist, the GDS, plain SDC of each mode and the level's abstract, each read
back by OpenROAD or OpenSTA), `make pin-order` (the pin order of both levels
in `doc/`), `make bank-abstract`, `make layout-pictures`, `make chain-maps`, `make model` (the
Murphi models and the reference model), `make checks` and `make
checks-selftest` (the own checks and their runs on broken inputs). `make
signoff` builds each level to GDS and its views, runs `signoff run` on the
bank and then the top, and runs the own checks with flat timing on the
extracted layouts and their self-tests. A level counts as signed off only if
its run ends in SIGNOFF PASS. With `SIGNOFF_FLAGS=--release` the level runs are
release runs, and `make release` runs the release bars on finished levels. It
runs outside CI and takes several hours. The sign-off command compares a
release run's figures with `runs/signoff.csv`, and refuses `--release` and
`--record` together, so a level whose figures moved gets a run with
`SIGNOFF_FLAGS=--record` first, and its file is committed before the release
run. The top's run reads the bank's sign-off folder, which the bank's run
empties when it starts: never run the two at the same time (REL3).

Each layout stage runs at the thread count that `flow/pnr.mk` gives it: the
bank's at 6, the top's placement stages at 7, its tree at 8 and its later
stages at 14, the counts of the recorded runs. A stage repeats its figures
exactly at its count on one machine, but another machine can give other
figures at the same count (the bank's global route in REL8 against REL7), so a
rebuilt layout is judged by its own sign-off run, not by the figures below. `THREADS` (default 4) sets the jobs of
the sign-off command and the threads of the views' read-back. The detailed
route stage expects setup on the global guides within its floor (-45 ps at
SS, 5% of the period). A level below it is routed all the same, so that its
sign-off still runs, and the miss is written to
`build/LEVEL/reports/route_floor.miss`, which `make signoff` prints and fails
on. `make ROUTE_FLOOR_STOP=1` stops such a route instead.

Tools: the machine's `signoff` command is the project's sign-off and only
SIGNOFF PASS counts as signed off. The flow uses Yosys with read_slang,
OpenROAD and OpenSTA (`openroad`, `sta`), Verilator and Icarus Verilog, KLayout for the pictures,
and Debian's rumur for the protocol models, with the ASAP7 kit in place at
`$FLOW_HOME/platforms/asap7`. `build/` holds every generated file and can be
a link to a cache folder; `make` rebuilds everything from the committed
files.

Own checks cover only what `signoff` does not measure: a four-state Icarus
simulation of the reset, a scan shift simulation through every chain, setup
slack at the SRAM pins, the SLVT share, the BIST and chain maps against the
netlist, flat timing across both levels, clock slew if the SDC limits it, and
the floorplan and scan targets. Each one fails on a broken input from
`tests/cases/` in its self-test.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the top-level testbench and the SRAM models |
| `model/` | Murphi protocol models and the Python reference model |
| `flow/` | synthesis, constraints by mode (`flow/sdc/`), floorplan, power grid, scan and placement stages |
| `signoff/` | sign-off configurations, locked limits and open items |
| `scripts/` | the own checks |
| `doc/` | specification, interface, design review, integration notes, BIST and chain maps |
| `runs/` | records of the runs and layout pictures |
| `tests/` | inputs of the own checks and generated CRC vectors |
