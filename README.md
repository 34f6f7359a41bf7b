# Whewellite-WCB

Whewellite-WCB is the durable write-combining buffer of one media channel of a
storage-class memory controller. Host writes of 64-byte lines with byte enables
are merged into lines held in four banks, sealed, written to the media with a
seal record, read back and checked against their CRC-32C before the host is
acknowledged. It is implemented in ASAP7 at 1.125 GHz as the top level
`wcb_top` and the partition `wcb_bank`, placed four times from one abstract,
with 25 SRAM macros, memory BIST and full scan.

![Routed and filled top level (run T21): four bank abstracts beside the 110 um spine, drain-queue SRAM at the north end, corner keep-out at the south-west](runs/wcb_top_final.png)

**Status: the bank is signed off; the top is not.** Both levels are synthesized at full size, placed,
given clock trees, routed without a violation, filled and streamed to GDS,
with hand-off views that are read back in their stage (runs in [runs/runs.rst](runs/runs.rst)).

- **Bank.** Rebuilt from an empty build folder by `make signoff-wcb_bank` at commit 0eb5d0a, its
  whole run ends in SIGNOFF PASS (run W9): setup met by 5.5 ps at SS, hold by 4.5 ps at FF,
  0.82% static IR drop, no DRC, LVS or route violation.
- **Top.** Its clock is now built as a structure (clock gates cloned among their registers, early
  leaves delayed, each bank on a tap measured at SS and FF), its scan and test wires run along
  the strips with repeaters, its grid has a strap of each rail beside every bank's centre line,
  and the bank abstract covers the whole outline. Routed from that (run T21) and read by the
  whole run W10, it passes routing, DRC, LVS (the short of W5 is gone), power, equivalence,
  gate-level simulation, structure and the constraint checks. It misses setup by 124.5 ps at SS
  on the host address paths into the credit counters (25 endpoints, W5: 196.6 ps and 235),
  hold by 38.0 ps at SS and 24.8 ps at FF (the timing ECO, which repairs hold, stopped on an
  error and was not run), the port skew at SS (65.8 ps against 44.4 ps, W5: 79.3 ps) and TT,
  and the slew limit at 23 pins (up to 418 ps). The grid, IR and crossing checks of W10
  could not count 389 test wire repeaters whose supply pins were left on no net and found 64
  scan inputs without a crossing entry; with both mended, the partial run W10b passes the grid,
  crossing, power and LVS checks. Each miss stands in [signoff/pending](signoff/pending) with its
  figure and cause.

Layout figures come from the runs that the table names: the bank's from W9 (flow of commit
0eb5d0a), the top's from T21 (flow of commit 2ca28d7 through the route ECO) and W10 (constraints
and configuration of commit 5659230). Bench, coverage and mutant figures come from the RTL of
commit e4c8623.

## RTL freeze

