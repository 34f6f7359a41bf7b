# Floorplan, power grid, scan and placement

PNR_SCRIPTS := flow/scripts
OPENROAD ?= openroad
PYTHON ?= $(or $(PYTHON_EXE),python3)
THREADS ?= 4
PNR_LEVELS := wcb_bank wcb_top

# Floorplan
wcb_bank_UTILIZATION := 0.53
# A fixed bank width in um (0.432 um steps plus 0.108) replaces the width that the utilization
# gives. Empty sizes the bank at 53% of the netlist's area. 154.332 is release 1.0's outline.
wcb_bank_WIDTH ?=
BANK_HEIGHT := 172.8
DATA_CHANNEL := 25
MACRO_ROW_HALO := 2
MIN_TAPPED_ROW := 14
EDGE_BAND := 15
# The spine was planned at 70 um for 17,000 top cells. The top synthesizes to about 33,000 cells,
# which placed at 72% of the free area and left no room for the clock tree's hold buffers, so it
# is 110 um wide.
SPINE_WIDTH := 110
COLUMN_CHANNEL := 10
SOUTH_STRIP := 40
NORTH_STRIP := 20
KEEPOUT := 30
KEEPOUT_HALO := 5

# Pins
CONTROL_BAND := 20

# Setup slack on the global guides that the detailed route stage expects, 5% of the period. A level
# below it is routed all the same and make signoff fails on the miss; ROUTE_FLOOR_STOP=1 stops the
# stage there instead, for trial runs that should not spend a detailed route on such a level.
wcb_bank_ROUTE_SETUP_FLOOR := -45
wcb_top_ROUTE_SETUP_FLOOR := -45
ROUTE_FLOOR_STOP ?= 0

# The bank's detailed route stops after 30 iterations and leaves the rest to the ECO stage. Its
# first whole route reached 21 violations in 17 iterations and 10 in 35, then spent over an hour in
# stubborn-tile iterations.
wcb_bank_ROUTE_ITERATIONS := 30
# The top's as well: T35's route was down to one violation at its 28th iteration and kept it for
# the next 17 and more, one of them 22 minutes long. The route ECO stage routes such nets again.
wcb_top_ROUTE_ITERATIONS := 30
# The whole reroute of the timing ECO is capped too. At the top the late ECO routes the level again
# in whole, so the timing ECO's wires serve only the extraction that the late ECO reads; REL3's ran
# 46 iterations and more at 2 violations in the readback band.
wcb_bank_ECO_ROUTE_ITERATIONS := $(wcb_bank_ROUTE_ITERATIONS)
wcb_top_ECO_ROUTE_ITERATIONS := $(wcb_top_ROUTE_ITERATIONS)

# Longest wire between buffers in the placement's repair, in um, where a level sets one
wcb_top_MAX_WIRE_LENGTH := 150

# Placement
wcb_bank_MAX_LAYER := M6
wcb_top_MAX_LAYER := M7
PLACE_DENSITY := 0.60
CELL_PAD := 1

# Scan. The top's constraints time scan_in[73] and scan_out[73] against clk_fab.
CHAIN_LIMIT := 700
wcb_top_SCAN_PORTS := clk_fab=73

# Bank views for the top. The top is floorplanned and placed against the placed bank's abstract and
# early timing view, and its tree and routing are built against the finished bank's views.
BANK_LEF := build/wcb_bank/wcb_bank.lef
BANK_EARLY_LIB := build/wcb_bank/early/wcb_bank_SS.lib
BANK_LIB := build/wcb_bank/views/wcb_bank_SS.lib
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift bist

export BANK_HEIGHT DATA_CHANNEL MACRO_ROW_HALO MIN_TAPPED_ROW EDGE_BAND SPINE_WIDTH
export COLUMN_CHANNEL SOUTH_STRIP NORTH_STRIP KEEPOUT KEEPOUT_HALO CONTROL_BAND
export PLACE_DENSITY CELL_PAD CHAIN_LIMIT BANK_LEF BANK_LIB

# Layer whose resistance and capacitance estimate the clock wires before routing. The top's
# routed clock of T21 ran 10% faster than its tree stage's estimate on M5, and the registers'
# offsets from their mean moved by 17.4 ps (standard deviation, up to 46.9 ps); estimated on M6, the
# same tree came within 7.9 ps of the routed mean and 11.7 ps of the offsets (up to 23.3 ps).
wcb_bank_CLOCK_RC_LAYER := M5
wcb_top_CLOCK_RC_LAYER := M6

# Per-level environment of every stage
pnr_env = set -o pipefail; mkdir -p build/$(1)/logs build/$(1)/reports; \
  LEVEL=$(1) FLOW_SCRIPTS=$(PNR_SCRIPTS) CORNER=$(or $(2),SS) MAX_LAYER=$($(1)_MAX_LAYER) THREADS=$(call layout_threads,$@) \
  CLOCK_RC_LAYER=$($(1)_CLOCK_RC_LAYER) \
  UTILIZATION=$($(1)_UTILIZATION) CORE_HEIGHT=$(BANK_HEIGHT) BANK_WIDTH=$(wcb_bank_WIDTH)

