# Whewellite-WCB

Whewellite-WCB is the durable write-combining buffer of one media channel of a
storage-class memory controller. Host writes of 64-byte lines with byte enables
are merged into lines held in four banks, sealed, written to the media with a
seal record, read back and checked against their CRC-32C before the host is
acknowledged. It is implemented in ASAP7 at 1.125 GHz as the top level
`wcb_top` and the partition `wcb_bank`, placed four times from one abstract,
with 25 SRAM macros, memory BIST and full scan.

![Routed and filled top level (release run REL3 at commit 0bdc90b): four bank abstracts beside the 110 um spine, drain-queue SRAM at the north end, corner keep-out at the south-west](runs/wcb_top_final.png)

**Status: the bank is signed off; the top is not, and release 1.0 has not been made.** Both
levels are synthesized at full size, placed, given clock trees, routed without a violation,
filled and streamed to GDS, with hand-off views that are read back in their stage (runs in
[runs/runs.rst](runs/runs.rst)).

- **Bank.** The release run REL2 (`make -j2 signoff THREADS=6 SIGNOFF_FLAGS=--release` in a
  clean checkout with an empty build folder) built the bank with the flow of commit 0fb902d in
  128 minutes with its release run, and its release run at commit a8bca70, whose bank inputs
  are the same, ends in SIGNOFF PASS with the release bars: setup met by 9.3 ps at SS, hold by
  4.7 ps at FF, 0.82% static IR drop, 48.2 mW, no DRC, LVS or route violation, nothing
  pending. The earlier release run REL1 (commit d46fba4) also passed (+8.3 ps, +5.9 ps), and
  so did the bank of the release run REL3 (commit ba41ec2, built at 4 threads: +4.9 ps,
  +4.7 ps), whose release run passed again at commit df070d3 with the same figures.
