# the metal-only fix of the reset order on the routed base layout: the patch on a copy of the sources, their
# synthesis for the equivalence check, the change itself on the base database, and its final views
ECO_DIR := $(FLOW_PROJECT)/build/eco
ECO_SOURCES := $(ECO_DIR)/src
ECO_PATCH := $(FLOW_PROJECT)/eco/r6_reset_order.patch
ECO_RESULTS := $(FLOW_DIR)/results/asap7/body_demod/eco
ECO_REPORTS := $(FLOW_DIR)/reports/asap7/body_demod/eco
ECO_SYNTH := $(ECO_DIR)/synth/body_demod.v
ECO_COPIED := design.json rtl tests constraints

# the fixed copy, and a design file for sign-off whose paths lead into it
$(ECO_DIR)/sources.done: $(ECO_PATCH) $(FLOW_RTL) $(wildcard $(FLOW_PROJECT)/constraints/*.sdc) \
    $(shell find $(FLOW_PROJECT)/tests -type f -not -name '*.pyc') $(FLOW_PROJECT)/design.json
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cd $(FLOW_PROJECT) && cp -r $(ECO_COPIED) $(ECO_SOURCES)/
	patch -d $(ECO_SOURCES) -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	python3 $(FLOW_PROJECT)/eco/design_file.py $(FLOW_PROJECT) $(ECO_SOURCES) > $(ECO_DIR)/design.json
	touch $@

eco-sources: $(ECO_DIR)/sources.done

# synthesis of the fixed RTL with the base's script, the reference of the equivalence check
$(ECO_SYNTH): export SYNTH_FILES = $(shell python3 $(FLOW_PROJECT)/flow/design_files.py $(ECO_SOURCES))
$(ECO_SYNTH): export SYNTH_SDC = $(ECO_SOURCES)/constraints/func.sdc
$(ECO_SYNTH): $(ECO_DIR)/sources.done $(TOOLS_DIR)/synth.tcl
	$(call synthesize,$(ECO_SYNTH),$(ECO_DIR)/synth)

eco-synth: $(ECO_SYNTH)

# the change on the signed-off base database, with the fixed constraints
ECO_MAKE = $(FLOW_MAKE) FLOW_VARIANT=eco FLOW_CONSTRAINTS=$(ECO_SOURCES)/constraints
$(ECO_RESULTS)/6_1_fill.odb: $(FLOW_RESULTS)/6_final.def $(ECO_DIR)/sources.done $(FLOW_PROJECT)/eco/reset_order.tcl
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_base.odb
	cp $(ECO_SOURCES)/constraints/flow.sdc $(ECO_RESULTS)/6_0_base.sdc
	$(ECO_MAKE) run RUN_SCRIPT=$(FLOW_PROJECT)/eco/reset_order.tcl RUN_LOG_NAME_STEM=6_0_eco > $(ECO_REPORTS)/eco.log 2>&1 \
	  || { tail -20 $(ECO_REPORTS)/eco.log; exit 1; }
	grep '^eco:' $(ECO_REPORTS)/eco.log
	test -f $(ECO_REPORTS)/eco_route_drc.rpt && test ! -s $(ECO_REPORTS)/eco_route_drc.rpt \
	  || { echo "eco: the router left violations, see $(ECO_REPORTS)/eco_route_drc.rpt"; exit 1; }
	test -s $@

# final database, DEF, netlist, SPEF and GDS of the changed layout
$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/6_1_fill.odb $(FLOW_SCRIPTS)/final_report.tcl
	$(ECO_MAKE) do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(ECO_MAKE) do-gds

eco: $(ECO_RESULTS)/6_final.gds $(ECO_SYNTH)

# hand-off views and their checks for the changed layout, by the base's rules on the fixed constraints; the
# layout's files are made here, so the inner make must not remake them
ECO_HANDOFF_DIR := $(ECO_DIR)/handoff
ECO_VIEWS = $(MAKE) --no-print-directory FLOW_RESULTS=$(ECO_RESULTS) FLOW_REPORTS=$(ECO_REPORTS) \
  HANDOFF_DIR=$(ECO_HANDOFF_DIR) VIEWS_CHECK_DIR=$(ECO_DIR)/views VIEWS_SELF_TEST= \
  VIEWS_LEF_AGAINST=$(HANDOFF_DIR)/body_demod.lef VIEWS_ASYNC_INPUTS=rst_apb_n=900.0 \
  FLOW_SDC=$(ECO_SOURCES)/constraints/func.sdc FLOW_CONSTRAINTS=$(ECO_SOURCES)/constraints \
  -o $(ECO_RESULTS)/6_final.def -o $(ECO_RESULTS)/6_final.gds
eco-handoff: eco
	$(ECO_VIEWS) handoff view-checks

# every sign-off check of the fixed layout against its base, and the project's checks on it in every
# release order of the resets
signoff-eco: eco-handoff
	python3 $(FLOW_PROJECT)/scripts/power_sources.py $(ECO_RESULTS)/6_final.def \
	  $(FLOW_PROJECT)/signoff/body_demod_power.toml
	cd $(FLOW_PROJECT) && { signoff run signoff/body_demod_eco.toml -D flow=$(FLOW_FOLDER) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS); \
	  verdict=$$?; \
	  $(MAKE) --no-print-directory -f scripts/checks.mk checks CHECKS_FLOW=$(FLOW_DIR) CHECKS_STAGE=6_final \
	    CHECKS_VARIANT=eco CHECKS_DIR=$(ECO_DIR)/checks CHECKS_SIGNOFF=$(FLOW_PROJECT)/build/signoff/body_demod_eco \
	    CHECKS_CONFIG=$(FLOW_PROJECT)/signoff/body_demod_eco.toml CHECKS_DESIGN=$(ECO_DIR)/design.json \
	    CHECKS_ORDERS=apb_first,together,core_first CHECKS_HANDSHAKE_RTL=$(ECO_SOURCES)/rtl \
	    CHECKS='$$(CHECKS_COMMON) check-handshake'; checks=$$?; \
	  test $$verdict -eq 0 && test $$checks -eq 0; }

.PHONY: eco eco-sources eco-synth eco-handoff signoff-eco