# Thread count of each layout stage, that of the runs whose figures the project records, whatever
# THREADS says. The top's global placement and the bank's global route came out the same at 4
# threads as at 7 and 6 (REL8), but the other stages were not compared, and a stage repeats its
# figures exactly at one count on one machine. Another machine can still differ at the same count
# (REL8's bank global route against REL7's). THREADS sets the sign-off command's jobs and the
# views' read-back.
wcb_bank_LAYOUT_THREADS := 6
wcb_top_PLACE_STAGES := floorplan pdn global_place scan scan_chains placed place_func place_bist route_estimate
wcb_top_PLACE_THREADS := 7
wcb_top_CTS_THREADS := 8
wcb_top_LAYOUT_THREADS := 14
# Level and stage of a target such as build/wcb_top/cts.odb or build/wcb_top/reports/place_func.rpt
target_level = $(word 2,$(subst /, ,$(1)))
target_stage = $(basename $(notdir $(1)))
layout_threads = $(strip $(if $(filter wcb_top,$(call target_level,$(1))), \
  $(if $(filter $(wcb_top_PLACE_STAGES),$(call target_stage,$(1))),$(wcb_top_PLACE_THREADS), \
  $(if $(filter cts,$(call target_stage,$(1))),$(wcb_top_CTS_THREADS),$(wcb_top_LAYOUT_THREADS))), \
  $(wcb_bank_LAYOUT_THREADS)))
openroad_tcl = $(OPENROAD) -no_init -no_splash -exit -threads $(call layout_threads,$@)
openroad_python = $(OPENROAD) -python -no_splash -exit -threads $(call layout_threads,$@)

.PHONY: $(foreach stage,floorplan pdn place route-estimate check-floorplan cts global-route route final views,$(PNR_LEVELS:%=$(stage)-%)) \
  bank-abstract layout-pictures

# Keep every stage's database for the next run and for inspection
.NOTINTERMEDIATE: build/%/floorplan.odb build/%/pdn.odb build/%/global_place.odb build/%/scan.odb \
  build/%/placed.odb build/%/scan_chains.txt build/%/reports/route_estimate.rpt build/%/cts.odb \
  build/%/global_route.odb build/%/routed.odb build/%/eco.odb build/%/timing_eco.odb build/wcb_top/budget_eco.odb build/wcb_top/late_eco.odb build/wcb_top/split_eco.odb build/%/vt_eco.odb build/%/final.odb build/%/final.def build/%/final.v build/%/views/done

$(PNR_LEVELS:%=floorplan-%): floorplan-%: build/%/floorplan.odb
$(PNR_LEVELS:%=pdn-%): pdn-%: build/%/pdn.odb
$(PNR_LEVELS:%=place-%): place-%: build/%/placed.odb build/%/reports/place_func.rpt

# Outline, tracks and macros
build/%/floorplan.odb: build/%/synth.v $(PNR_SCRIPTS)/libraries.tcl $(PNR_SCRIPTS)/floorplan.tcl \
    $(PNR_SCRIPTS)/tracks.tcl $(PNR_SCRIPTS)/macros.py
	$(call pnr_env,$*) NETLIST=$< OUTPUT=build/$*/outline.odb \
	  $(openroad_tcl) -log build/$*/logs/floorplan.log $(PNR_SCRIPTS)/floorplan.tcl
	$(call pnr_env,$*) INPUT=build/$*/outline.odb OUTPUT=$@ \
	  $(openroad_python) $(PNR_SCRIPTS)/macros.py 2>&1 | tee build/$*/logs/macros.log

build/wcb_top/floorplan.odb: $(BANK_LEF) $(BANK_EARLY_LIB)

# The top's placement stages read the bank's early view, and its tree and route stages the
# finished bank's view. With wcb_top_BUDGET_VIEW = 1 the placement stages read the budget view made
# from it (below), so that their repairs keep the top's side of a bank pin inside the share that the
# bank was signed off with, and wcb_top_ROUTE_BUDGET_VIEW = 1 does the same for the tree and route
# stages. The ECOs after the route read the real views. With both on, REL4's tree stage read
# -150.9 ps from the drain outputs to the media write registers, where the budget leaves the top
# 217 ps for 367 ps of logic and wire, so the tree and route stages read the real view.
wcb_top_BUDGET_VIEW ?= 1
wcb_top_ROUTE_BUDGET_VIEW ?= 0
budget_view_on = $(filter 1,$(wcb_top_BUDGET_VIEW))
route_budget_view_on = $(filter 1,$(wcb_top_ROUTE_BUDGET_VIEW))
TOP_PLACE_TARGETS := $(addprefix build/wcb_top/,floorplan.odb pdn.odb global_place.odb scan.odb placed.odb \
  reports/place_func.rpt reports/route_estimate.rpt)
$(TOP_PLACE_TARGETS): BANK_LIB = $(if $(budget_view_on),build/wcb_top/budget/early/wcb_bank_SS.lib,$(BANK_EARLY_LIB))
$(TOP_PLACE_TARGETS): $(if $(budget_view_on),build/wcb_top/budget/early/wcb_bank_SS.lib)
TOP_ROUTE_TARGETS := $(addprefix build/wcb_top/,cts.odb global_route.odb routed.odb)
$(TOP_ROUTE_TARGETS): BANK_LIB = $(if $(route_budget_view_on),build/wcb_top/budget/wcb_bank_SS.lib,build/wcb_bank/views/wcb_bank_SS.lib)
$(TOP_ROUTE_TARGETS): $(if $(route_budget_view_on),build/wcb_top/budget/wcb_bank_SS.lib)

# Taps, power grid and pins
build/%/pdn.odb: build/%/floorplan.odb $(PNR_SCRIPTS)/pdn.tcl $(PNR_SCRIPTS)/grid_%.tcl \
    $(PNR_SCRIPTS)/pins.py
	$(call pnr_env,$*) INPUT=$< OUTPUT=build/$*/grid.odb \
	  $(openroad_tcl) -log build/$*/logs/pdn.log $(PNR_SCRIPTS)/pdn.tcl
	$(call pnr_env,$*) INPUT=build/$*/grid.odb OUTPUT=$@ \
	  $(openroad_python) $(PNR_SCRIPTS)/pins.py 2>&1 | tee build/$*/logs/pins.log

