# Whewellite-WCB build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

THREADS ?= 4

# Tools
YOSYS ?= yosys
OPENROAD ?= openroad
SIGNOFF ?= signoff
PYTHON ?= $(or $(PYTHON_EXE),python3)

# ASAP7 kit, used where it lies
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
GDS_DIR := $(PLATFORM_DIR)/gds
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef

# Standard cells of one Vt flavour at one corner, as in $(call cell_libs,LVT,SS)
cell_libs = $(addprefix $(LIB_DIR)/asap7sc7p5t_,AO_$(1)_$(2)_nldm_211120.lib.gz \
  INVBUF_$(1)_$(2)_nldm_220122.lib.gz OA_$(1)_$(2)_nldm_211120.lib.gz \
  SIMPLE_$(1)_$(2)_nldm_211120.lib.gz SEQ_$(1)_$(2)_nldm_220123.lib)
vt_tag = $(patsubst %VT,%,$(1))

# Vt plan
# LVT comes first because the first flavour gives the flops, ties and clock buffers.
# Synthesis maps to LVT and RVT, and the back end may swap up to 35% of cells to SLVT.
VT_SYNTH := LVT RVT
VT_ALL := LVT RVT SLVT
SYNTH_LIBS := $(foreach vt,$(VT_SYNTH),$(call cell_libs,$(vt),SS))
SLOW_LIBS := $(foreach vt,$(VT_ALL),$(call cell_libs,$(vt),SS))
TYPICAL_LIBS := $(foreach vt,$(VT_ALL),$(call cell_libs,$(vt),TT))
FAST_LIBS := $(foreach vt,$(VT_ALL),$(call cell_libs,$(vt),FF))
SC_LEFS := $(foreach vt,$(VT_ALL),$(LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
SC_GDS := $(foreach vt,$(VT_ALL),$(GDS_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)

# Cells kept out of synthesis and repair
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*

# SRAM macros, typical views only
SRAMS := fakeram7_64x256 fakeram_256x128 fakeram_256x64 fakeram7_256x34
SRAM_LIBS := $(SRAMS:%=$(LIB_DIR)/%.lib)
SRAM_LEFS := $(SRAMS:%=$(LEF_DIR)/%.lef)

# RTL, package first
RTL := rtl/wcb_pkg.sv $(filter-out rtl/wcb_pkg.sv,$(sort $(wildcard rtl/*.sv)))

LEVELS := wcb_bank wcb_top

# Date tracked files by their last commit, so that stages follow content rather than checkout time
RESTORED_DATES := $(shell $(PYTHON) flow/scripts/restore_dates.py)

export THREADS FLOW_HOME PLATFORM_DIR LIB_DIR TECH_LEF SC_LEFS SC_GDS DONT_USE
export SYNTH_LIBS SLOW_LIBS TYPICAL_LIBS FAST_LIBS SRAM_LIBS SRAM_LEFS RTL

.PHONY: all synth early check model-test ci signoff release model clean chain-maps
all: synth

# Synthesis
synth: $(LEVELS:%=build/%/synth.v)

# Each level follows the files below its own top, so that a top change leaves the bank alone
.SECONDEXPANSION:
build/%/synth.v: flow/synth.tcl $$(shell $(PYTHON) flow/scripts/rtl_files.py $$*)
	@mkdir -p $(@D)
	LEVEL=$* OUT_DIR=$(@D) $(YOSYS) -q -l $(@D)/synth.log -c flow/synth.tcl
	@cat $(@D)/synth_cells.txt

# Constraints before layout, on the netlist or on the placed database
early: $(LEVELS:%=early-%)

early-%: build/%/synth.v
	$(SIGNOFF) run signoff/$*.toml --early $<

early-placed-%: build/%/placed.odb
	$(SIGNOFF) run signoff/$*.toml --early $<

# Lock, design, bench, coverage and mutants of both levels, and the top's planted faults
# The bank is tested where it stands in the top's bench, and its mutants are drawn from its own modules.
check:
	$(SIGNOFF) run signoff/wcb_top.toml --only lock,design,bench,coverage,mutants,faults
	$(SIGNOFF) run signoff/wcb_bank.toml --only lock,design,bench,coverage,mutants

# Reference model tests
model-test:
	$(PYTHON) model/test_wcb_ref.py

# Continuous integration
# The bank is placed and judged on its placed database, the top on its netlist.
ci: check model-test early-wcb_top check-floorplan-wcb_bank early-placed-wcb_bank test-core-reset test-retire-rate

# Sign-off of every level: each is built to GDS and its hand-off views, the bank's whole run goes
# ahead of the top's, and the project's own checks follow. A level's verdict is kept so that the
# top and the checks still run after a miss, and the target fails at the end, also where a level's
# detailed route stage found setup on the guides below its floor (the stage's miss file).
signoff: $(LEVELS:%=signoff-%)
	@failed=""; for level in $(LEVELS); do grep -qx PASS build/signoff/$$level.verdict || failed="$$failed $$level"; done; \
	for level in $(LEVELS); do miss=build/$$level/reports/route_floor.miss; \
	  if [ -e $$miss ]; then cat $$miss; failed="$$failed $$level-route-floor"; fi; done; \
	$(MAKE) --no-print-directory checks FLAT_ARGS=--final || failed="$$failed checks"; \
	$(MAKE) --no-print-directory checks-selftest || failed="$$failed checks-selftest"; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL$$failed"; exit 1; fi; echo "signoff: PASS"

signoff-wcb_top: signoff-wcb_bank

# The verdict is the run's last line: only SIGNOFF PASS passes, and SIGNOFF OPEN, which exits 0
# with pending items, does not. SIGNOFF_FLAGS=--release makes each level's run a release run.
SIGNOFF_FLAGS ?=
signoff-%: build/%/views/done
	@mkdir -p build/signoff
	-set -o pipefail; $(SIGNOFF) run signoff/$*.toml $(SIGNOFF_FLAGS) -j $(THREADS) 2>&1 | tee build/signoff/$*.log
	@verdict=$$(tail -n 1 build/signoff/$*.log | sed -n 's/^SIGNOFF \([A-Z]*\).*/\1/p'); \
	  echo "$${verdict:-NONE}" > build/signoff/$*.verdict; echo "$*: $${verdict:-no verdict}"

# The release bars at each level, after make signoff: nothing may be open
release:
	@failed=""; for level in $(LEVELS); do \
	  set -o pipefail; $(SIGNOFF) run signoff/$$level.toml --release -j $(THREADS) 2>&1 \
	    | tee build/signoff/$$level.release.log || failed="$$failed $$level"; \
	done; if [ -n "$$failed" ]; then echo "release: FAIL$$failed"; exit 1; fi; echo "release: PASS"

# Protocol models
model:
	bash model/run_models.sh
	$(PYTHON) model/test_wcb_ref.py

clean:
	rm -rf $(LEVELS:%=build/%)

# Layout stages
include $(wildcard flow/*.mk)

# Own checks of what sign-off does not measure
include scripts/checks.mk

# Chain maps, generated by the scan stage and kept with the documents
chain-maps: doc/chain_map_wcb_bank.txt doc/chain_map_wcb_top.txt

doc/chain_map_%.txt: build/%/scan_chains.txt
	{ echo "# Generated by flow/scripts/scan.py in the scan stage (make place-$*), copied by make chain-maps"; cat $<; } > $@
