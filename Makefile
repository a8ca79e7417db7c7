PYTHON ?= python3
CONFIG := signoff/body_demod.toml
# the faster speed grade, signed off on the same layout
GRADE_CONFIG := signoff/body_demod_fast_grade.toml
# the derivative with sixteen 128 x 64 SRAMs, a layout of its own (LAYOUT=128x64)
DERIVATIVE_CONFIG := signoff/body_demod_128x64.toml
SIGNOFF_CORES ?= 8
# the derivative's source checks run beside release 1.4's layout in CI
DERIVATIVE_CORES ?= 4

include flow/flow.mk
include scripts/checks.mk

.DEFAULT_GOAL := ci

# model and its vectors
model-test:
	$(PYTHON) -m pytest -q model

cases-check:
	$(PYTHON) model/make_cases.py --check
	$(PYTHON) scripts/grade_design.py --check

# unit tests of the kernels, the core and the stream units
kernel-test:
	$(PYTHON) tests/kernels/run_kernels.py
	$(PYTHON) tests/kernels/run_engines.py

core-test:
	$(PYTHON) tests/core/run_core.py --lanes 2
	$(PYTHON) tests/core/run_core.py --lanes 4

unit-test:
	sh tests/units/run.sh
	sh tests/units/run_handshake.sh
	sh tests/units/run_core_reset.sh
	sh tests/units/run_bank.sh

# sign-off checks that need only the sources
signoff-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/function
	signoff run $(GRADE_CONFIG) --only design,bench -j $(SIGNOFF_CORES) --out build/signoff/function_fast_grade

# the derivative's sources: the locked bench, coverage and the mutant draw on its RTL
signoff-function-128x64:
	signoff run $(DERIVATIVE_CONFIG) --only design,bench,coverage,mutants -j $(DERIVATIVE_CORES) \
	  --out build/signoff/function_128x64

# constraints and taps of the placed design, in each configuration of the layout
signoff-early: flow-ci
	for config in $(LAYOUT_CONFIGS); do \
	  signoff run $$config --early $(FLOW_RESULTS)/3_3_place_gp.def --out build/signoff/early_$$(basename $$config .toml) \
	  || exit 1; \
	done

# project checks that a placed design can answer
placed-checks: flow-ci
	$(MAKE) --no-print-directory check-slvt check-outline check-four-state check-scan