- **Top.** Not signed off. Its last whole run is the release run REL2 at commit a8bca70
  (`signoff run signoff/wcb_top.toml --release` after the bank's release run at the same
  commit, against that bank). LVS, DRC, power, the grid, gate-level simulation, crossings,
  equivalence, macros, corners, parasitics, routing, levels and the static IR drop (1.18% on
  VDD and 1.30% on VSS against 2.0%) pass. It misses setup by 17.9 ps at SS (37 endpoints, the
  readback input registers behind hold repair's delay cells), hold by 11.4 ps at FF (17
  endpoints) and 1.3 ps at TT (1), the slew limit at 5 pins (up to 339.7 ps at the host data
  ingress registers, at the end of 150 um wires that the timing ECO's resizer judges by its own
  estimate) and the port window at SS (48 of 1,927 port registers more than 44.4 ps from the
  mean, up to -64.8 ps at the host data gate's registers; FF passes).
- **Top stages since REL2.** A late ECO on the routed top (commits 4068bd4, 8c31748 and ab7ece0)
  first puts delay buffers ahead of the clock leaves whose port registers stand early on the
  extracted wires (48 to 0 registers outside the window on REL2's layout, T39), then buffers
  long wires by their extracted slew, mends the last hold misses and routes the level again in
  whole. The routed clock runs up to 40 ps ahead of the tree stage's estimate at the host data
  gate's leaves, and estimates on M5 or M4 come out worse (T38). The top's threshold-voltage ECO
  (ba41ec2) then swaps the cells of the last setup misses to a faster flavour where hold keeps
  3 ps: on T37's layout, which the late ECO of 4068bd4 left at -5.1 ps of setup and +1.0 ps of
  hold at FF, it reads +3.6 ps (T40). Trial T42 ran both on REL2's layout at commit ab7ece0:
  after the late ECO's whole reroute no port register stands outside the window (worst
  -34.8 ps at SS, -28.1 ps at FF), no pin is over the slew limit, hold at FF is at 0.0 ps, and
  setup misses by 6.7 ps at SS, which the threshold-voltage ECO takes to +3.0 ps. The router
  left 9 violations at one spot beside the north edge, where an M5 strap's via stacks cross
  the readback input registers. On T42's final layout the sign-off command's slack and
  electrical groups (`--only slack,clocks,electrical`) find nothing failing but their pending
  rows: setup +3.1 ps at SS, hold +0.3 ps at FF and +12.0 ps at TT, no slew pin over.
- **The route spot's cause.** The band of readback input registers and their hold delay cells
  beside the north edge fills 92 to 105% of its rows (T43's probe), so moving the cells of a
  violation's box into their neighbours moved the violations with them (T43). The late ECO now
  moves logic cells with slack to spare out of every 5 um tile over 85% full before its whole
  route (commits f5ea75d, 3b64997 and 73953cc, after a review of the step, rows D18 and D19).
  With it the whole route of T45 ended with no violation, but the moves of scan enable
  repeaters left 61 pins over the slew limit; T46 keeps untimed and hold-critical cells in
  place, which clears the slew misses and keeps the port window, and ends with setup +0.9 ps
  at SS after the threshold-voltage ECO, hold -2.0 ps at FF on two scan inputs whose clocks
  the route moved, and 1 route violation at the next strap east (3 after two rounds on its
  nets). Sign-off's slack and electrical groups on T46's final layout read setup -0.001 ps at
  SS on one port path (`media_wr_ready`), hold -2.0 ps at FF and -0.5 ps at TT on those two
  scan inputs, and no slew pin over; its clocks group passes (port window and clock slew).
- **Timing after the route.** The top's threshold-voltage ECO now also swaps the register that
  ends a setup miss and gives the paths under the hold margin slower cells, launching register
  first, where setup keeps its margin (commits 9235bb8 and 43c354e, after a review of the stage,
  rows D20 to D25). On T46's late ECO database it reads +3.0 ps of setup at SS and +3.0 ps of hold
  at FF (T47). A whole sign-off run on that final layout (T47) passes every group but routing,
  whose one M3 spacing violation lies in the readback band, and record, whose figures were
  REL2's; slack (+2.2 ps at SS, +2.9 ps at FF), clocks and electrical fail there only on rows
  that the pending list no longer holds. The band is already 71 to 99% full in its top row after
  placement, before hold repair fills it (T48), so its fix belongs to placement and has not been
  run.

Open items that a whole run of the committed flow has shown stand in
[signoff/pending](signoff/pending) with their figure and cause.

Layout figures come from the runs that the table names: the bank's from REL2 (its release run at
commit a8bca70 on the layout that the flow of 0fb902d built), the top's from W11 (commit 6a82b6d),
and the later top trials from the commits that their rows name. The pictures in runs/ of both
levels' final layouts and congestion, and of the top's placement, are drawn from REL3's
layouts at commit 0bdc90b (`make pin-order layout-pictures` in REL3's checkout); the bank's
placement picture is older. Bench and coverage figures come from `make ci` on
commit 1f81542 (`make ci` passed again on commit 742e22c), and the mutant figures from `signoff run
--only bench,coverage,mutants` at both levels on commit 78b3278.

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
review D11). The bank's gate-level simulation passed in REL1 at d46fba4 and in REL2 at a8bca70, and
the top's in W11 on the RTL of 43dcd87; the change of d6e30e5 has had none.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, func and bist | 888.9 ps | bank +9.3 ps setup at SS, +4.7 ps hold at FF; top setup -17.9 ps at SS and hold -11.4 ps at FF in REL2; on T47's final layout (T46's route with the threshold-voltage ECO of 9235bb8) sign-off reads +2.2 ps setup at SS, +2.9 ps hold at FF and +10.7 ps at TT in every mode | runs REL2, T47 |
| Setup slack at placement | no worse than -45 ps | bank +5.4 ps by the placement repair of R10; top -41.1 ps on the host credit path, now inside its region | runs R10, T25 |
| Sustained merges | at least 900 per kilocycle | 968 | bench `test=workload`, runs REL1, W11 |
| RTL coverage by the bench | 90% of lines and branches | top 99.7% and 99.6%, bank 100% and 100%; run in CI | `make ci`, runs REL1, W11 |
| Retire rate x verify entries | at most 64 | 7.92 x 8 = 63.36 | bench `test=workload` |
| Readback port to acknowledgment | at most 5 cycles | 5 | bench, top RTL |
| Drain read to media data beat | at most 6 cycles | 3 to 4 | bench, top RTL |
| BIST on all 25 macros | under 30,000 cycles, flags a forced bit | 10,243 cycles; with bits forced in bank 0's mask, bank 1's tag and bank 2's data SRAM 1, flags those three only | bench `test=bist`, `test=bist_fault` |
| Scan chains | at most 700 flops, one level and clock each | bank 16 chains of 511 or 512, top 15 of 464 or 465 on `clk_core` and 1 of 109 on `clk_fab` | [chain maps](doc/) |
| Bank starting utilization | 53% | 52.9% | `make check-floorplan-wcb_bank` |
| Outline at RTL freeze | bank at most 26,670 um2, top at most 174,105 um2 | 26,669 um2 and 174,102 um2 | runs REL1, W11 |
| Channels between banks | at most 12 um | 10.08 um | `make floorplan-wcb_top`, run P9 |
| Keep-out 30 x 30 um, 5 um halo, M1 to M7 | clear | clear at placement | `make check-floorplan-wcb_top` |
| Routing layers | bank M1 to M6, top M1 to M7 | routed on those layers | runs REL1, W11 |
| Detailed route violations | none | 0 at both levels after their ECO stages (REL2); the late ECO left 9 at one spot beside the north edge in T42, 0 with the band thinned in T45, and 3 in T46, whose thinning keeps hold-critical cells; sign-off's routing group counts 1 on that layout (T47, **open**) | runs REL2, T42, T45, T46, T47 |
| GDS and hand-off views | both levels | GDS of both filled levels; SPEF and Liberty at SS, TT and FF with the extracted wires, SDC by mode, netlists, both abstracts, each read back in its stage; the pin order of both levels in `doc/` | runs REL1, W11 |
| Static IR drop | 1.0% bank, 2.0% top | bank 0.82% on VDD, 0.60% on VSS; top 1.18% on VDD, 1.30% on VSS with the channel rails fed (W11: 7.40% on VDD) | runs REL2, W11 |
| Power at sign-off's corner | reported | bank 48.2 mW; top 224.3 mW with the four banks | run REL2 |
| SLVT share | at most 35% | 1.2% of the cells, on W9's bank and W10's top | run C3 |
| Cells, bank (planned 26,000) | estimate | 39,752 synthesized, 49,880 placed | `make synth`, run REL2 |
| Cells, top (planned 17,000) | estimate | 29,367 synthesized at d6e30e5 (29,240 at 43dcd87); 50,070 instances in W11's final netlist, 7,673 of them tap cells and 5,644 HB4 delay cells | `make synth`, runs T30, W11 |
| Sign-off | SIGNOFF PASS at both levels | bank: SIGNOFF PASS with the release bars; top: SIGNOFF FAIL in REL2 (slack, clocks, electrical), and on T47's layout only routing (1 violation) and record fail besides rows since removed | runs REL2, T47 |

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
and readback ports) with the retire goal met, the mutants of both levels, coverage in CI,
constraints by mode for both levels, and the own checks listed below with
their self-tests. The bank is rebuilt from an empty build folder by the
release runs REL1 and REL2 and signed off with the release bars. At the top, the release run REL2
passes LVS, DRC (on the new grid), power, the grid, gate-level simulation, crossings,
equivalence, macros, corners, parasitics and the constraints, and the top's views (Liberty at three
corners, SPEF, SDC, netlist and its own abstract) are built and read back.

