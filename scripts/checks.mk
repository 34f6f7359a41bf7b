# Project checks beyond signoff

CHECK_DIR := build/checks
CHECK_LEVELS := wcb_bank wcb_top
PYTHON ?= $(or $(PYTHON_EXE),python3)
OPENROAD ?= openroad
THREADS ?= 4

# Latest layout database of a level, the furthest stage first
CHECK_STAGES := final routed route cts placed
latest_odb = $(firstword $(wildcard $(CHECK_STAGES:%=build/$(1)/%.odb)))

# Extracted parasitics of the final layout, as signoff writes them
final_spef = $(if $(filter %/final.odb,$(call latest_odb,$(1))),$(wildcard build/signoff/$(1)/parasitics/$(2).spef))

# Environment of an OpenROAD session on one level
check_env = LEVEL=$(1) FLOW_SCRIPTS=flow/scripts CORNER=$(or $(2),SS) \
  MAX_LAYER=$(if $(filter wcb_top,$(1)),M7,M6) INPUT=$(call latest_odb,$(1))
check_openroad = $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)
check_openroad_python = $(OPENROAD) -python -no_splash -exit -threads $(THREADS)
need_layout = test -n "$(call latest_odb,$(1))" || { echo "$(2): FAIL no placed database of $(1) in build/$(1)"; exit 1; }

# Run a check on a broken input, which must fail with the given line
expect_fail = set -o pipefail; mkdir -p $(CHECK_DIR); \
  if $(1) 2>&1 | tee $(CHECK_DIR)/$(2).log; then \
    echo "$(2): the check passed on a broken input"; exit 1; fi; \
  grep -q "$(3)" $(CHECK_DIR)/$(2).log || { echo "$(2): it failed, but not with '$(3)'"; exit 1; }; \
  echo "$(2): failed on the broken input, as it must"

CHECK_TARGETS := check-xprop $(foreach check,scan-shift sram-slack slvt maps clock-slew,$(CHECK_LEVELS:%=check-$(check)-%)) \
  check-flat-timing
SELFTEST_TARGETS := $(foreach check,xprop scan-shift sram-slack slvt maps flat-timing clock-slew,check-$(check)-selftest)

.PHONY: checks checks-selftest bist-map $(CHECK_TARGETS) $(SELFTEST_TARGETS) $(CHECK_LEVELS:%=check-netlist-%)