The RTL was frozen at commit e4c8623, the last change that the bench's retire
goal called for (a drain read now passes a same-bank release in the top's
request FIFO). A later RTL change needs a reason from a report, a review or a
failing test, named in its commit message. One change has been made since, in
two steps: commits 0f1bb97 and the release commit take the enables of the
top's host data and media beat clock gates off the ports, because W10's timing
report showed both gates' setup missed (85.7 ps and 55.2 ps at SS) by a port
budget that leaves no room for the wire to a gate ahead of 600 registers. The
design review of the change (D5) found that the first step still left
``media_wr_ready`` in the media beat gate's enable through the line capture. The bench passes all 16 items on that RTL,
now with random values on the idle host port (runs B1 and B2 in the runs
record; the gate-level simulation of B1 read netlists of the earlier RTL, and
the release run simulates the new ones).

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, func and bist | 888.9 ps | bank +5.5 ps setup at SS, +4.5 ps hold at FF; top setup -124.5 ps at SS, hold -38.0 ps at SS and -24.8 ps at FF (**open**) | runs W9, W10 |
| Setup slack at placement | no worse than -45 ps | bank +5.4 ps by the placement repair of R10; top -54.3 ps on the host credit path after the placement repair (**open**) | runs R10, T21 |
| Sustained merges | at least 900 per kilocycle | 968 | bench `test=workload`, runs W9, W10 |
| RTL coverage by the bench | 90% of lines and branches | top 99.7% and 99.6%, bank 100% and 100%; run in CI | `make ci`, runs W9, W10 |
| Retire rate x verify entries | at most 64 | 7.92 x 8 = 63.36 | bench `test=workload` |
| Readback port to acknowledgment | at most 5 cycles | 5 | bench, top RTL |
| Drain read to media data beat | at most 6 cycles | 3 to 4 | bench, top RTL |
| BIST on all 25 macros | under 30,000 cycles, flags a forced bit | 10,243 cycles, flags bank 2 data SRAM 1 only | bench `test=bist`, `test=bist_fault` |
| Scan chains | at most 700 flops, one level and clock each | bank 16 chains of 511 or 512, top 15 of 464 or 465 on `clk_core` and 1 of 109 on `clk_fab` | [chain maps](doc/) |
| Bank starting utilization | 53% | 52.9% | `make check-floorplan-wcb_bank` |
| Outline at RTL freeze | bank at most 26,670 um2, top at most 174,105 um2 | 26,669 um2 and 174,102 um2 | runs W9, W10 |
| Channels between banks | at most 12 um | 10.08 um | `make floorplan-wcb_top`, run P9 |
| Keep-out 30 x 30 um, 5 um halo, M1 to M7 | clear | clear at placement | `make check-floorplan-wcb_top` |
| Routing layers | bank M1 to M6, top M1 to M7 | routed on those layers | runs W9, T21 |
| Detailed route violations | none | 0 at both levels; the bank after its ECO stages, the top at its 20th iteration | runs W9, T21, W10 |
| GDS and hand-off views | both levels | GDS of both filled levels; SPEF and Liberty at SS, TT and FF with the extracted wires, SDC by mode, netlists, both abstracts, each read back in its stage; the pin order of both levels in `doc/` | runs W9, W10 |
| Static IR drop | 1.0% bank, 2.0% top | bank 0.82%; top 0.906% on VDD and 0.929% on VSS with the new grid on W5's layout; W10 could not count the test wire repeaters' current (see W10b) | runs W9, I1, W10 |
| Power at sign-off's corner | reported | bank 47.7 mW; top 215.4 mW with the four banks | runs W9, W10 |
| SLVT share | at most 35% | bank 19 SLVT cells from its threshold-voltage ECO; see the own checks | runs W9, C3 |
| Cells, bank (planned 26,000) | estimate | 39,752 synthesized, 49,872 placed | `make synth`, run W9 |
| Cells, top (planned 17,000) | estimate | 28,565 synthesized, 49,412 in the final netlist | `make synth`, run W10 |
| Sign-off | SIGNOFF PASS at both levels | bank: SIGNOFF PASS; top: not signed off | runs W9, W10 |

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
RTL and its freeze, the twelve-run bench (all pass) with the retire goal met,
the mutants of both levels, coverage in CI, constraints by mode for both
levels, and the own checks listed below with their self-tests. The bank is
rebuilt by `make signoff-wcb_bank` from an empty build folder and signed off
(run W9). At the top, the LVS short of W5 is gone with a bank abstract whose
obstructions cover its whole outline, the top's levels check reads the
signed-off bank's report, and the top's views (Liberty at three corners, SPEF,
SDC, netlist and its own abstract) are built and read back.

Open, each with a row in [signoff/pending](signoff/pending) where the
sign-off command measures it:

- The top's setup on the host address paths into the credit counters
  (-124.5 ps at SS, 25 endpoints, run W10). The path holds 528 ps of logic
  from the port through the bank hash and the credit select against a 355 ps
  outside budget, and its capture registers sit 46 ps ahead of the register
  mean.
- The top's hold (-38.0 ps at SS, -24.8 ps at FF) and slew (23 pins up to
  418 ps): the top's timing ECO, which repairs both, stopped on a repeater
  kept from repair (RSZ-3006) and, in a trial, on resized cells in
  legalization (DPL-0033). Both are mended in the flow, and the ECO has not
  yet run to its end on the top.
- The top's port skew (65.8 ps at SS against 44.4 ps, W5: 79.3 ps). The
  structured tree of T21 left no port register outside the window before
  repair, but the repair and legalization after the bank taps moved the
  media write and host data leaves late.
- The gating checks of the top's largest clock gates, whose enables come
  from ports (design review D2): two changes to the gates' bands made them
  worse and were taken back (runs T22, T23).
- Bank 0 and 1 registers stand up to 28 ps late against the top's register
  mean at FF, beyond the 25 ps aim, because their long tap wires run
  relatively slower at FF than the tree's cells (run T21).
- Flat timing across the bank boundary (run X2): every pin group now meets
  setup and hold in every mode (worst +46.1 ps setup, +4.5 ps hold), but the
  top's side of four groups (merge, BIST and reset inputs, drain outputs)
  uses more than its half of the period, which the check counts as a miss.
  The other own checks pass on the final layouts (run C3).
- The top's GDS and views are of T21 without its timing ECO; the release
  run (`make signoff` from a clean checkout, then `--release`) has not been
  made, so the design is not signed off.

Mutants that survive the bench (`make ci`, commit 5808598), with the reason
where one is known: at the top, the BIST's down-element address order (the
SRAM models force a bit on every read, which the up elements already find),
the drain queue's empty flag stuck at 1 (every entry also keeps a SEALED way,
so the buffer never reads empty), a hold-path bit of the readback CRC's stage
register (read only in the cycle after it loads) and, among the control
mutants, bank 3's write-back FIFO empty flag stuck at 1, which is not yet
analysed. In the bank: a clock gate's clock inverted on one input-queue entry
(the entry is never read on the edge it is written), two tag-stage compare
bits, the arbiter's release flag stuck at 1, the BIST LFSR's update condition
and the control block's idle flag stuck at 1, which no directed case has yet
reached. Both levels meet the
mutant bars (top 27 of 30 and 19 of 20 in control logic, bank 27 of 30 and 17
of 20).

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