# Global placement. The top keeps its host credit control beside the host pins and its seal
# collector beside the drain queue SRAM.
wcb_top_PLACE_REGIONS := $(PNR_SCRIPTS)/host_control.tcl $(PNR_SCRIPTS)/seal_collect.tcl
build/wcb_top/global_place.odb: $(wcb_top_PLACE_REGIONS)
build/%/global_place.odb: build/%/pdn.odb flow/sdc/%_func.sdc flow/sdc/%.sdc $(PNR_SCRIPTS)/global_place.tcl \
    $(PNR_SCRIPTS)/libraries.tcl $(PNR_SCRIPTS)/flow_constraints.tcl
	$(call pnr_env,$*) INPUT=$< SDC=flow/sdc/$*_func.sdc OUTPUT=$@ PLACE_REGIONS="$($*_PLACE_REGIONS)" \
	  $(openroad_tcl) -log build/$*/logs/global_place.log $(PNR_SCRIPTS)/global_place.tcl
	@! grep -E "^\[WARNING STA-[0-9]+\] .* not found" build/$*/logs/global_place.log \
	  || { echo "global place: a constraint of flow/sdc/$*_func.sdc matches nothing"; rm -f $@; exit 1; }

# Scan swap and stitch by location
build/%/scan.odb build/%/scan_chains.txt: build/%/global_place.odb $(PNR_SCRIPTS)/scan.py
	$(call pnr_env,$*) INPUT=$< OUTPUT=build/$*/scan.odb CHAIN_MAP=build/$*/scan_chains.txt SCAN_PORTS="$($*_SCAN_PORTS)" \
	  CHAIN_ORDER=build/$*/scan_order.txt \
	  $(openroad_python) $(PNR_SCRIPTS)/scan.py 2>&1 | tee build/$*/logs/scan.log

# Port buffers, repair and detailed placement
build/%/placed.odb: build/%/scan.odb flow/sdc/%_func.sdc flow/sdc/%.sdc $(PNR_SCRIPTS)/detail_place.tcl \
    $(PNR_SCRIPTS)/libraries.tcl $(PNR_SCRIPTS)/flow_constraints.tcl
	$(call pnr_env,$*) INPUT=$< SDC=flow/sdc/$*_func.sdc OUTPUT=$@ MAX_WIRE_LENGTH=$($*_MAX_WIRE_LENGTH) \
	  $(openroad_tcl) -log build/$*/logs/detail_place.log $(PNR_SCRIPTS)/detail_place.tcl

# The top's scan and test wires get repeaters along the strips and channels in its placement stage
build/wcb_top/placed.odb: $(PNR_SCRIPTS)/test_wires.tcl

# Placed timing at the slow corner, one mode a session
build/%/reports/place_func.rpt build/%/reports/place_bist.rpt: build/%/placed.odb \
    flow/sdc/%_func.sdc flow/sdc/%_bist.sdc $(PNR_SCRIPTS)/report_place.tcl $(PNR_SCRIPTS)/libraries.tcl
	for mode in func bist; do \
	  $(call pnr_env,$*) INPUT=$< MODE=$$mode SDC=flow/sdc/$*_$$mode.sdc \
	    REPORT=build/$*/reports/place_$$mode.rpt \
	    $(openroad_tcl) -log build/$*/logs/report_place_$$mode.log $(PNR_SCRIPTS)/report_place.tcl \
	    || exit 1; \
	done

# Clock tree, routing and final views, each stage timed at the slow and fast corners
$(PNR_LEVELS:%=cts-%): cts-%: build/%/cts.odb
$(PNR_LEVELS:%=global-route-%): global-route-%: build/%/global_route.odb
$(PNR_LEVELS:%=route-%): route-%: build/%/routed.odb
$(PNR_LEVELS:%=final-%): final-%: build/%/final.gds

STAGE_SCRIPTS := $(PNR_SCRIPTS)/corners.tcl $(PNR_SCRIPTS)/flow_constraints.tcl $(PNR_SCRIPTS)/stage_report.tcl

# Clock tree, with setup and hold repaired, and at the top the latency of its registers at both corners
wcb_top_GATE_SPAN := 60
# and clocks at most this many registers. At T21's tree stage the host data gates held 152
# registers each and stood on the register mean, while the media beat gates held 203 and their
# registers came out up to 51 ps late, against the 44.4 ps that port registers may stand off it.
wcb_top_GATE_REGISTERS := 160
build/%/cts.odb: build/%/placed.odb flow/sdc/%_func.sdc flow/sdc/%.sdc $(PNR_SCRIPTS)/cts.tcl $(PNR_SCRIPTS)/eco_common.tcl $(STAGE_SCRIPTS)
	$(call pnr_env,$*) INPUT=$< SDC=flow/sdc/$*_func.sdc OUTPUT=$@ STAGE=cts REPORT=build/$*/reports/cts.rpt \
	  GATE_SPAN=$($*_GATE_SPAN) GATE_REGISTERS=$($*_GATE_REGISTERS) $(openroad_tcl) -log build/$*/logs/cts.log $(PNR_SCRIPTS)/cts.tcl
	$(if $(filter wcb_top,$*),for corner in SS FF; do \
	  $(call pnr_env,$*,$$corner) INPUT=$@ SDC=flow/sdc/$*_func.sdc REPORT=build/$*/reports/clock_$$corner.rpt \
	    BANK_LIB=build/wcb_bank/views/wcb_bank_$$corner.lib \
	    $(openroad_tcl) -log build/$*/logs/clock_$$corner.log $(PNR_SCRIPTS)/clock_report.tcl || { rm -f $@; exit 1; }; \
	done)

