CHECKS_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_DIR ?= $(CHECKS_PROJECT)/build/checks
# the flow folder and the stage that the checks read: 3_place in CI, 6_final after routing, and the layout's
# variant with the design file, sign-off run and reset orders that go with it
CHECKS_FLOW ?= $(CHECKS_PROJECT)/build/flow
CHECKS_STAGE ?= 3_place
CHECKS_VARIANT ?= base
CHECKS_RESULTS = $(CHECKS_FLOW)/results/asap7/body_demod/$(CHECKS_VARIANT)
CHECKS_BASE_RESULTS = $(CHECKS_FLOW)/results/asap7/body_demod/base
CHECKS_REPORTS = $(CHECKS_FLOW)/reports/asap7/body_demod/base
CHECKS_SIGNOFF ?= $(CHECKS_PROJECT)/build/signoff/body_demod
CHECKS_CONFIG ?= $(CHECKS_PROJECT)/signoff/body_demod.toml
CHECKS_DESIGN ?= $(CHECKS_PROJECT)/design.json
CHECKS_FLOW_CONFIG ?= $(CHECKS_PROJECT)/flow/config.mk
# the outline check's arguments: a layout whose outline departs from the specification's 3:2 names its own
# aspect here, since the check does not take it from the flow settings
CHECKS_OUTLINE_ARGS ?=
# the SRAM power check's master, count and band; both layouts clock their SRAMs only in access cycles, so
# the least loaded one is held to the 3 mW band
CHECKS_SRAM_ARGS ?= --band least
# the SRAM macros that the scan check must find clocked in shift
CHECKS_SRAM_COUNT ?= 8
CHECKS_ORDERS ?= apb_first,core_first,together
CHECKS_HANDSHAKE_RTL ?= $(CHECKS_PROJECT)/rtl
CHECKS_COMMON := check-slvt check-outline check-sram-power check-four-state check-four-state-netlist check-scan
CHECKS ?= $(CHECKS_COMMON)

# each check keeps its lines in build/checks/NAME.txt and fails on a miss or on a file it cannot read
check_run = mkdir -p $(CHECKS_DIR) && set -o pipefail && $(1) 2>&1 | tee $(CHECKS_DIR)/$(2).txt

check-slvt:
	$(call check_run,python3 $(CHECKS_PROJECT)/scripts/slvt_share.py $(CHECKS_RESULTS)/$(CHECKS_STAGE).def --design $(CHECKS_DESIGN),slvt_share)

check-outline:
	$(call check_run,python3 $(CHECKS_PROJECT)/scripts/outline.py $(CHECKS_RESULTS)/$(CHECKS_STAGE).def \
	  --netlist $(CHECKS_BASE_RESULTS)/1_2_yosys.v --config $(CHECKS_FLOW_CONFIG) $(CHECKS_OUTLINE_ARGS),outline)

check-sram-power:
	$(call check_run,python3 $(CHECKS_PROJECT)/scripts/sram_power.py $(CHECKS_SIGNOFF) \
	  --config $(CHECKS_CONFIG) $(CHECKS_SRAM_ARGS),sram_power)

check-four-state:
	$(call check_run,$(CHECKS_PROJECT)/scripts/four_state.sh --design $(CHECKS_DESIGN) --out $(CHECKS_DIR)/four_state \
	  +resets=$(CHECKS_ORDERS),four_state)

check-four-state-netlist:
	$(call check_run,$(CHECKS_PROJECT)/scripts/four_state.sh --netlist $(CHECKS_RESULTS)/$(CHECKS_STAGE).v \
	  --out $(CHECKS_DIR)/four_state_netlist +resets=$(CHECKS_ORDERS),four_state_netlist)

# the SRAMs' power in the faster grade's sign-off run, whose clock is 1,209.6 MHz
check-sram-power-grade:
	$(call check_run,python3 $(CHECKS_PROJECT)/scripts/sram_power.py $(CHECKS_PROJECT)/build/signoff/body_demod_fast_grade \
	  --config $(CHECKS_PROJECT)/signoff/body_demod_fast_grade.toml --design $(CHECKS_PROJECT)/design_fast_grade.json \
	  --band least,sram_power_grade)

# the handshake's own test in every release order
check-handshake:
	$(call check_run,$(CHECKS_PROJECT)/tests/units/run_handshake.sh $(CHECKS_HANDSHAKE_RTL),handshake)

check-scan:
	$(call check_run,python3 $(CHECKS_PROJECT)/scripts/scan_shift.py --netlist $(CHECKS_RESULTS)/$(CHECKS_STAGE).v \
	  --chains $(CHECKS_REPORTS)/scan_chains.txt --design $(CHECKS_DESIGN) --macros $(CHECKS_SRAM_COUNT) \
	  --out $(CHECKS_DIR)/scan,scan_shift)

# every check runs, and the summary names those that failed
checks:
	@failed=; \
	for check in $(CHECKS); do \
	  $(MAKE) --no-print-directory -f $(CHECKS_PROJECT)/scripts/checks.mk $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; \
	echo "checks passed"

# each check refuses a bad input
checks-test:
	cd $(CHECKS_PROJECT) && python3 -m pytest -q tests/checks_test.py tests/cell_parts_test.py

.PHONY: checks checks-test $(CHECKS_COMMON) check-handshake check-sram-power-grade