Open. The top's last whole run of the committed flow is REL2; the runs named
below are trials of single stages since, on REL2's layout.

- Timing, slew and the port window of the top, which REL2 missed (setup
  -17.9 ps at SS, hold -11.4 ps at FF, 5 pins over the slew limit, 48 port
  registers outside the window), pass sign-off's groups on T47's final layout:
  setup +2.2 ps at SS, hold +2.9 ps at FF, no slew pin over, every port
  register inside 44.4 ps. The late ECO (port window, slew, hold, tile
  thinning, whole route) and the threshold-voltage ECO with its hold step
  made that layout from REL2's, so these rows are gone from the pending list.
  They stand on trials of single stages until a whole run of the committed
  flow reads them.
- Route violations after the late ECO's whole route, at the M5 core straps'
  via stacks where they cross the readback input band beside the north edge
  (x = 248.7 um in T37 and T42, 259.5 um in T46). Thinning the band's tiles
  before the route routed T45 clean; with the hold-critical cells kept in
  place (T46) one violation stays, which sign-off's routing group counts on
  T47's layout. The band's top row is already 71 to 99% full after placement
  (T48), so a density limit or padding for the readback input registers at
  placement, judged at the clock tree and global route, is the next attempt;
  it has not been run. The rounds that routed the leftover nets again made
  more violations every time (T37, T42, T46), and the late ECO no longer runs
  them.