build/wcb_top/cts.odb: $(PNR_SCRIPTS)/bank_clocks.tcl $(PNR_SCRIPTS)/clock_gates.tcl $(PNR_SCRIPTS)/clock_balance.tcl $(PNR_SCRIPTS)/clock_report.tcl

# Global route and repair on its parasitics, then a whole route of the repaired placement. The
# router stops on overflow.
build/%/global_route.odb: build/%/cts.odb flow/sdc/%_func.sdc flow/sdc/%.sdc $(PNR_SCRIPTS)/route.tcl \
    $(PNR_SCRIPTS)/reroute.tcl \
    $(STAGE_SCRIPTS)
	$(call pnr_env,$*) INPUT=$< SDC=flow/sdc/$*_func.sdc OUTPUT=build/$*/global_route_repaired.odb \
	  CONGESTION=build/$*/reports/congestion_route.rpt \
	  $(openroad_tcl) -log build/$*/logs/global_route.log $(PNR_SCRIPTS)/route.tcl
	$(call pnr_env,$*) INPUT=build/$*/global_route_repaired.odb SDC=flow/sdc/$*_func.sdc OUTPUT=$@ \
	  STAGE="global route" REPORT=build/$*/reports/global_route.rpt CONGESTION=build/$*/reports/congestion_route.rpt \
	  $(openroad_tcl) -log build/$*/logs/reroute.log $(PNR_SCRIPTS)/reroute.tcl

# Last repair on the guides and detailed route, with the stage's timing on extracted parasitics
build/%/routed.odb: build/%/global_route.odb flow/sdc/%_func.sdc flow/sdc/%.sdc $(PNR_SCRIPTS)/detail_route.tcl \
    $(STAGE_SCRIPTS)
	$(call pnr_env,$*) INPUT=$< SDC=flow/sdc/$*_func.sdc OUTPUT=$@ STAGE=route REPORT=build/$*/reports/route.rpt \
	  ROUTE_SETUP_FLOOR=$($*_ROUTE_SETUP_FLOOR) ROUTE_FLOOR_STOP=$(ROUTE_FLOOR_STOP) \
	  FLOOR_MISS=build/$*/reports/route_floor.miss ROUTE_ITERATIONS=$($*_ROUTE_ITERATIONS) \
	  DRC_REPORT=build/$*/reports/route_drc.rpt CONGESTION=build/$*/reports/congestion_detail_route.rpt \
	  $(openroad_tcl) -log build/$*/logs/detail_route.log $(PNR_SCRIPTS)/detail_route.tcl

# ECO of the violations that the detailed route left: their nets' wires are taken up and routed
# again, for a few iterations
ECO_ITERATIONS := 4
build/%/eco.odb: build/%/routed.odb $(PNR_SCRIPTS)/eco_route.tcl $(PNR_SCRIPTS)/eco_common.tcl $(PNR_SCRIPTS)/libraries.tcl
	$(call pnr_env,$*) INPUT=$< OUTPUT=$@ DRC_IN=build/$*/reports/route_drc.rpt DRC_REPORT=build/$*/reports/eco_drc.rpt \
	  ECO_ITERATIONS=$(ECO_ITERATIONS) \
	  $(openroad_tcl) -log build/$*/logs/eco_route.log $(PNR_SCRIPTS)/eco_route.tcl

# Timing ECO on the extracted wires: slew, capacitance and hold everywhere, with new buffers only,
# and setup where a level asks for it, then a whole route of the repaired level, and at the top the
# latency of its registers on the new route's wires at SS and FF. The bank's first clean route
# missed the slew limit on one select net (59 pins, up to 381 ps against 320) and hold at FF by
# 1.5 ps at two SRAM data pins.
wcb_bank_ECO_SETUP := 1
wcb_top_ECO_SETUP := 0
# The whole route after the repair took 5 ps of hold margin down to 0.4 ps at FF on the bank
ECO_HOLD_MARGIN := 10
build/%/timing_eco.odb: build/%/eco.odb flow/sdc/%_func.sdc flow/sdc/%.sdc $(PNR_SCRIPTS)/timing_eco.tcl \
    $(PNR_SCRIPTS)/eco_common.tcl $(STAGE_SCRIPTS)
	$(call pnr_env,$*) INPUT=$< SDC=flow/sdc/$*_func.sdc OUTPUT=$@ DRC_REPORT=build/$*/reports/timing_eco_drc.rpt \
	  ECO_SETUP=$($*_ECO_SETUP) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ROUTE_ITERATIONS=$($*_ECO_ROUTE_ITERATIONS) \
	  $(openroad_tcl) -log build/$*/logs/timing_eco.log $(PNR_SCRIPTS)/timing_eco.tcl
	$(if $(filter wcb_top,$*),for corner in SS FF; do \
	  $(call pnr_env,$*,$$corner) INPUT=$@ SDC=flow/sdc/$*_func.sdc REPORT=build/$*/reports/clock_routed_$$corner.rpt \
	    SPEF=build/$*/timing_eco.spef BANK_LIB=build/wcb_bank/views/wcb_bank_$$corner.lib \
	    $(openroad_tcl) -log build/$*/logs/clock_routed_$$corner.log $(PNR_SCRIPTS)/clock_report.tcl || { rm -f $@; exit 1; }; \
	done)

build/wcb_top/timing_eco.odb: $(PNR_SCRIPTS)/clock_report.tcl

