# ---------------------------------------------------------------
# Makefile  pbuf implementation flow
# ---------------------------------------------------------------

include tools/tools.mk

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
TOP          := pbuf
BUILD        := build/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
SDC          := constraints/pbuf.sdc
SDC_FILES    := $(SDC) constraints/ocv.sdc
KEYS         := $(BUILD)/keys
LOGS         := $(BUILD)/logs

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

ORFS_RESULTS := $(BUILD)/orfs/results/asap7/$(TOP)/base
ORFS_REPORTS := $(BUILD)/orfs/reports/asap7/$(TOP)/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(BUILD)/orfs \
       PBUF_ROOT=$(CURDIR) PBUF_BUILD=$(CURDIR)/$(BUILD) $(ORFS_TOOLS)

# Each stage has a key: a hash of its inputs' contents and of the key
# before it. A key file is rewritten only when that hash moves, so a
# stage reruns on a change of content, never on a new date alone.
# $(call update_key,KEY,FILES,TEXT)
update_key = mkdir -p $(KEYS); \
             { sha256sum $(2) /dev/null; echo '$(3)'; } | sed 's|  $(CURDIR)/|  |' | sha256sum > $(1).new; \
             if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "stage key changed: $(notdir $(1))"; fi

# $(call pnr_script,SCRIPT,LOG): a script in the ORFS environment
pnr_script = $(ORFS) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2) > $(LOGS)/$(2).log 2>&1

# $(call write_def,ODB,DEF)
write_def = ODB_FILE=$(1) DEF_FILE=$(2) $(PNR_RUN) $(FLOW_HOME)/scripts/write_def.tcl > $(LOGS)/$(notdir $(2)).log 2>&1

.PHONY: all synth floorplan place groute ir ci-flow checks check-constraints check-layout \
        check-floorplan test-check-floorplan power-sources versions clean FORCE
all: groute

# ---------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------
synth: $(BUILD)/synth.done

