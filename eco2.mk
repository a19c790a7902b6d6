# ---------------------------------------------------------------
# eco2.mk  ECO 2 on the routed database of release 1.1
# ---------------------------------------------------------------
# The sources of release 1.1 (the RTL, model and bench of 1.0 with the
# ECO 1 patches) take the ECO 2 patches in build/eco2/src. The copy is
# synthesized by the script of release 1.0, and the difference is
# patched into release 1.1's final database, which eco1.mk rebuilds.
# The new cells are placed in free sites beside the cells that they
# join, setup is repaired in the patch's cone alone, and only the new
# and changed nets are routed. The ECO's flow folder has the layout of
# build/flow, so that the view and check rules of the top Makefile
# serve this level too.

ECO2             := build/eco2
ECO2_OWN_PATCHES := eco2/rtl.patch $(wildcard eco2/model.patch) eco2/bench.patch
ECO2_SRC      := $(ECO2)/src
ECO2_FLOW     := $(ECO2)/flow
ECO2_KEYS     := $(ECO2)/keys
ECO2_LOGS     := $(ECO2_FLOW)/logs
ECO2_RESULTS  := $(ECO2_FLOW)/orfs/results/asap7/$(TOP)/base
ECO2_PATCHES  := $(ECO1_PATCHES) $(ECO2_OWN_PATCHES)
ECO2_FORCED   := eco2/forced_inputs.txt
ECO2_DESIGN   := eco2/design.json
ECO2_RTL      := $(subst build/eco2/src/,$(ECO2_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO2_DESIGN)"))["files"]))' 2>/dev/null))

ECO2_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(ECO2_FLOW)/orfs \
            PBUF_ROOT=$(CURDIR) PBUF_BUILD=$(CURDIR)/$(ECO2_FLOW) $(ORFS_TOOLS)

# $(call eco2_script,SCRIPT,LOG,VARIABLES)
eco2_script = $(ECO2_ORFS) $(3) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2) > $(ECO2_LOGS)/$(2).log 2>&1

.PHONY: eco2-src eco2-synth eco2-patch eco2-equiv eco2-place eco2-size eco2-route eco2-final eco2 signoff-eco2 \
        eco2-image eco2-views-update eco2-ir-views eco2-own-checks eco2-before eco2-function

# ---------------------------------------------------------------
# Patched sources
# ---------------------------------------------------------------
eco2-src: $(ECO2)/src.done

$(ECO2_KEYS)/src.key: FORCE
	@$(call update_key,$@,$(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.sv) $(ECO2_PATCHES),)

$(ECO2)/src.done: $(ECO2_KEYS)/src.key
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb model $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do (cd $(ECO2_SRC) && patch -p1 -s --no-backup-if-mismatch < $(CURDIR)/$$patch) || exit 1; done
	touch $@

# ---------------------------------------------------------------
# Synthesis of the changed RTL, by the script of release 1.0
# ---------------------------------------------------------------
eco2-synth: $(ECO2)/synth.done

# The key reads the patched RTL itself, so that a change of the bench
# or model patch starts no new layout.
$(ECO2_KEYS)/synth.key: $(ECO2)/src.done FORCE
	@$(call update_key,$@,$(ECO2_RTL) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk $(ECO2_DESIGN),)

$(ECO2)/synth.done: $(ECO2_KEYS)/synth.key $(ECO2)/src.done
	mkdir -p $(ECO2_LOGS)
	rm -rf $(ECO2)/synth
	$(call synth_run,$(ECO2)/synth,$(TOP),$(abspath $(ECO2_RTL)),$(SDC)) > $(ECO2_LOGS)/synth.log 2>&1
	grep -E "FLOW-040|PROOF-001" $(ECO2_LOGS)/synth.log
	touch $@

# ---------------------------------------------------------------
# Functional patch of release 1.1's routed netlist, proved before layout
# ---------------------------------------------------------------
# The change enters at the internal nets where a new value fixes every
# input behind them (--rectify), so that the logic behind those nets is
# kept. The new logic is copied down to nets that the routed netlist
# already computes.
eco2-patch: $(ECO2)/patch.done

$(ECO2_KEYS)/patch.key: $(ECO2_KEYS)/synth.key $(ECO1_KEYS)/final.key FORCE
	@$(call update_key,$@,$(ECO2_KEYS)/synth.key $(ECO1_KEYS)/final.key $(ECO2_FORCED) scripts/eco_patch.py,)

$(ECO2)/patch.done: $(ECO2_KEYS)/patch.key $(ECO2)/synth.done $(ECO1)/final.done
	rm -rf $(ECO2)/patch
	mkdir -p $(ECO2)/patch
	python3 scripts/eco_patch.py --rectify --start $(ECO1_FLOW)/final.v --new $(ECO2)/synth/$(TOP).v --prefix eco2_ \
	    --liberty $(ECO1_LIBS) --skip-port '^scan_out' --force $(ECO2_FORCED) \
	    --tcl $(ECO2)/patch/patch.tcl --report $(ECO2)/patch/report.txt \
	    --candidate $(ECO2)/patch/candidate.v --golden $(ECO2)/patch/golden.v
	touch $@

# The patched netlist against the netlist of the changed RTL
eco2-equiv: $(ECO2)/patch.done
	$(MAKE) --no-print-directory eco-equiv-only ECO1_EQUIV=$(ECO2)/equiv ECO1_PATCH_DIR=$(ECO2)/patch

# ---------------------------------------------------------------
# Layout: patch and placement, routing of the touched nets, final database
# ---------------------------------------------------------------
eco2-place: $(ECO2)/place.done

$(ECO2_KEYS)/place.key: $(ECO2_KEYS)/patch.key FORCE
	@$(call update_key,$@,$(ECO2_KEYS)/patch.key flow/eco_place.tcl flow/scan_links.tcl,chains shortest)

$(ECO2)/place.done: $(ECO2_KEYS)/place.key $(ECO2)/patch.done
	$(MAKE) --no-print-directory eco2-equiv
	rm -rf $(ECO2_FLOW)/orfs
	mkdir -p $(ECO2_RESULTS) $(ECO2_LOGS)
	cp $(ECO1_RESULTS)/6_final.odb $(ECO2_RESULTS)/eco_start.odb
	cp $(ECO1_RESULTS)/6_final.sdc $(ECO2_RESULTS)/eco_start.sdc
	cp $(ECO1_RESULTS)/2_1_floorplan.odb $(ECO1_RESULTS)/1_synth.sdc $(ECO2_RESULTS)/
	$(call eco2_script,flow/eco_place.tcl,eco_place,ECO_START=eco_start ECO_OUT=eco_place ECO_CHAIN_CHOICE=shortest \
	    ECO_PATCH=$(CURDIR)/$(ECO2)/patch/patch.tcl ECO_REPORT=$(CURDIR)/$(ECO2_FLOW)/eco_place.txt) \
	    || { tail -20 $(ECO2_LOGS)/eco_place.log; exit 1; }
	grep -h "DPL-9537\|GRT-07\|GRT-9010" $(ECO2_LOGS)/eco_place.log || true
	cat $(ECO2_FLOW)/eco_place.txt
	touch $@

# Setup repair of the patch's cone alone, on the global route's wires,
# with a margin for the difference to extracted wires
ECO2_SETUP_MARGIN := 40

eco2-size: $(ECO2)/size.done

$(ECO2_KEYS)/size.key: $(ECO2_KEYS)/place.key FORCE
	@$(call update_key,$@,$(ECO2_KEYS)/place.key flow/eco2_size.tcl,margin $(ECO2_SETUP_MARGIN))

$(ECO2)/size.done: $(ECO2_KEYS)/size.key $(ECO2)/place.done
	rm -f $(ECO2_RESULTS)/eco_size.* $(ECO2_RESULTS)/5_* $(ECO2_RESULTS)/6_*
	$(call eco2_script,flow/eco2_size.tcl,eco_size,ECO_START=eco_place ECO_OUT=eco_size ECO_SETUP_MARGIN=$(ECO2_SETUP_MARGIN) \
	    ECO_PATCH=$(CURDIR)/$(ECO2)/patch/patch.tcl ECO_REPORT=$(CURDIR)/$(ECO2_FLOW)/eco_size.txt) \
	    || { tail -20 $(ECO2_LOGS)/eco_size.log; exit 1; }
	grep -h "report_worst_slack\|^worst slack" $(ECO2_LOGS)/eco_size.log || true
	head -1 $(ECO2_FLOW)/eco_size.txt
	touch $@

eco2-route: $(ECO2)/route.done

$(ECO2_KEYS)/route.key: $(ECO2_KEYS)/size.key FORCE
	@$(call update_key,$@,$(ECO2_KEYS)/size.key flow/eco2_route.tcl,)

$(ECO2)/route.done: $(ECO2_KEYS)/route.key $(ECO2)/size.done
	rm -f $(ECO2_RESULTS)/5_* $(ECO2_RESULTS)/6_*
	$(call eco2_script,flow/eco2_route.tcl,eco_route,ECO_START=eco_size ECO_REPORT=$(CURDIR)/$(ECO2_FLOW)/eco_route.txt) \
	    || { tail -20 $(ECO2_LOGS)/eco_route.log; exit 1; }
	grep "Number of violations" $(ECO2_LOGS)/eco_route.log | tail -1
	cat $(ECO2_FLOW)/eco_route.txt
	touch $@

eco2-final: $(ECO2)/final.done
eco2: eco2-final

$(ECO2_KEYS)/final.key: $(ECO2_KEYS)/route.key FORCE
	@$(call update_key,$@,$(ECO2_KEYS)/route.key flow/scan_trace.tcl flow/scan_links.tcl scripts/eco_windows.py,$(ECO2_FROZEN_REASON))

$(ECO2)/final.done: $(ECO2_KEYS)/final.key $(ECO2)/route.done
	rm -f $(ECO2_RESULTS)/6_*
	$(ECO2_ORFS) do-finish > $(ECO2_LOGS)/orfs_final.log 2>&1
	$(ECO2_ORFS) do-gds > $(ECO2_LOGS)/orfs_gds.log 2>&1
	for view in odb def v spef gds; do cp $(ECO2_RESULTS)/6_final.$$view $(ECO2_FLOW)/final.$$view; done
	$(call eco2_script,flow/scan_trace.tcl,scan_trace,SCAN_DESIGN=6_final SCAN_TABLE=$(CURDIR)/$(ECO2_FLOW)/scan_chains.txt)
	cat $(ECO2_FLOW)/scan_chains.txt
	python3 scripts/eco_windows.py --start $(ECO1_FLOW)/final.def --final $(ECO2_FLOW)/final.def \
	    --out $(ECO2_FLOW)/eco_windows.txt --frozen $(ECO2_FLOW)/frozen.toml --frozen-start $(ECO1_FLOW)/final.def \
	    --generator "make eco2-final" --moved-by "" --reason "$(ECO2_FROZEN_REASON)"
	touch $(ECO2_FLOW)/final.done
	touch $@

ECO2_FROZEN_REASON := the patch removes the gates that no longer drive anything, and the setup repair of its cone moves the cells that it resized, but no other cell

# ---------------------------------------------------------------
# Sign-off of the ECO level
# ---------------------------------------------------------------
ECO2_LEVEL = BUILD=$(ECO2_FLOW) FINAL_DONE= SIGNOFF_CONFIG=signoff/pbuf_eco2.toml \
             SIGNOFF_OUT=build/signoff/pbuf_eco2 VIEWS_COMMITTED=views/eco2 MANIFEST_FOLDER=$(ECO2_FLOW)/views \
             FOUR_STATE_DESIGN=$(ECO2_DESIGN) RTL_FILES="$(ECO2_RTL)" IMAGE_NAME=layout_eco2 \
             IR_LIMITS=signoff/pbuf_eco2.limits.toml

signoff-eco2: $(ECO2)/final.done
	$(MAKE) --no-print-directory $(ECO2_LEVEL) views
	$(MAKE) --no-print-directory $(ECO2_LEVEL) signoff-run

# The ECO's text views, models and manifest into views/eco2 for a commit
eco2-views-update: $(ECO2)/final.done
	$(MAKE) --no-print-directory $(ECO2_LEVEL) views-update

ECO2_IR_RUN      ?= build/signoff/pbuf_eco2
ECO2_IR_RUN_TEXT ?= signoff run signoff/pbuf_eco2.toml -j $(THREADS), by make signoff-eco2

eco2-ir-views: eco2-src
	$(MAKE) --no-print-directory $(ECO2_LEVEL) IR_RUN=$(ECO2_IR_RUN) IR_RUN_TEXT="$(ECO2_IR_RUN_TEXT)" ir-views

eco2-own-checks: eco2-src
	$(MAKE) --no-print-directory $(ECO2_LEVEL) -k own-checks

# Pictures: the routed wires, and the cells that the ECO added (red),
# resized (yellow) and moved (orange) over the rest
eco2-image: $(ECO2)/final.done
	IMAGE_MODE=changed IMAGE_START=$(CURDIR)/$(ECO1_FLOW)/final.def IMAGE_DEF=$(CURDIR)/$(ECO2_FLOW)/final.def \
	    IMAGE_FILE=$(CURDIR)/$(ECO2_FLOW)/layout_changed.png PLATFORM_DIR=$(PLATFORM_DIR) \
	    klayout -zz -r scripts/layout_image.py > $(ECO2_LOGS)/layout_image_changed.log 2>&1
	grep -h "^layout_image" $(ECO2_LOGS)/layout_image_changed.log
	cp $(ECO2_FLOW)/layout_changed.png doc/layout_eco2_changed.png

# ---------------------------------------------------------------
# Function: lock, design, bench, coverage and mutants on the patched RTL
# ---------------------------------------------------------------
eco2-function: eco2-src
	mkdir -p $(CI_OUT)
	signoff run signoff/pbuf_eco2.toml --only $(CI_FUNCTION) --out $(CI_OUT)/eco2_function -j $(CI_THREADS)

# The ECO's bench on release 1.1's RTL: the fairness run, which holds the
# acknowledgement case, with the bench and model of ECO 2 and the RTL of
# release 1.1. The acknowledgement bound must fail there.
ECO2_BEFORE := $(ECO2)/before
eco2_fairness_run = python3 scripts/bench_case.py --design $(ECO2_DESIGN) --command "$(bench_command)" \
                    --plusargs "+test=fairness +seed=6"

eco2-before: eco2-src eco1-src
	rm -rf $(ECO2_BEFORE)
	mkdir -p $(ECO2_BEFORE)
	if $(eco2_fairness_run) --rtl-dir $(ECO1_SRC)/rtl --out $(ECO2_BEFORE)/run > $(ECO2_BEFORE)/result.txt; then \
	    cat $(ECO2_BEFORE)/result.txt; \
	    echo "eco2-before: the bench accepted release 1.1's acknowledgement rule"; exit 1; \
	fi
	cat $(ECO2_BEFORE)/result.txt
	grep -m3 "ERROR" $(ECO2_BEFORE)/run/run.log