# Budget ECO of the top on the timing ECO's extracted wires. The top's repair so far timed each bank
# pin through the bank's real arcs, so it used whatever slack the bank left, and flat timing on
# REL3's layouts found the top's side over the bank's 50% share in seven pin interfaces (up to
# 635.5 ps against 444.5 ps). Here the bank's slow view is swapped for its budget view, in which
# each functional pin takes the bank's whole share, and setup is repaired against that, less a
# margin for the whole route and the late ECO's delay buffers that follow. The stage, and the
# budget view in the threshold-voltage ECO below, run only with wcb_top_BUDGET_ECO = 1: on their
# layouts (runs Y1 and Y2) flat timing still found the top's side over its half in six pin
# interfaces, up to 554.9 ps, and sign-off found one host data pin over the slew limit, while the
# release layout without them passes sign-off.
wcb_top_BUDGET_ECO ?= 0
budget_eco_on = $(filter 1,$(wcb_top_BUDGET_ECO))
wcb_top_BUDGET_MARGIN := 15
CORE_PERIOD := 888.9
CORE_SETUP_UNCERTAINTY := 27
build/wcb_top/budget/wcb_bank_SS.lib: build/wcb_bank/views/wcb_bank_SS.lib build/wcb_bank/views/wcb_bank_FF.lib \
    $(PNR_SCRIPTS)/budget_view.py
	@mkdir -p $(@D)
	$(PYTHON) $(PNR_SCRIPTS)/budget_view.py $< $@ --period $(CORE_PERIOD) --uncertainty $(CORE_SETUP_UNCERTAINTY) \
	  --margin $(wcb_top_BUDGET_MARGIN)
	cp build/wcb_bank/views/wcb_bank_FF.lib $(@D)/wcb_bank_FF.lib

# The placed bank's view gives a tree path of some 1.9 ns from its unbuilt clock net, which the top's
# placement stages do not use, since they time ideal clocks. Its budgets count from an ideal clock.
build/wcb_top/budget/early/wcb_bank_SS.lib: $(BANK_EARLY_LIB) build/wcb_bank/early/wcb_bank_FF.lib \
    $(PNR_SCRIPTS)/budget_view.py
	@mkdir -p $(@D)
	$(PYTHON) $(PNR_SCRIPTS)/budget_view.py $< $@ --period $(CORE_PERIOD) --uncertainty $(CORE_SETUP_UNCERTAINTY) \
	  --margin $(wcb_top_BUDGET_MARGIN) --insertion 0
	cp build/wcb_bank/early/wcb_bank_FF.lib $(@D)/wcb_bank_FF.lib

build/wcb_top/budget_eco.odb: build/wcb_top/timing_eco.odb build/wcb_top/budget/wcb_bank_SS.lib \
    flow/sdc/wcb_top_func.sdc flow/sdc/wcb_top.sdc $(PNR_SCRIPTS)/budget_eco.tcl $(STAGE_SCRIPTS)
	$(call pnr_env,wcb_top) INPUT=$< SDC=flow/sdc/wcb_top_func.sdc OUTPUT=$@ SPEF=build/wcb_top/timing_eco.spef \
	  BANK_LIB=build/wcb_top/budget/wcb_bank_SS.lib BUDGET_MARGIN=0 \
	  $(openroad_tcl) -log build/wcb_top/logs/budget_eco.log $(PNR_SCRIPTS)/budget_eco.tcl

# Late ECO of the top on the timing ECO's extracted wires, then a whole route again: a buffer
# halfway along each wire of 60 um or more whose slew at SS reaches 85% of the cells'
# 320 ps limit, then delay cells on the last hold misses and smaller delay cells on the last setup
# misses, at an 8 ps hold margin. The timing ECO's resizer judged the wires from the host data input
# buffers to the ingress registers, up to 150 um, by its own estimate and left them at 368 ps
# (T34) and 415 ps (W11). The bank's release runs read no slew miss after their timing ECO. The
# whole route after the repair took hold at FF from the 5 ps margin to 0.0 ps in T42 and to -2.1 ps
# in T45, on the host data inputs and scan inputs.
wcb_top_SLEW_LIMIT := 320
wcb_top_SLEW_SHARE := 0.85
wcb_top_SLEW_LENGTH := 60
wcb_top_LATE_HOLD_MARGIN := 8
# Before these, delay buffers ahead of the clock leaves whose registers on the host, acknowledgment
# and media port paths stand more than the window (5% of the period) less 8 ps ahead of the mean at
# SS or FF, where the paths that those registers launch keep the buffer's delay and 5 ps. On REL2's
# routed wires the host data gate's leaves stood up to 64.8 ps early at SS (48 of 1,927 registers
# outside 44.4 ps); T37's whole route again moved them about 6 ps, which the 8 ps allow for.
# The whole route runs 30 iterations. With 64 iterations (8c31748 on REL2's layout) it stood at one
# or two violations from the 45th on, and its stubborn-tile iterations took 18 to over 45 minutes
# each on two threads. The rounds on the nets of the violations left after it made more of them
# each time (T37 1 to 6 to 2, T42 3 to 7 to 9, T46 1 to 2 to 3), so the top runs none.
wcb_top_WINDOW_PORTS := host_* ack_* media_*
wcb_top_WINDOW_MARGIN := 8
wcb_top_WINDOW_SETUP_MARGIN := 5
# Before the whole route, logic cells with 60 ps of setup slack and 10 ps of hold slack or more
# move out of each 5 um tile that is more than 85% full until it is at 75%, one cell at most on the
# worst path to each endpoint, in up to three passes. On REL2's timing ECO database 53 tiles were above 85%, most in
# the readback input band beside the north edge where T42's route violations stood; 22 stay, the
# band's top rows among them (1,221 cells moved, 7.5 um on average).
wcb_top_LATE_ROUTE_ITERATIONS := 30
wcb_top_LATE_ROUTE_ROUNDS := 0
wcb_top_THIN_SIDE := 5
wcb_top_THIN_LIMIT := 0.85
wcb_top_THIN_TARGET := 0.75
wcb_top_THIN_SLACK := 60
wcb_top_THIN_HOLD := 10
build/wcb_top/late_eco.odb: build/wcb_top/$(if $(budget_eco_on),budget_eco,timing_eco).odb flow/sdc/wcb_top_func.sdc flow/sdc/wcb_top.sdc \
    $(PNR_SCRIPTS)/late_eco.tcl $(PNR_SCRIPTS)/port_window.tcl $(PNR_SCRIPTS)/thin.tcl $(PNR_SCRIPTS)/eco_common.tcl \
    $(STAGE_SCRIPTS)
	$(call pnr_env,wcb_top) INPUT=$< SDC=flow/sdc/wcb_top_func.sdc OUTPUT=$@ SPEF=build/wcb_top/timing_eco.spef \
	  DRC_REPORT=build/wcb_top/reports/late_eco_drc.rpt SLEW_LIMIT=$(wcb_top_SLEW_LIMIT) \
	  SLEW_SHARE=$(wcb_top_SLEW_SHARE) SLEW_LENGTH=$(wcb_top_SLEW_LENGTH) ECO_HOLD_MARGIN=$(wcb_top_LATE_HOLD_MARGIN) \
	  WINDOW_PORTS="$(wcb_top_WINDOW_PORTS)" WINDOW_MARGIN=$(wcb_top_WINDOW_MARGIN) \
	  WINDOW_SETUP_MARGIN=$(wcb_top_WINDOW_SETUP_MARGIN) \
	  ROUTE_ITERATIONS=$(wcb_top_LATE_ROUTE_ITERATIONS) ROUTE_ROUNDS=$(wcb_top_LATE_ROUTE_ROUNDS) \
	  ECO_ITERATIONS=$(ECO_ITERATIONS) \
	  THIN_SIDE=$(wcb_top_THIN_SIDE) THIN_LIMIT=$(wcb_top_THIN_LIMIT) THIN_TARGET=$(wcb_top_THIN_TARGET) \
	  THIN_SLACK=$(wcb_top_THIN_SLACK) THIN_HOLD=$(wcb_top_THIN_HOLD) \
	  $(openroad_tcl) -log build/wcb_top/logs/late_eco.log $(PNR_SCRIPTS)/late_eco.tcl