# Run every check, going on past a failure so that each one reports
checks:
	@failed=""; for target in $(CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; done; \
	if [ -n "$$failed" ]; then echo "checks: FAIL$$failed"; exit 1; fi; echo "checks: PASS"

checks-selftest: $(SELFTEST_TARGETS)

# Netlist of the latest database
$(CHECK_LEVELS:%=check-netlist-%): check-netlist-%:
	@$(call need_layout,$*,netlist)
	@mkdir -p $(CHECK_DIR)
	$(call check_env,$*) OUTPUT=$(CHECK_DIR)/$*.v $(check_openroad) scripts/write_netlist.tcl

# Four-state reset simulation of the RTL
check-xprop:
	$(PYTHON) scripts/check_xprop.py

check-xprop-selftest:
	@$(call expect_fail,$(PYTHON) scripts/check_xprop.py --replace tests/cases/xprop_unreset_sync.sv \
	  --out $(CHECK_DIR)/xprop_selftest,xprop_selftest,^XPROP FAIL)

# Scan shift through every chain of the latest netlist
check-scan-shift-wcb_bank: check-netlist-wcb_bank
	$(PYTHON) scripts/check_scan_shift.py wcb_bank --netlist $(CHECK_DIR)/wcb_bank.v --out $(CHECK_DIR)/scan_wcb_bank

check-scan-shift-wcb_top: check-netlist-wcb_top check-netlist-wcb_bank
	$(PYTHON) scripts/check_scan_shift.py wcb_top --netlist $(CHECK_DIR)/wcb_top.v --netlist $(CHECK_DIR)/wcb_bank.v \
	  --out $(CHECK_DIR)/scan_wcb_top

check-scan-shift-selftest:
	@$(call expect_fail,$(PYTHON) scripts/check_scan_shift.py scan_case --netlist tests/cases/scan_short_chain.v \
	  --chains tests/cases/scan_short_chain.txt --out $(CHECK_DIR)/scan_selftest,scan_shift_selftest,^scan: MISS chain 1 )

# Setup slack at the SRAM pins in functional mode at the slow corner
$(CHECK_LEVELS:%=check-sram-slack-%): check-sram-slack-%:
	@$(call need_layout,$*,sram slack)
	$(call check_env,$*,SS) SDC=flow/sdc/$*_func.sdc SPEF=$(call final_spef,$*,SS) $(check_openroad) scripts/check_sram_slack.tcl

check-sram-slack-selftest:
	@$(call expect_fail,$(call check_env,wcb_bank,SS) SDC=tests/cases/sram_slack_uncertainty.sdc SPEF= \
	  $(check_openroad) scripts/check_sram_slack.tcl,sram_slack_selftest,^sram slack: FAIL)

# SLVT share of the cells in the latest netlist
check-slvt-wcb_bank: check-netlist-wcb_bank
	$(PYTHON) scripts/check_slvt.py wcb_bank

check-slvt-wcb_top: check-netlist-wcb_top check-netlist-wcb_bank
	$(PYTHON) scripts/check_slvt.py wcb_top

check-slvt-selftest:
	@$(call expect_fail,$(PYTHON) scripts/check_slvt.py slvt_case --netlist tests/cases/slvt_heavy.v,slvt_selftest,^slvt: FAIL)

# BIST map from the RTL
bist-map:
	$(PYTHON) scripts/bist_map.py doc/bist_map.txt

# BIST and chain maps against the latest netlist
$(CHECK_LEVELS:%=check-maps-%): check-maps-%:
	@mkdir -p $(CHECK_DIR)
	$(PYTHON) scripts/bist_map.py $(CHECK_DIR)/bist_map.txt
	@cmp -s $(CHECK_DIR)/bist_map.txt doc/bist_map.txt || { echo "maps: FAIL doc/bist_map.txt differs from the RTL, run make bist-map"; exit 1; }
	@$(call need_layout,$*,maps)
	$(call check_env,$*) $(check_openroad_python) scripts/check_maps.py $*

# The second case renames chain 0's flops to escaped identifiers (a[0] to a[2]). The map may spell them with
# or without the database's escapes and must pass when right and fail when it names the wrong last flop.
check-maps-selftest:
	@$(call expect_fail,$(check_openroad_python) scripts/check_maps.py scan_case --netlist tests/cases/scan_short_chain.v \
	  --bist-map tests/cases/bist_map_missing.txt --chains tests/cases/scan_short_chain.txt,maps_selftest,^maps: MISS chain 1: forks)
	@mkdir -p $(CHECK_DIR)/maps_escaped
	sed 's/ a_\([0-2]\) (/ \\a[\1] (/' tests/cases/scan_short_chain.v > $(CHECK_DIR)/maps_escaped/scan_case.v
	echo "bit macro engine instance" > $(CHECK_DIR)/maps_escaped/bist_map.txt
	echo "0 scan_case clk_core 3 yes a\[0\] a[2]" > $(CHECK_DIR)/maps_escaped/right.txt
	echo "0 scan_case clk_core 3 yes a[0] a[1]" > $(CHECK_DIR)/maps_escaped/wrong.txt
	$(check_openroad_python) scripts/check_maps.py scan_case --netlist $(CHECK_DIR)/maps_escaped/scan_case.v \
	  --bist-map $(CHECK_DIR)/maps_escaped/bist_map.txt --chains $(CHECK_DIR)/maps_escaped/right.txt
	@$(call expect_fail,$(check_openroad_python) scripts/check_maps.py scan_case \
	  --netlist $(CHECK_DIR)/maps_escaped/scan_case.v --bist-map $(CHECK_DIR)/maps_escaped/bist_map.txt \
	  --chains $(CHECK_DIR)/maps_escaped/wrong.txt,maps_escaped_selftest,^maps: MISS chain 0: 3 flops from a\[0\] to a\[2\])

# Flat timing of the top with every partition copy, in each mode at the slow and fast corners
check-flat-timing: check-netlist-wcb_bank check-netlist-wcb_top
	$(PYTHON) scripts/check_flat_timing.py $(FLAT_ARGS)

check-flat-timing-selftest:
	@$(call expect_fail,$(PYTHON) scripts/check_flat_timing.py --top flat_top --netlist tests/cases/flat_bank.v \
	  --netlist tests/cases/flat_top.v --sdc tests/cases/flat_case.sdc --modes func \
	  --out $(CHECK_DIR)/flat_selftest,flat_timing_selftest,^flat: FAIL .*input_ing setup)

# Clock slew on the final layout, where the SDC limits it
$(CHECK_LEVELS:%=check-clock-slew-%): check-clock-slew-%:
	$(call check_env,$*) $(PYTHON) scripts/check_clock_slew.py $*

check-clock-slew-selftest:
	@$(call need_layout,wcb_bank,clock slew)
	@$(call expect_fail,$(call check_env,wcb_bank) $(PYTHON) scripts/check_clock_slew.py wcb_bank \
	  --sdc tests/cases/clock_slew_limit_{mode}.sdc --modes func --corners SS --odb $(call latest_odb,wcb_bank) \
	  --estimate,clock_slew_selftest,^clock slew: MISS)

# Own testbenches of wcb_top, which force the slave's state register or set NUM_VERIFY and so stay
# out of the main bench
TEST_DIR := build/tests
VERILATOR ?= verilator
TEST_TIMEOUT ?= 900
TEST_MODELS := tb/models/sram_model_pkg.sv tb/models/sram_model.sv $(sort $(wildcard tb/models/fakeram*.sv)) \
  tests/models/icg_cell.sv
test_verilator = $(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --build-jobs $(THREADS) --Mdir $(@D) -o $(@F)
RETIRE_ENTRIES := 8 16 24

.PHONY: test-core-reset test-retire-rate

# Build a bench, showing the end of the log if Verilator stops. Verilator leaves an unchanged
# binary untouched, so touch it to keep make from building it again.
build_bench = mkdir -p $(@D); echo "$(1): building $(@D)"; \
  $(test_verilator) $(2) > $(@D)/build.log 2>&1 || { tail -n 20 $(@D)/build.log; echo "$(1): FAIL the bench did not build"; exit 1; }; \
  touch $@

# Run a bench under a time limit, which passes only with its own pass line and no FAIL line
run_bench = set -o pipefail; timeout $(TEST_TIMEOUT) $(1) 2>&1 | tee $(2) \
  && grep -qx "$(3)" $(2) && ! grep -q "FAIL" $(2)

# Core reset during a core-register access
$(TEST_DIR)/core_reset/wcb_core_reset_tb: $(RTL) $(TEST_MODELS) tb/wcb_tb_pkg.sv tests/wcb_core_reset_tb.sv
	@$(call build_bench,test-core-reset,--top-module wcb_core_reset_tb $^)

test-core-reset: $(TEST_DIR)/core_reset/wcb_core_reset_tb
	@start=$$(date +%s); \
	if $(call run_bench,$<,$(TEST_DIR)/core_reset/run.log,CORE RESET PASS); then \
	  echo "test-core-reset: PASS in $$(( $$(date +%s) - start )) s"; \
	else echo "test-core-reset: FAIL, see $(TEST_DIR)/core_reset/run.log"; exit 1; fi

# Retire rate of full-line writes at each accepted verify table size
$(TEST_DIR)/retire_%/wcb_retire_tb: $(RTL) $(TEST_MODELS) tb/wcb_tb_pkg.sv tb/wcb_tb_media.sv tests/wcb_retire_tb.sv
	@$(call build_bench,test-retire-rate,--assert -GNUM_VERIFY=$* --top-module wcb_retire_tb $^)

test-retire-rate: $(RETIRE_ENTRIES:%=$(TEST_DIR)/retire_%/wcb_retire_tb)
	@failed=""; for entries in $(RETIRE_ENTRIES); do \
	  bench=$(TEST_DIR)/retire_$$entries/wcb_retire_tb; \
	  $(call run_bench,$$bench,$(TEST_DIR)/retire_$$entries/run.log,RETIRE PASS) || failed="$$failed $$entries"; \
	done; \
	grep -h "period" $(RETIRE_ENTRIES:%=$(TEST_DIR)/retire_%/run.log) || true; \
	if [ -n "$$failed" ]; then echo "test-retire-rate: FAIL at NUM_VERIFY$$failed"; exit 1; fi; \
	echo "test-retire-rate: PASS"