$(KEYS)/synth.key: FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL: design.json lists no files"; exit 1; }
	@$(call update_key,$@,$(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk,$(TOP))

$(BUILD)/synth.done: $(KEYS)/synth.key
	mkdir -p $(LOGS)
	rm -rf $(BUILD)/synth
	$(call synth_run,$(BUILD)/synth,$(TOP),$(abspath $(RTL_FILES)),$(SDC)) > $(LOGS)/synth.log 2>&1
	grep -E "FLOW-040|PROOF-001" $(LOGS)/synth.log
	touch $@

# ---------------------------------------------------------------
# Floorplan: outline, macros, taps, power grid
# ---------------------------------------------------------------
floorplan: $(BUILD)/floorplan.done

$(KEYS)/floorplan.key: $(BUILD)/synth.done FORCE
	@$(call update_key,$@,$(BUILD)/synth/$(TOP).v $(SDC_FILES) flow/config.mk flow/load_hook.tcl flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl tools/tools.mk,)

$(BUILD)/floorplan.done: $(KEYS)/floorplan.key
	rm -rf $(BUILD)/orfs
	mkdir -p $(LOGS)
	$(ORFS) do-yosys do-1_synth > $(LOGS)/orfs_synth.log 2>&1
	$(ORFS) do-floorplan > $(LOGS)/orfs_floorplan.log 2>&1
	cp $(ORFS_RESULTS)/2_floorplan.odb $(BUILD)/floorplan.odb
	$(call write_def,$(CURDIR)/$(BUILD)/floorplan.odb,$(CURDIR)/$(BUILD)/floorplan.def)
	touch $@

# ---------------------------------------------------------------
# Placement through global placement and legalisation
# ---------------------------------------------------------------
place: $(BUILD)/place.done

$(KEYS)/place.key: $(KEYS)/floorplan.key FORCE
	@$(call update_key,$@,$(KEYS)/floorplan.key flow/config.mk flow/pins.tcl flow/report_place.tcl,)

$(BUILD)/place.done: $(KEYS)/place.key $(BUILD)/floorplan.done
	rm -f $(ORFS_RESULTS)/3_*
	$(ORFS) do-place > $(LOGS)/orfs_place.log 2>&1
	cp $(ORFS_RESULTS)/3_place.odb $(BUILD)/place.odb
	$(call write_def,$(CURDIR)/$(BUILD)/place.odb,$(CURDIR)/$(BUILD)/place.def)
	$(call pnr_script,flow/report_place.tcl,report_place)
	cat $(BUILD)/report_place.txt
	touch $@

# ---------------------------------------------------------------
# Global route for congestion, and a first static IR estimate
# ---------------------------------------------------------------
groute: $(BUILD)/groute.done

$(KEYS)/groute.key: $(KEYS)/place.key FORCE
	@$(call update_key,$@,$(KEYS)/place.key flow/groute.tcl,)

$(BUILD)/groute.done: $(KEYS)/groute.key $(BUILD)/place.done
	$(call pnr_script,flow/groute.tcl,groute)
	$(call write_def,$(CURDIR)/$(BUILD)/groute.odb,$(CURDIR)/$(BUILD)/groute.def)
	cat $(BUILD)/report_groute.txt
	touch $@

ir: $(BUILD)/ir.done

$(KEYS)/ir.key: $(KEYS)/place.key FORCE
	@$(call update_key,$@,$(KEYS)/place.key flow/load_hook.tcl flow/ir.tcl scripts/power_sources.tcl,)

$(BUILD)/ir.done: $(KEYS)/ir.key $(BUILD)/place.done
	$(call pnr_script,scripts/power_sources.tcl,power_sources)
	$(call pnr_script,flow/ir.tcl,ir)
	cat $(BUILD)/report_ir.txt
	touch $@

# The bump list that sign-off takes as its power sources
power-sources: $(BUILD)/floorplan.done
	$(call pnr_script,scripts/power_sources.tcl,power_sources)
	cp $(BUILD)/power_sources.toml flow/power_sources.toml

# ---------------------------------------------------------------
# Checks
# ---------------------------------------------------------------
checks: check-constraints check-layout check-floorplan

check-constraints: $(BUILD)/place.done
	for mode in flow func shift; do \
	    SIGNOFF_MODE=$$mode CHECK_MODE=$$mode $(call pnr_script,scripts/check_constraints.tcl,check_constraints_$$mode) \
	        || { tail -20 $(LOGS)/check_constraints_$$mode.log; exit 1; }; \
	    grep "^check_constraints" $(LOGS)/check_constraints_$$mode.log; \
	done

check-layout: $(BUILD)/place.done
	$(call pnr_script,scripts/check_layout.tcl,check_layout) || { tail -20 $(LOGS)/check_layout.log; exit 1; }
	grep "^check_layout" $(LOGS)/check_layout.log

check-floorplan: $(BUILD)/place.done
	CHECK_STAGE=start CHECK_DESIGN=$(CURDIR)/$(ORFS_RESULTS)/2_1_floorplan.odb \
	    $(call pnr_script,scripts/check_floorplan.tcl,check_floorplan_start) \
	    || { grep "^check_floorplan" $(LOGS)/check_floorplan_start.log; exit 1; }
	grep "^check_floorplan" $(LOGS)/check_floorplan_start.log
	CHECK_DESIGN=$(CURDIR)/$(BUILD)/place.odb $(call pnr_script,scripts/check_floorplan.tcl,check_floorplan) \
	    || { grep "^check_floorplan" $(LOGS)/check_floorplan.log; exit 1; }
	grep "^check_floorplan" $(LOGS)/check_floorplan.log

# The check must reject each bad floorplan kept under tests/cases.
test-check-floorplan:
	mkdir -p $(LOGS)
	for case in tests/cases/check_floorplan/*.def; do \
	    if CHECK_DESIGN=$(CURDIR)/$$case $(call pnr_script,scripts/check_floorplan.tcl,check_floorplan_case); then \
	        echo "$$case: accepted, but it breaks the floorplan"; exit 1; \
	    fi; \
	    echo "$$case: rejected"; grep "^check_floorplan.*FAIL" $(LOGS)/check_floorplan_case.log; \
	done

# ---------------------------------------------------------------
# CI: through global placement, with the flow's own checks
# ---------------------------------------------------------------
ci-flow: place checks test-check-floorplan

versions:
	$(tool_versions)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/orfs $(KEYS) $(LOGS) $(BUILD)/*.done $(BUILD)/*.odb $(BUILD)/*.def

FORCE:
