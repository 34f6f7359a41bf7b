# Whewellite-WCB

Whewellite-WCB is the durable write-combining buffer of one media channel of a
storage-class memory controller. Host writes of 64-byte lines with byte enables
are merged into lines held in four banks, sealed, written to the media with a
seal record, read back and checked against their CRC-32C before the host is
acknowledged. It is implemented in ASAP7 at 1.125 GHz as the top level
`wcb_top` and the partition `wcb_bank`, placed four times from one abstract,
with 25 SRAM macros, memory BIST and full scan.

![Routed and filled top level (run T21): four bank abstracts beside the 110 um spine, drain-queue SRAM at the north end, corner keep-out at the south-west](runs/wcb_top_final.png)

**Status: the bank is signed off; the top is not, and release 1.0 has not been made.** Both
levels are synthesized at full size, placed, given clock trees, routed without a violation,
filled and streamed to GDS, with hand-off views that are read back in their stage (runs in
[runs/runs.rst](runs/runs.rst)).

- **Bank.** The release run REL1 (`make -j2 signoff THREADS=7 SIGNOFF_FLAGS=--release` in a clean
  checkout of commit d46fba4 with an empty build folder) built the bank in 93 minutes, and its
  release run ends in SIGNOFF PASS with the release bars: setup met by 8.3 ps at SS, hold by
  5.9 ps at FF, 0.83% static IR drop, no DRC, LVS or route violation, nothing pending.
- **Top.** Not signed off. Its last whole run is W10 (layout of T21): setup -124.5 ps at SS on
  the host address paths into the credit counters, hold -38.0 ps at SS, port skew 65.8 ps
  against 44.4 ps, 23 pins over the slew limit. Since then the credit control sits in a region
  beside the host pins, the two large clock gates take no enable from a port, the tree stage
  estimates clock wires on the layer that the routed clock follows (port registers off the
  window after routing: 567 in T21, 40 in T26), and hold repair leaves no endpoint short at the
  tree stage. A leaf balance on the routed wires narrowed the port registers' spread further
  but broke hold, and was taken back (T27). The top
  part of REL1 had not reached its whole run when this was written; its stages so far are in the
  runs record. Each open item stands in [signoff/pending](signoff/pending) with its figure and
  cause.

Layout figures come from the runs that the table names: the bank's from REL1 (commit d46fba4), the
top's from T21 (flow of commit 2ca28d7 through the route ECO) and W10 (constraints and
configuration of commit 5659230), and the later top trials from the commits that their rows
name. Bench, coverage and mutant figures come from `make ci` on the RTL of commit 43dcd87.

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
review D11). The bank's gate-level
simulation passed in REL1 at d46fba4; the top's has not been run on the new
RTL.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, func and bist | 888.9 ps | bank +8.3 ps setup at SS, +5.9 ps hold at FF; top setup -124.5 ps at SS, hold -38.0 ps at SS and -24.8 ps at FF (**open**) | runs REL1, W10 |
| Setup slack at placement | no worse than -45 ps | bank +5.4 ps by the placement repair of R10; top -41.1 ps on the host credit path, now inside its region | runs R10, T25 |
| Sustained merges | at least 900 per kilocycle | 968 | bench `test=workload`, runs REL1, W10 |
| RTL coverage by the bench | 90% of lines and branches | top 99.7% and 99.6%, bank 100% and 100%; run in CI | `make ci`, runs REL1, W10 |
| Retire rate x verify entries | at most 64 | 7.92 x 8 = 63.36 | bench `test=workload` |
| Readback port to acknowledgment | at most 5 cycles | 5 | bench, top RTL |
| Drain read to media data beat | at most 6 cycles | 3 to 4 | bench, top RTL |
| BIST on all 25 macros | under 30,000 cycles, flags a forced bit | 10,243 cycles, flags bank 2 data SRAM 1 only | bench `test=bist`, `test=bist_fault` |
| Scan chains | at most 700 flops, one level and clock each | bank 16 chains of 511 or 512, top 15 of 464 or 465 on `clk_core` and 1 of 109 on `clk_fab` | [chain maps](doc/) |
| Bank starting utilization | 53% | 52.9% | `make check-floorplan-wcb_bank` |
| Outline at RTL freeze | bank at most 26,670 um2, top at most 174,105 um2 | 26,669 um2 and 174,102 um2 | runs REL1, W10 |
| Channels between banks | at most 12 um | 10.08 um | `make floorplan-wcb_top`, run P9 |
| Keep-out 30 x 30 um, 5 um halo, M1 to M7 | clear | clear at placement | `make check-floorplan-wcb_top` |
| Routing layers | bank M1 to M6, top M1 to M7 | routed on those layers | runs REL1, T21 |
| Detailed route violations | none | 0 at both levels; the bank after its ECO stages, the top at its 20th iteration | runs REL1, T21, W10 |
| GDS and hand-off views | both levels | GDS of both filled levels; SPEF and Liberty at SS, TT and FF with the extracted wires, SDC by mode, netlists, both abstracts, each read back in its stage; the pin order of both levels in `doc/` | runs REL1, W10 |
| Static IR drop | 1.0% bank, 2.0% top | bank 0.83% on VDD, 0.60% on VSS; top 0.906% on VDD and 0.929% on VSS with the new grid on W5's layout; W10 could not count the test wire repeaters' current (see W10b) | runs REL1, I1, W10 |
| Power at sign-off's corner | reported | bank 48.2 mW; top 215.4 mW with the four banks | runs REL1, W10 |
| SLVT share | at most 35% | 1.2% of the cells, on W9's bank and W10's top | run C3 |
| Cells, bank (planned 26,000) | estimate | 39,752 synthesized, 49,939 placed | `make synth`, run REL1 |
| Cells, top (planned 17,000) | estimate | 29,347 synthesized at d46fba4 (28,565 before the gate enable change); 49,412 in W10's final netlist | `make synth`, runs REL1, W10 |
| Sign-off | SIGNOFF PASS at both levels | bank: SIGNOFF PASS with the release bars; top: not signed off | runs REL1, W10 |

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
RTL, the twelve-run bench (all pass, with random values on the idle host
port) with the retire goal met, the mutants of both levels, coverage in CI,
constraints by mode for both levels, and the own checks listed below with
their self-tests. The bank is rebuilt from an empty build folder by the
release run REL1 and signed off with the release bars. At the top, the LVS
short of W5 is gone with a bank abstract whose obstructions cover its whole
outline, the top's levels check reads the signed-off bank's report, and the
top's views (Liberty at three corners, SPEF, SDC, netlist and its own
abstract) are built and read back.

Open, each with a row in [signoff/pending](signoff/pending) where the
sign-off command measures it. The top's last whole run is W10; the runs
named below are trials of single stages since.

- The top's setup (-124.5 ps at SS in W10). The host address paths into the
  credit counters are closed at the tree stage by the host control region
  and by keeping hold repair off the hash nets (T25, T28). The worst paths
  are now ``media_wr_ready`` into the media write data registers' input
  muxes (-78.5 ps at the tree stage, T28). With the register inputs chosen
  for each value of the port first, they read -65.5 ps (T29): the port's
  budget leaves about 300 ps for the logic and the fan-out to 576 registers,
  and synthesis still folds the port into the logic ahead of the fan-out.
- The top's hold (-38.0 ps at SS, -24.8 ps at FF in W10) and slew (23 pins).
  Hold repair now leaves no endpoint short at the tree stage (H1, T28). The
  timing ECO, which repairs both on the extracted wires, has not been read by
  a whole run since W10.
- The top's port skew (65.8 ps at SS against 44.4 ps in W10). With the clock
  wires estimated on M6 the routed tree keeps the tree stage's balance (40
  port registers off the window in T26, 567 in T21). The 40 are late leaves
  that the tree stage, which only delays early leaves, leaves behind; moving
  them up the tree on the routed wires brought the farthest from +71.1 ps to
  +47.1 ps, but the repair that followed broke hold (T27), so it is not in
  the flow.
- The top's IR drop on its current layout has not been measured; with the
  new grid on W5's layout it read 0.906% on VDD and 0.929% on VSS (I1).
- Flat timing across the bank boundary (run X2): every pin group meets setup
  and hold in every mode, but the top's side of four groups uses more than
  its half of the period, which the check counts as a miss.
- Release 1.0: the release run REL1 built and signed off the bank, but its top
  had not reached its whole run when the session's work was landed, and the
  top's RTL and flow have changed since. The design is not signed off.

Mutants that survive the bench (`make ci`, commit 1f81542), with the reason
where one is known: at the top, the BIST's down-element address order (the
SRAM models force a bit on every read, which the up elements already find),
the drain queue's empty flag stuck at 1 (every entry also keeps a SEALED way,
so the buffer never reads empty), a hold-path bit of the readback CRC's stage
register (read only in the cycle after it loads), the early reset term of
``media_wr_seal`` stuck at 0 (drawn since the media write change; the same
edge clears ``media_wr_valid``, and nothing reads the seal flag without it, so
no port shows the difference), and, among the control mutants, bank 3's
write-back FIFO empty flag stuck at 1, which is not yet analysed. In the bank:
a clock gate's clock inverted on one input-queue entry (the entry is never
read on the edge it is written), two tag-stage compare bits, the arbiter's
release flag stuck at 1, the BIST LFSR's update condition and the control
block's idle flag stuck at 1, which no directed case has yet reached. Both
levels meet the mutant bars (top 26 of 30 and 19 of 20 in control logic, bank
27 of 30 and 17 of 20).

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
- `make check-floorplan-wcb_bank` and `signoff run --early` on the placed bank.

Other targets: `make place-LEVEL` (through detailed placement),
`make route-estimate-LEVEL`, `make cts-LEVEL`, `make global-route-LEVEL`,
`make route-LEVEL` (detailed route), `make final-LEVEL` (the route ECO of
the last violations, the timing ECO on the extracted wires with a whole
reroute, the threshold-voltage ECO of the last setup misses, fill and GDS), `make views-LEVEL` (the hand-off views of a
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
runs outside CI and takes several hours. `THREADS` (default 4) sets the threads of each OpenROAD session.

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