# Split ECO of the top on the late ECO's extracted wires, then a whole route again: a buffer halfway
# along each branch of 60 um or more whose far pins reach 90% of the 320 ps slew limit in any corner,
# clock branches with the tree's buffer; the loads of each net with more than 16 loads and such a
# pin, and of each net of 24 loads or more on the worst path to a setup miss at SS, shared among
# copies of its driver in bands of up to 16; and a stronger driver on the other nets with such a
# pin. The late ECO's slew mend reads only SS and plain signal nets of 60 um or more. On REL8's late
# ECO the sign-off run read 29 to 38 pins over the limit: the clock pin of bank_rst_n[2], 300 um from
# its level-4 tree buffer, at 678.0 ps at SS (and a pulse width 283 ps short), and 58 readback scan
# enables on one BUFx16f, up to 372.2 ps at FF; and setup 40.4 ps short at SS from media_wr_ready to
# 51 media write data registers, through a BUFx24 that drove 59 multiplexers.
wcb_top_SPLIT_SLEW_SHARE := 0.9
wcb_top_SPLIT_GROUP := 16
wcb_top_SPLIT_FANOUT := 24
build/wcb_top/split_eco.odb: build/wcb_top/late_eco.odb flow/sdc/wcb_top_func.sdc flow/sdc/wcb_top.sdc \
    $(PNR_SCRIPTS)/split_eco.tcl $(PNR_SCRIPTS)/eco_common.tcl $(STAGE_SCRIPTS)
	$(call pnr_env,wcb_top) INPUT=$< SDC=flow/sdc/wcb_top_func.sdc OUTPUT=$@ SPEF=build/wcb_top/late_eco.spef \
	  DRC_REPORT=build/wcb_top/reports/split_eco_drc.rpt SLEW_LIMIT=$(wcb_top_SLEW_LIMIT) \
	  SLEW_SHARE=$(wcb_top_SPLIT_SLEW_SHARE) SLEW_LENGTH=$(wcb_top_SLEW_LENGTH) SPLIT_GROUP=$(wcb_top_SPLIT_GROUP) \
	  SPLIT_FANOUT=$(wcb_top_SPLIT_FANOUT) ROUTE_ITERATIONS=$(wcb_top_LATE_ROUTE_ITERATIONS) \
	  $(openroad_tcl) -log build/wcb_top/logs/split_eco.log $(PNR_SCRIPTS)/split_eco.tcl

# Threshold-voltage ECO of the last setup misses: the cells of each path within the level's margin
# move to a faster flavour of the same layout, which changes no wire. The bank's second timing ECO
# left one path 1.9 ps short (run E2); 13 cells closed it to +10.3 ps.
wcb_bank_VT_MARGIN := 3
build/%/vt_eco.odb: build/%/timing_eco.odb flow/sdc/%_func.sdc flow/sdc/%.sdc $(PNR_SCRIPTS)/vt_eco.tcl $(STAGE_SCRIPTS)
	$(call pnr_env,$*) INPUT=$< SDC=flow/sdc/$*_func.sdc OUTPUT=$@ SPEF=build/$*/timing_eco.spef \
	  VT_MARGIN=$($*_VT_MARGIN) \
	  $(openroad_tcl) -log build/$*/logs/vt_eco.log $(PNR_SCRIPTS)/vt_eco.tcl