# the derivative in CI: its flow to global placement with the stage's checks, and the early sign-off
derivative-ci: $(FLOW_REPORTS)/3_3_place_gp_check.txt
	signoff run $(DERIVATIVE_CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.def --out build/signoff/early_body_demod_128x64

# the square in CI: its flow to global placement, the stage's checks, the outline check against its own 1:1
# target and the early sign-off
SQUARE_CONFIG := signoff/body_demod_square.toml
square-ci: $(FLOW_REPORTS)/3_3_place_gp_check.txt
	$(MAKE) --no-print-directory -f scripts/checks.mk check-outline CHECKS_FLOW=$(FLOW_DIR) CHECKS_STAGE=3_3_place_gp \
	  $(LAYOUT_CHECK_ARGS)
	signoff run $(SQUARE_CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.def --out build/signoff/early_body_demod_square

# the base's synthesis, which the square copies, then the three layouts side by side, release 1.6's at eight
# threads each and the square at four
layouts-ci:
	$(MAKE) --no-print-directory synth-netlist
	$(MAKE) -j3 --output-sync=recurse layout-ci-base layout-ci-128x64 layout-ci-square

layout-ci-base:
	$(MAKE) --no-print-directory flow-ci signoff-early placed-checks

layout-ci-128x64: signoff-function-128x64
	$(MAKE) --no-print-directory LAYOUT=128x64 derivative-ci

layout-ci-square:
	$(MAKE) --no-print-directory LAYOUT=square square-ci

ci: model-test cases-check kernel-test core-test unit-test checks-test signoff-function layouts-ci

.PHONY: model-test cases-check kernel-test core-test unit-test signoff-function signoff-early placed-checks ci \
  signoff-function-128x64 derivative-ci layouts-ci layout-ci-base layout-ci-128x64 square-ci layout-ci-square

# The base's synthesis first, which the square copies, then the three layouts side by side, each to GDS and
# through its views, view checks and path report: release 1.6's base, its derivative with sixteen 128 x 64
# SRAMs and the square. Release 1.6's layouts keep eight threads each and the square four. The four sign-off
# runs then go two at a time with four jobs each, and the project's checks of each layout follow. Each run's
# own process takes up to 10 GB beside its jobs, so three runs side by side, and two at seven jobs each, ran
# out of the machine's 47 GB (run 35). The checks run one layout at a time, since the handshake test of the
# base and the square builds its harness in one folder. Each step's time goes to build/signoff/times.txt.
SIGNOFF_LAYOUTS := base 128x64 square
SIGNOFF_TIMES := $(CURDIR)/build/signoff/times.txt
SIGNOFF_RUN_JOBS := 4
timed = start=$$(date +%s); echo "$(1): started $$(date -u +%H:%M:%S)"; $(2); status=$$?; \
  echo "$(1): $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(SIGNOFF_TIMES); test $$status -eq 0

signoff:
	mkdir -p $(dir $(SIGNOFF_TIMES))
	rm -f $(SIGNOFF_TIMES)
	@$(call timed,synthesis,$(MAKE) --no-print-directory synth-netlist)
	failed=0; \
	$(MAKE) -k -j3 --output-sync=recurse $(addprefix signoff-views-,$(SIGNOFF_LAYOUTS)) || failed=1; \
	$(MAKE) -k -j2 --output-sync=recurse signoff-run-base signoff-run-square signoff-run-128x64 \
	  signoff-run-fast_grade || failed=1; \
	$(MAKE) -k $(addprefix signoff-checks-,$(SIGNOFF_LAYOUTS)) || failed=1; \
	cat $(SIGNOFF_TIMES); test $$failed -eq 0

$(addprefix signoff-views-,$(SIGNOFF_LAYOUTS)): signoff-views-%:
	@$(call timed,$* layout,$(MAKE) --no-print-directory LAYOUT=$* final)
	@$(call timed,$* views,$(MAKE) --no-print-directory LAYOUT=$* layout-views)

signoff-run-base signoff-run-fast_grade signoff-run-128x64 signoff-run-square: signoff-run-%:
	@$(call timed,$* sign-off,$(MAKE) --no-print-directory LAYOUT=$(signoff_layout_$*) layout-signoff \
	  LAYOUT_SIGNOFF_CONFIG=$(signoff_config_$*) SIGNOFF_JOBS=$(SIGNOFF_RUN_JOBS))
signoff_layout_base := base
signoff_layout_fast_grade := base
signoff_layout_128x64 := 128x64
signoff_layout_square := square
signoff_config_base := $(CONFIG)
signoff_config_fast_grade := $(GRADE_CONFIG)
signoff_config_128x64 := $(DERIVATIVE_CONFIG)
signoff_config_square := $(SQUARE_CONFIG)

$(addprefix signoff-checks-,$(SIGNOFF_LAYOUTS)): signoff-checks-%:
	@$(call timed,$* checks,$(MAKE) --no-print-directory LAYOUT=$* layout-checks)

# the release runs of the four configurations, two at a time, on the layouts that make signoff built
RELEASE_CONFIGS := signoff/body_demod.toml signoff/body_demod_fast_grade.toml signoff/body_demod_128x64.toml \
  signoff/body_demod_square.toml
RELEASE_TIMES := $(CURDIR)/build/signoff/release_times.txt
release_run_%:
	@$(call timed,release $*,signoff run signoff/$*.toml --release -j $(SIGNOFF_RUN_JOBS) --out build/signoff/release_$* \
	  > build/signoff/release_$*.log 2>&1; status=$$?; tail -1 build/signoff/release_$*.log; test $$status -eq 0)

release-runs:
	mkdir -p $(dir $(RELEASE_TIMES))
	$(MAKE) -k -j2 SIGNOFF_TIMES=$(RELEASE_TIMES) $(foreach config,$(RELEASE_CONFIGS),release_run_$(basename $(notdir $(config))))
	cat $(RELEASE_TIMES)

.PHONY: signoff $(addprefix signoff-views-,$(SIGNOFF_LAYOUTS)) $(addprefix signoff-checks-,$(SIGNOFF_LAYOUTS)) \
  signoff-run-base signoff-run-fast_grade signoff-run-128x64 signoff-run-square release-runs

# small picture of a placed or routed stage for a run record: make run-picture STAGE=3_place OUT=runs/NAME.jpg
STAGE ?= 3_place
run-picture:
	mkdir -p $(FLOW_DIR)/pictures
	cd $(FLOW_DIR) && FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_DEF=$(FLOW_RESULTS)/$(STAGE).def \
	  FLOW_IMAGE=$(FLOW_DIR)/pictures/$(STAGE)_small.png FLOW_RESOLUTION=0.2 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(CURDIR)/flow/picture.tcl > $(FLOW_DIR)/pictures/$(STAGE)_small.log 2>&1
	convert $(FLOW_DIR)/pictures/$(STAGE)_small.png -resize 800x -quality 80 $(OUT)

# the same with each unit in its own colour and a legend: make unit-picture STAGE=3_place OUT=doc/NAME.jpg
UNIT_DEF ?= $(FLOW_RESULTS)/$(STAGE).def
UNIT_PNG ?= $(FLOW_DIR)/pictures/$(STAGE)_units.png
UNIT_ARGS ?= --no-fill
unit-picture:
	@test -n "$(OUT)" || { echo "unit-picture: give OUT=NAME.jpg"; exit 1; }
	$(PYTHON) scripts/unit_picture.py $(UNIT_DEF) $(UNIT_PNG) --lef $(FLOW_LEFS) $(UNIT_ARGS)
	convert $(UNIT_PNG) -resize 960x -quality 85 $(OUT)

.PHONY: run-picture unit-picture

# power of a sign-off run by unit, cell class and clock gate:
# make power-table POWER_RUN=build/signoff/body_demod [POWER_AGAINST='RUN NETLIST']
POWER_RUN ?= build/signoff/body_demod
POWER_NETLIST ?= $(FLOW_RESULTS)/6_final.v
POWER_AGAINST ?=
power-table:
	$(PYTHON) scripts/power_table.py $(POWER_RUN) $(POWER_NETLIST) --label "$(notdir $(POWER_RUN))" \
	  $(if $(POWER_AGAINST),--against $(POWER_AGAINST))

.PHONY: power-table
