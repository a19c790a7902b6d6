# ---------------------------------------------------------------
# eco1.mk  ECO 1 on the routed database of release 1.0
# ---------------------------------------------------------------
# The RTL, model and bench of 1.0 stay as they are. Their ECO 1 patches
# are applied to copies in build/eco1/src, the copy is synthesized, and
# the difference is patched into 1.0's final database, which the 1.0
# flow above rebuilds. The ECO's own flow folder, build/eco1/flow, has
# the layout of build/flow, so that the view and check rules serve both
# levels.

ECO1          := build/eco1
ECO1_SRC      := $(ECO1)/src
ECO1_FLOW     := $(ECO1)/flow
ECO1_KEYS     := $(ECO1)/keys
ECO1_LOGS     := $(ECO1_FLOW)/logs
ECO1_RESULTS  := $(ECO1_FLOW)/orfs/results/asap7/$(TOP)/base
ECO1_PATCHES  := eco/rtl.patch eco/model.patch eco/bench.patch
ECO1_FORCED   := eco/forced_inputs.txt
ECO1_DESIGN   := eco/design.json
ECO1_RTL      := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_DESIGN)"))["files"]))' 2>/dev/null)

ECO1_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(ECO1_FLOW)/orfs \
            PBUF_ROOT=$(CURDIR) PBUF_BUILD=$(CURDIR)/$(ECO1_FLOW) $(ORFS_TOOLS)

# $(call eco1_script,SCRIPT,LOG,VARIABLES)
eco1_script = $(ECO1_ORFS) $(3) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2) > $(ECO1_LOGS)/$(2).log 2>&1

.PHONY: eco1-src eco1-synth eco1-patch eco1-place eco1-route eco1-final eco1 signoff-eco1 eco1-image eco1-views-update

# ---------------------------------------------------------------
# Patched sources
# ---------------------------------------------------------------
eco1-src: $(ECO1)/src.done

$(ECO1_KEYS)/src.key: FORCE
	@$(call update_key,$@,$(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.sv) $(ECO1_PATCHES),)

$(ECO1)/src.done: $(ECO1_KEYS)/src.key
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb model $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do (cd $(ECO1_SRC) && patch -p1 -s --no-backup-if-mismatch < $(CURDIR)/$$patch) || exit 1; done
	touch $@

# ---------------------------------------------------------------
# Synthesis of the changed RTL, by the 1.0 script
# ---------------------------------------------------------------
eco1-synth: $(ECO1)/synth.done

$(ECO1_KEYS)/synth.key: $(ECO1_KEYS)/src.key FORCE
	@$(call update_key,$@,$(ECO1_KEYS)/src.key $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk $(ECO1_DESIGN),)

$(ECO1)/synth.done: $(ECO1_KEYS)/synth.key $(ECO1)/src.done
	mkdir -p $(ECO1_LOGS)
	rm -rf $(ECO1)/synth
	$(call synth_run,$(ECO1)/synth,$(TOP),$(abspath $(ECO1_RTL)),$(SDC)) > $(ECO1_LOGS)/synth.log 2>&1
	grep -E "FLOW-040|PROOF-001" $(ECO1_LOGS)/synth.log
	touch $@

# ---------------------------------------------------------------
# Functional patch of the routed netlist, proved before layout
# ---------------------------------------------------------------
eco1-patch: $(ECO1)/patch.done

$(ECO1_KEYS)/patch.key: $(ECO1_KEYS)/synth.key $(KEYS)/final.key FORCE
	@$(call update_key,$@,$(ECO1_KEYS)/synth.key $(KEYS)/final.key $(ECO1_FORCED) scripts/eco_patch.py,)

$(ECO1)/patch.done: $(ECO1_KEYS)/patch.key $(ECO1)/synth.done $(BUILD)/final.done
	rm -rf $(ECO1)/patch
	mkdir -p $(ECO1)/patch
	python3 scripts/eco_patch.py --whole --start $(BUILD)/final.v --new $(ECO1)/synth/$(TOP).v \
	    --liberty $(ECO1_LIBS) --skip-port '^scan_out' --force $(ECO1_FORCED) \
	    --tcl $(ECO1)/patch/patch.tcl --report $(ECO1)/patch/report.txt \
	    --candidate $(ECO1)/patch/candidate.v --golden $(ECO1)/patch/golden.v
	touch $@

# ---------------------------------------------------------------
# Layout: patch and placement, detailed route, final database
# ---------------------------------------------------------------
# Each stage starts from the database that the one before it saved.
eco1-place: $(ECO1)/place.done

$(ECO1_KEYS)/place.key: $(ECO1_KEYS)/patch.key FORCE
	@$(call update_key,$@,$(ECO1_KEYS)/patch.key flow/eco_place.tcl flow/scan_links.tcl,)

$(ECO1)/place.done: $(ECO1_KEYS)/place.key $(ECO1)/patch.done
	$(MAKE) --no-print-directory eco1-equiv
	rm -rf $(ECO1_FLOW)/orfs
	mkdir -p $(ECO1_RESULTS) $(ECO1_LOGS)
	cp $(ORFS_RESULTS)/6_final.odb $(ECO1_RESULTS)/eco_start.odb
	cp $(ORFS_RESULTS)/6_final.sdc $(ECO1_RESULTS)/eco_start.sdc
	cp $(ORFS_RESULTS)/2_1_floorplan.odb $(ORFS_RESULTS)/1_synth.sdc $(ECO1_RESULTS)/
	$(call eco1_script,flow/eco_place.tcl,eco_place,ECO_START=eco_start ECO_OUT=eco_place \
	    ECO_PATCH=$(CURDIR)/$(ECO1)/patch/patch.tcl ECO_REPORT=$(CURDIR)/$(ECO1_FLOW)/eco_place.txt) \
	    || { tail -20 $(ECO1_LOGS)/eco_place.log; exit 1; }
	grep -h "DPL-9537\|GRT-07\|GRT-9010" $(ECO1_LOGS)/eco_place.log || true
	head -6 $(ECO1_FLOW)/eco_place.txt
	touch $@

eco1-route: $(ECO1)/route.done

$(ECO1_KEYS)/route.key: $(ECO1_KEYS)/place.key FORCE
	@$(call update_key,$@,$(ECO1_KEYS)/place.key flow/eco_route.tcl,)

$(ECO1)/route.done: $(ECO1_KEYS)/route.key $(ECO1)/place.done
	rm -f $(ECO1_RESULTS)/5_* $(ECO1_RESULTS)/6_*
	$(call eco1_script,flow/eco_route.tcl,eco_route,ECO_START=eco_place) \
	    || { tail -20 $(ECO1_LOGS)/eco_route.log; exit 1; }
	grep "Number of violations" $(ECO1_LOGS)/eco_route.log | tail -1
	touch $@

eco1-final: $(ECO1)/final.done
eco1: eco1-final

$(ECO1_KEYS)/final.key: $(ECO1_KEYS)/route.key FORCE
	@$(call update_key,$@,$(ECO1_KEYS)/route.key flow/scan_trace.tcl flow/scan_links.tcl scripts/eco_windows.py,)

$(ECO1)/final.done: $(ECO1_KEYS)/final.key $(ECO1)/route.done
	rm -f $(ECO1_RESULTS)/6_*
	$(ECO1_ORFS) do-finish > $(ECO1_LOGS)/orfs_final.log 2>&1
	$(ECO1_ORFS) do-gds > $(ECO1_LOGS)/orfs_gds.log 2>&1
	for view in odb def v spef gds; do cp $(ECO1_RESULTS)/6_final.$$view $(ECO1_FLOW)/final.$$view; done
	$(call eco1_script,flow/scan_trace.tcl,scan_trace,SCAN_DESIGN=6_final SCAN_TABLE=$(CURDIR)/$(ECO1_FLOW)/scan_chains.txt)
	cat $(ECO1_FLOW)/scan_chains.txt
	python3 scripts/eco_windows.py --start $(BUILD)/final.def --final $(ECO1_FLOW)/final.def \
	    --out $(ECO1_FLOW)/eco_windows.txt --frozen $(ECO1_FLOW)/frozen.toml
	touch $(ECO1_FLOW)/final.done
	touch $@

# ---------------------------------------------------------------
# Sign-off of the ECO level
# ---------------------------------------------------------------
# The view and check rules of the top Makefile run on the ECO's flow
# folder, with its own configuration, sign-off folder and committed views.
ECO1_LEVEL = BUILD=$(ECO1_FLOW) FINAL_DONE= SIGNOFF_CONFIG=signoff/pbuf_eco1.toml \
             SIGNOFF_OUT=build/signoff/pbuf_eco1 VIEWS_COMMITTED=views/eco1 \
             FOUR_STATE_DESIGN=$(ECO1_DESIGN) RTL_FILES="$(ECO1_RTL)"

signoff-eco1: $(ECO1)/final.done
	$(MAKE) --no-print-directory $(ECO1_LEVEL) views
	$(MAKE) --no-print-directory $(ECO1_LEVEL) signoff-run

# The ECO's text views, models and manifest into views/eco1 for a commit
eco1-views-update: $(ECO1)/final.done
	$(MAKE) --no-print-directory $(ECO1_LEVEL) views-update

# Pictures of the ECO layout: the routed wires, and the cells that the
# ECO added (red), resized (yellow) and moved (orange) over the rest
eco1-image: $(ECO1)/final.done
	IMAGE_MODE=routed IMAGE_DEF=$(CURDIR)/$(ECO1_FLOW)/final.def IMAGE_FILE=$(CURDIR)/$(ECO1_FLOW)/layout_routed.png \
	    PLATFORM_DIR=$(PLATFORM_DIR) klayout -zz -r scripts/layout_image.py > $(ECO1_LOGS)/layout_image_routed.log 2>&1
	IMAGE_MODE=changed IMAGE_START=$(CURDIR)/$(BUILD)/final.def IMAGE_DEF=$(CURDIR)/$(ECO1_FLOW)/final.def \
	    IMAGE_FILE=$(CURDIR)/$(ECO1_FLOW)/layout_changed.png PLATFORM_DIR=$(PLATFORM_DIR) \
	    klayout -zz -r scripts/layout_image.py > $(ECO1_LOGS)/layout_image_changed.log 2>&1
	grep -h "^layout_image" $(ECO1_LOGS)/layout_image_routed.log $(ECO1_LOGS)/layout_image_changed.log
	cp $(ECO1_FLOW)/layout_routed.png doc/layout_eco1_routed.png
	cp $(ECO1_FLOW)/layout_changed.png doc/layout_eco1_changed.png