# The top's follows its split ECO, and keeps the hold margin at each swap, since its setup misses run
# through hold delay cells and port registers that the bank's form of the stage would swap
# unchecked. On T37's late ECO database 29 swaps (HB4 delay cells to L, input buffers to SL) took
# setup from -5.1 ps to +3.6 ps at SS with hold unchanged at +1.0 ps at FF. The register that ends a
# missing path may swap too, and the paths under the hold margin then take slower cells, launching
# register first, where setup keeps its margin: the whole route of the late ECO leaves hold misses
# that no stage after it mended (T46: -2.0 ps at FF on two scan inputs, setup stuck at +0.9 ps
# behind an L register). On T46's late ECO database (T47) 186 swaps and 5 slower cells read +3.0 ps
# of setup at SS and +3.0 ps of hold at FF.
# With the budget ECO the stage reads the bank's budget view, so that its swaps also take the top's
# side of the bank pins back to the budget on the last route's extraction. After the budget ECO and
# the late ECO's whole route, flat timing on the views (run X5) had found the top's side over its
# half in six pin interfaces, up to 554.9 ps on the merge inputs. With the budget view, 689 swaps
# took the worst budget slack only from -121.4 ps to -106.5 ps (run Y2).
wcb_top_VT_MARGIN := 3
wcb_top_VT_HOLD_MARGIN := 3
build/wcb_top/vt_eco.odb: build/wcb_top/split_eco.odb flow/sdc/wcb_top_func.sdc flow/sdc/wcb_top.sdc \
    $(PNR_SCRIPTS)/vt_hold_eco.tcl $(STAGE_SCRIPTS) $(if $(budget_eco_on),build/wcb_top/budget/wcb_bank_SS.lib)
	$(call pnr_env,wcb_top) INPUT=$< SDC=flow/sdc/wcb_top_func.sdc OUTPUT=$@ SPEF=build/wcb_top/split_eco.spef \
	  $(if $(budget_eco_on),BANK_LIB=build/wcb_top/budget/wcb_bank_SS.lib) \
	  VT_MARGIN=$(wcb_top_VT_MARGIN) VT_HOLD_MARGIN=$(wcb_top_VT_HOLD_MARGIN) \
	  $(openroad_tcl) -log build/wcb_top/logs/vt_eco.log $(PNR_SCRIPTS)/vt_hold_eco.tcl

# Fill, and the final database, DEF and netlist
build/%/final.odb build/%/final.def build/%/final.v &: build/%/vt_eco.odb $(PNR_SCRIPTS)/finish.tcl $(PNR_SCRIPTS)/libraries.tcl
	$(call pnr_env,$*) INPUT=$< OUTPUT=build/$*/final.odb \
	  $(openroad_tcl) -log build/$*/logs/finish.log $(PNR_SCRIPTS)/finish.tcl

# GDS by KLayout, the cells kept as instances of the kit's layouts
build/%/final.gds: build/%/final.def $(PNR_SCRIPTS)/stream.py
	set -o pipefail; LEVEL=$* DEF=$< GDS=$@ EXTRA_LEFS="$(if $(filter wcb_top,$*),$(BANK_LEF))" \
	  EXTRA_GDS="$(if $(filter wcb_top,$*),build/wcb_bank/final.gds)" \
	  $(PYTHON) $(PNR_SCRIPTS)/stream.py 2>&1 | tee build/$*/logs/stream.log

build/wcb_top/final.gds: build/wcb_bank/final.gds

# The top's tree and routing read the finished bank's views
build/wcb_top/cts.odb: $(VIEW_CORNERS:%=build/wcb_bank/views/wcb_bank_%.lib)

# Hand-off views of a finished level: SPEF and Liberty at each corner, one session a corner, the
# plain SDC of each mode, the netlist, the GDS and the abstract. The bank's abstract comes from its
# placed database, the top's from its slow corner's session. Each view is then read back by the tool
# that consumes it, OpenROAD for the abstract and OpenSTA for the rest, and one that cannot be read
# fails the stage.
STA ?= sta
sta_tcl = $(STA) -no_init -no_splash -exit -threads $(THREADS)

.PHONY: pin-order

$(PNR_LEVELS:%=views-%): views-%: build/%/views/done

build/%/views/done: build/%/final.odb build/%/final.gds build/%/final.v flow/sdc/%_func.sdc flow/sdc/%_shift.sdc \
    flow/sdc/%_bist.sdc flow/sdc/%.sdc $(PNR_SCRIPTS)/views.tcl $(PNR_SCRIPTS)/sdc_view.tcl \
    $(PNR_SCRIPTS)/read_back.tcl $(PNR_SCRIPTS)/libraries.tcl
	rm -rf $(@D); mkdir -p $(@D)
	for corner in $(VIEW_CORNERS); do \
	  $(call pnr_env,$*,$$corner) INPUT=$< SDC=flow/sdc/$*_func.sdc VIEWS=$(@D) \
	    BANK_LIB=build/wcb_bank/views/wcb_bank_$$corner.lib $(if $(filter wcb_top,$*),LEF=$(@D)/$*.lef) \
	    $(openroad_tcl) -log build/$*/logs/views_$$corner.log $(PNR_SCRIPTS)/views.tcl || exit 1; \
	done
	for mode in $(VIEW_MODES); do \
	  $(call pnr_env,$*) INPUT=$< SDC=flow/sdc/$*_$$mode.sdc VIEW=$(@D)/$*_$$mode.sdc SPEF=$(@D)/$*_SS.spef \
	    $(openroad_tcl) -log build/$*/logs/views_$$mode.log $(PNR_SCRIPTS)/sdc_view.tcl || exit 1; \
	done
	cp build/$*/final.v build/$*/final.gds $(@D)/
	$(if $(filter wcb_bank,$*),cp $(BANK_LEF) $(@D)/)
	$(call pnr_env,$*) READ_BACK=abstract INPUT=$< VIEWS=$(@D) \
	  $(openroad_tcl) -log build/$*/logs/read_back_abstract.log $(PNR_SCRIPTS)/read_back.tcl
	for corner in $(VIEW_CORNERS); do \
	  $(call pnr_env,$*,$$corner) READ_BACK=corner VIEWS=$(@D) BANK_LIB=build/wcb_bank/views/wcb_bank_$$corner.lib \
	    $(sta_tcl) $(PNR_SCRIPTS)/read_back.tcl 2>&1 | tee build/$*/logs/read_back_$$corner.log || exit 1; \
	done
	for mode in $(VIEW_MODES); do \
	  $(call pnr_env,$*) READ_BACK=mode MODE=$$mode VIEWS=$(@D) \
	    $(sta_tcl) $(PNR_SCRIPTS)/read_back.tcl 2>&1 | tee build/$*/logs/read_back_$$mode.log || exit 1; \
	done
	touch $@