- Two gates of the media write drive nothing: synthesis kept the nets
  ``line_if_ready`` and ``line_if_waiting`` as asked but copied their logic
  into their one reader (T34's views). Their keep can go in the next RTL
  change.
- Flat timing across the bank boundary on W11's layouts (run X3) fails in 10
  pin groups, among them the setup of the bank's BIST, drain queue, ingress
  and reset inputs and of its drain outputs at SS; the check's table beyond
  its summary line was not kept, so which of them miss slack and which only
  overrun the top's half of the period is not recorded (X2 on W10's layouts
  met slack in every group and overran four budgets).
- Release 1.0 is not made, and the design is not signed off. The release run
  REL2 (commit a8bca70, from a clean checkout and an empty build folder) signed
  off the bank and ended in SIGNOFF FAIL at the top (slack, clocks,
  electrical). The release run REL3 began at commit ba41ec2 in a clean
  checkout and was resumed at later commits, with make redoing only the
  stages whose inputs changed; its last build is at commit 0bdc90b. Its
  bank's release run ends in SIGNOFF PASS there (+4.9 ps setup at SS, +4.7 ps
  hold at FF). Its top was routed, and its late ECO's whole route ended with
  no violation; after the threshold-voltage ECO the flow's timer reads setup
  +3.1 ps at SS, hold +3.6 ps at FF, every port register inside the window,
  and one pin 1.6 ps over the slew limit (`u_host_if.ing_data[282]` D), which
  the slew step of commit 9e3daf5 clears on the same database (T49). The
  top's release run did not start: `make signoff SIGNOFF_FLAGS="--release
  --record"` asked for both, which the sign-off command refuses ("CI and
  releases compare figures with the record; write it in a run of your own").
  The own checks that followed pass on REL3's final layouts at both levels
  (scan shift through every chain, X propagation, SRAM slack, SLVT share, the
  maps), but flat timing could not run without the top's sign-off run. A
  whole run of the top with `--record` on REL3's layout passes every group
  that had ended at landing (slack, clocks, LVS, DRC, IR drop, power and the
  rest) but electrical, which fails on that one slew pin (321.6 ps); its
  routing group, record and flat timing had not ended
  ([runs/runs.rst](runs/runs.rst), REL3 resumed). Two procedures that the clock tree stage also reads were mended on
  the way (a pin look-up and a hold-mend cost), and the stages built before
  them were marked up to date rather than run again, with the reason in
  runs/runs.rst (REL3 resumed).

Commit 78b3278 answers five of the surviving mutants with stronger bench runs
(`bist_fault` now forces a bit in three macros of three banks, and `core_reset`,
`same_line`, `conflict` and the sweep walk of `drain_all` check more). With it,
`signoff run --only bench,coverage,mutants` catches 28 of 30 mutants and 19 of
20 in control logic at the top (was 26 and 19), and 29 of 30 and 18 of 20 in the
bank (was 27 and 17). The six that survive change no port that the bench can
reach, as far as the RTL has been worked through by hand (none has a proof):

| Level | Mutant | Why no port shows it |
|---|---|---|
| top | drain queue `empty` stuck at 1 | read only through `buffer_idle`, which also needs every bank's flush-empty flag, and a bank holds a live way for every entry in the queue |
| top | hold-path bit 46 of the readback CRC's stage register | the stage register holds a value only in cycles where `crc_valid` is low, and the one flop that reads it then is read only with `release_valid`, also low |
| top | bank 3's write-back FIFO `fifo_empty` stuck at 1 | read only through the bank's `idle`, and the bank counts the way of every FIFO entry as live until the entry has left |
| bank | clock inverted on input-queue entry 0's gate | the entry loads the same data half a cycle early, and nothing selects it on the following edge |
| bank | arbiter's `release_written` stuck at 1 | a waiting merge retries without a release and waits again, which only takes slots; the specification sets no cycle count for a sweep that would show it |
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
- `make check-floorplan-wcb_bank` and `signoff run --early` on the placed bank.

Other targets: `make place-LEVEL` (through detailed placement),
`make route-estimate-LEVEL`, `make cts-LEVEL`, `make global-route-LEVEL`,
`make route-LEVEL` (detailed route), `make final-LEVEL` (the route ECO of
the last violations, the timing ECO on the extracted wires with a whole
reroute, at the top a late ECO that delays the clock leaves of early port registers, buffers
long wires by their extracted slew, mends the last hold and setup misses and moves logic cells
with slack to spare out of the fullest tiles, with another whole reroute, the threshold-voltage ECO of the last setup misses, at the top with a hold check, fill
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
