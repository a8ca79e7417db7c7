TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# place and route: laypnr runs OpenROAD's scripts and the flow's make
PNR_EXE := $(shell command -v laypnr)
PNR_RUN = $(PNR_EXE) -exit -no_splash -no_init -threads $(FLOW_THREADS)

# synthesis: $(call synthesize,NETLIST,FOLDER[,SCRIPT]), settings in the SYNTH_* variables
define synthesize
	rm -rf $(2)/stages
	mkdir -p $(2)
	cd $(2) && SYNTH_NETLIST=$(1) SYNTH_REPORTS=$(2) SYNTH_STAGES=$(2)/stages \
	  gatesyn --run-record $(2)/synth.run.json $(or $(3),$(TOOLS_DIR)/synth.tcl) > $(2)/synth.log 2>&1 \
	  || { tail -20 $(2)/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(2)/synth.log
endef

# equivalence: $(call equivalence,SYNTHESIZED,LAYOUT,FOLDER), settings in the EQUIV_* variables
define equivalence
	$(TOOLS_DIR)/equivalence.sh $(1) $(2) $(3)
endef

tool-versions:
	@gatesyn --version
	@$(PNR_EXE) --version
	@eqcheck --version
.PHONY: tool-versions