$(VIEW_CORNERS:%=build/wcb_bank/views/wcb_bank_%.lib): build/wcb_bank/views/done
build/wcb_bank/views/done: $(BANK_LEF)
build/wcb_top/views/done: build/wcb_bank/views/done

# Pin order of each finished level, kept with the documents
pin-order: $(PNR_LEVELS:%=doc/pin_order_%.txt)

doc/pin_order_%.txt: build/%/final.odb $(PNR_SCRIPTS)/pin_order.py
	$(call pnr_env,$*) INPUT=$< PIN_ORDER=$@ $(openroad_python) $(PNR_SCRIPTS)/pin_order.py

# Global route estimate of the placed level, with the congested gcells
$(PNR_LEVELS:%=route-estimate-%): route-estimate-%: build/%/reports/route_estimate.rpt

build/%/reports/route_estimate.rpt: build/%/placed.odb $(PNR_SCRIPTS)/route_estimate.tcl \
    $(PNR_SCRIPTS)/congestion.py
	$(call pnr_env,$*) INPUT=$< OUTPUT=build/$*/route_estimate.odb CONGESTION=build/$*/reports/congestion \
	  $(openroad_tcl) -log $@ $(PNR_SCRIPTS)/route_estimate.tcl
	$(call pnr_env,$*) INPUT=build/$*/route_estimate.odb CONGESTION=build/$*/reports/congestion \
	  $(openroad_python) $(PNR_SCRIPTS)/congestion.py 2>&1 | tee -a $@

# Bank abstract and early timing view from the placed bank, each corner in its own session
bank-abstract: $(BANK_LEF) $(BANK_EARLY_LIB)

$(BANK_LEF) $(BANK_EARLY_LIB) build/wcb_bank/early/wcb_bank_FF.lib &: build/wcb_bank/placed.odb \
    flow/sdc/wcb_bank_func.sdc $(PNR_SCRIPTS)/abstract.tcl $(PNR_SCRIPTS)/libraries.tcl
	mkdir -p build/wcb_bank/early
	for corner in SS FF; do \
	  $(call pnr_env,wcb_bank,$$corner) INPUT=$< SDC=flow/sdc/wcb_bank_func.sdc \
	    LEF=$(BANK_LEF) LIB=build/wcb_bank/early/wcb_bank_$$corner.lib \
	    $(openroad_tcl) -log build/wcb_bank/logs/abstract_$$corner.log $(PNR_SCRIPTS)/abstract.tcl \
	    || exit 1; \
	done

# Floorplan and scan targets of the placed levels
$(PNR_LEVELS:%=check-floorplan-%): check-floorplan-%: build/%/pdn.odb build/%/placed.odb \
    build/%/scan_chains.txt
	$(call pnr_env,$*) $(openroad_python) scripts/check_floorplan.py $*

# Layout pictures
layout-pictures: runs/wcb_bank_final.png runs/wcb_top_final.png runs/wcb_bank_placed.png runs/wcb_top_placed.png \
  runs/wcb_bank_congestion.png \
  runs/wcb_top_congestion.png

runs/%_placed.png: build/%/placed.odb $(PNR_SCRIPTS)/picture.py
	DEF=build/$*/placed.def PICTURE=$@ PICTURE_WIDTH=480 PICTURE_HEIGHT=$(if $(filter wcb_top,$*),560,580) \
	  EXTRA_LEFS=$(if $(filter wcb_top,$*),$(BANK_LEF)) $(PYTHON) $(PNR_SCRIPTS)/picture.py

runs/%_final.png: build/%/final.def $(PNR_SCRIPTS)/picture.py
	DEF=$< PICTURE=$@ PICTURE_WIDTH=480 PICTURE_HEIGHT=$(if $(filter wcb_top,$*),560,580) \
	  EXTRA_LEFS=$(if $(filter wcb_top,$*),$(BANK_LEF)) $(PYTHON) $(PNR_SCRIPTS)/picture.py

runs/%_congestion.png: build/%/reports/route_estimate.rpt $(PNR_SCRIPTS)/picture.py
	DEF=build/$*/placed.def CONGESTION=build/$*/reports/congestion.csv PICTURE=$@ PICTURE_WIDTH=480 \
	  PICTURE_HEIGHT=$(if $(filter wcb_top,$*),560,580) EXTRA_LEFS=$(if $(filter wcb_top,$*),$(BANK_LEF)) \
	  $(PYTHON) $(PNR_SCRIPTS)/picture.py
