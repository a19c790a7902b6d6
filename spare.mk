# ---------------------------------------------------------------
# spare.mk  Spare cells on a routed database (release 1.5), and the
# metal-only trial of ECO 2 on them
# ---------------------------------------------------------------
# The spare stage places the plan's spare cells and their tie cells in
# free sites of a final database, holds every other cell, routes the
# tie nets alone and writes fill and GDS as the base's flow does. It
# runs on two bases:
#   build/spare             release 1.4's final database: pbuf_spare
#   build/spare_trial/base  release 1.1's final database, on which
#                           ECO 2 was made: the trial's start
# Both take the plan that scripts/spare_plan.py draws from release
# 1.4's final DEF, so that the trial judges the plan that is released.
# The trial (build/spare_trial/flow) then builds ECO 2's patch from
# spare cells alone, with wires only.

SPARE          := build/spare
SPARE_FLOW     := $(SPARE)/flow
SPARE_KEYS     := $(SPARE)/keys
SPARE_RESULTS  := $(SPARE_FLOW)/orfs/results/asap7/$(TOP)/base
TRIAL_BASE     := build/spare_trial/base
TRIAL          := build/spare_trial
TRIAL_FLOW     := $(TRIAL)/flow
TRIAL_KEYS     := $(TRIAL)/keys
TRIAL_LOGS     := $(TRIAL_FLOW)/logs
TRIAL_RESULTS  := $(TRIAL_FLOW)/orfs/results/asap7/$(TOP)/base

SPARE_PLAN_REF       := $(ECO2_FLOW)/final.def
SPARE_TIE_CELL       := TIELOx1_ASAP7_75t_L
SPARE_INPUTS_PER_TIE := 24
SPARE_WINDOW_UM      := 6
SPARE_SETTINGS       := tie $(SPARE_TIE_CELL) per $(SPARE_INPUTS_PER_TIE) window $(SPARE_WINDOW_UM)
SPARE_FROZEN_REASON  := spare and tie cells take free sites, and the fill that they cover is replaced; the spare flip-flops, whose clocks are tied low and so off the tree, are excepted because the clock tree item counts every added flip-flop as a sink

.PHONY: spare-src spare-plan spare-place spare-route spare-final spare signoff-spare spare-views-update spare-ir-views \
        spare-own-checks spare-image spare-list trial-base trial-map trial-route trial-final trial signoff-spare-trial \
        sp-plan sp-place sp-route sp-final

# ---------------------------------------------------------------
# The generic spare stage, for SP (the stage's folder), SP_BASE (the
# base's flow folder), SP_BASE_KEY and SP_BASE_DONE
# ---------------------------------------------------------------
SP_FLOW    = $(SP)/flow
SP_KEYS    = $(SP)/keys
SP_LOGS    = $(SP_FLOW)/logs
SP_RESULTS = $(SP_FLOW)/orfs/results/asap7/$(TOP)/base
SP_ORFS    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(SP_FLOW)/orfs \
             PBUF_ROOT=$(CURDIR) PBUF_BUILD=$(CURDIR)/$(SP_FLOW) $(ORFS_TOOLS)
sp_script  = $(SP_ORFS) $(3) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2) > $(SP_LOGS)/$(2).log 2>&1

sp-plan: $(SP)/plan.done
sp-place: $(SP)/place.done
sp-route: $(SP)/route.done
sp-final: $(SP)/final.done

$(SP_KEYS)/plan.key: FORCE
	@$(call update_key,$@,$(SPARE_PLAN_REF) scripts/spare_plan.py,)

$(SP)/plan.done: $(SP_KEYS)/plan.key
	mkdir -p $(SP)
	python3 scripts/spare_plan.py --def $(SPARE_PLAN_REF) --tcl $(SP)/plan.tcl --report $(SP)/plan.txt
	touch $@

$(SP_KEYS)/place.key: $(SP_KEYS)/plan.key FORCE
	@$(call update_key,$@,$(SP_KEYS)/plan.key $(SP_BASE_KEY) flow/spare_place.tcl,$(SPARE_SETTINGS))

$(SP)/place.done: $(SP_KEYS)/place.key $(SP)/plan.done
	rm -rf $(SP_FLOW)/orfs
	mkdir -p $(SP_RESULTS) $(SP_LOGS)
	cp $(SP_BASE)/orfs/results/asap7/$(TOP)/base/6_final.odb $(SP_RESULTS)/eco_start.odb
	cp $(SP_BASE)/orfs/results/asap7/$(TOP)/base/6_final.sdc $(SP_RESULTS)/eco_start.sdc
	cp $(SP_BASE)/orfs/results/asap7/$(TOP)/base/2_1_floorplan.odb $(SP_BASE)/orfs/results/asap7/$(TOP)/base/1_synth.sdc $(SP_RESULTS)/
	$(call sp_script,flow/spare_place.tcl,spare_place,ECO_START=eco_start ECO_OUT=spare_place \
	    SPARE_PLAN=$(CURDIR)/$(SP)/plan.tcl SPARE_TIE_CELL=$(SPARE_TIE_CELL) SPARE_INPUTS_PER_TIE=$(SPARE_INPUTS_PER_TIE) \
	    SPARE_WINDOW_UM=$(SPARE_WINDOW_UM) ECO_REPORT=$(CURDIR)/$(SP_FLOW)/spare_place.txt) \
	    || { tail -20 $(SP_LOGS)/spare_place.log; exit 1; }
	grep -h "DPL-\|GRT-07\|GRT-9010" $(SP_LOGS)/spare_place.log || true
	grep -v removed_fill $(SP_FLOW)/spare_place.txt
	touch $@

$(SP_KEYS)/route.key: $(SP_KEYS)/place.key FORCE
	@$(call update_key,$@,$(SP_KEYS)/place.key flow/spare_route.tcl,)

$(SP)/route.done: $(SP_KEYS)/route.key $(SP)/place.done
	rm -f $(SP_RESULTS)/5_* $(SP_RESULTS)/6_*
	$(call sp_script,flow/spare_route.tcl,spare_route,ECO_START=spare_place ECO_REPORT=$(CURDIR)/$(SP_FLOW)/spare_route.txt) \
	    || { tail -20 $(SP_LOGS)/spare_route.log; exit 1; }
	grep "Number of violations" $(SP_LOGS)/spare_route.log | tail -1
	cat $(SP_FLOW)/spare_route.txt
	touch $@

$(SP_KEYS)/final.key: $(SP_KEYS)/route.key FORCE
	@$(call update_key,$@,$(SP_KEYS)/route.key flow/scan_trace.tcl flow/scan_links.tcl scripts/spare_frozen.py,$(SPARE_FROZEN_REASON) $(SP_FROZEN_START) $(SP_KEEP))

$(SP)/final.done: $(SP_KEYS)/final.key $(SP)/route.done
	rm -f $(SP_RESULTS)/6_*
	$(SP_ORFS) do-finish > $(SP_LOGS)/orfs_final.log 2>&1
	$(SP_ORFS) do-gds > $(SP_LOGS)/orfs_gds.log 2>&1
	for view in odb def v spef gds; do cp $(SP_RESULTS)/6_final.$$view $(SP_FLOW)/final.$$view; done
	$(call sp_script,flow/scan_trace.tcl,scan_trace,SCAN_DESIGN=6_final SCAN_TABLE=$(CURDIR)/$(SP_FLOW)/scan_chains.txt)
	cat $(SP_FLOW)/scan_chains.txt
	python3 scripts/spare_frozen.py --start $(SP_BASE)/final.def --final $(SP_FLOW)/final.def \
	    --frozen $(SP_FLOW)/frozen.toml --frozen-start $(SP_FROZEN_START) --keep $(SP_KEEP) \
	    --generator "make $(SP_TARGET)" --reason "$(SPARE_FROZEN_REASON)" --except-flops
	touch $(SP_FLOW)/final.done
	touch $@

# ---------------------------------------------------------------
# Release 1.5: the spare stage on release 1.4's final database
# ---------------------------------------------------------------
SPARE_VARS = SP=$(SPARE) SP_BASE=$(ECO2_FLOW) SP_BASE_KEY=$(ECO2_KEYS)/final.key SP_TARGET=spare-final \
             SP_FROZEN_START=$(ECO2_FLOW)/final.def SP_KEEP=ports,pins,pin_order,outline,placement,clock_tree

spare-final: $(ECO2)/final.done
	$(MAKE) --no-print-directory $(SPARE_VARS) sp-final
spare: spare-final

# ---------------------------------------------------------------
# The trial's base: the same stage on release 1.1's final database
# ---------------------------------------------------------------
TRIAL_BASE_VARS = SP=$(TRIAL_BASE) SP_BASE=$(ECO1_FLOW) SP_BASE_KEY=$(ECO1_KEYS)/final.key SP_TARGET=trial-base \
                  SP_FROZEN_START=$(ECO1_FLOW)/final.def SP_KEEP=ports,pins,pin_order,outline,placement,clock_tree

trial-base: $(ECO1)/final.done $(ECO2)/final.done
	$(MAKE) --no-print-directory $(TRIAL_BASE_VARS) sp-final

# ---------------------------------------------------------------
# Sources of release 1.5: release 1.4's, with the bench's own patch
# ---------------------------------------------------------------
SPARE_SRC     := $(SPARE)/src
SPARE_DESIGN  := spare/design.json
SPARE_PATCHES := $(ECO2_PATCHES) $(wildcard spare/bench.patch)
SPARE_RTL     := $(subst build/spare/src/,$(SPARE_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(SPARE_DESIGN)"))["files"]))' 2>/dev/null))

spare-src: $(SPARE)/src.done

$(SPARE_KEYS)/src.key: FORCE
	@$(call update_key,$@,$(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.sv) $(SPARE_PATCHES),)

$(SPARE)/src.done: $(SPARE_KEYS)/src.key
	rm -rf $(SPARE_SRC)
	mkdir -p $(SPARE_SRC)
	cp -r rtl tb model $(SPARE_SRC)/
	for patch in $(SPARE_PATCHES); do (cd $(SPARE_SRC) && patch -p1 -s --no-backup-if-mismatch < $(CURDIR)/$$patch) || exit 1; done
	touch $@

# ---------------------------------------------------------------
# Metal-only trial of ECO 2 on the trial's base
# ---------------------------------------------------------------
# ECO 2's patch (scripts/eco_patch.py on release 1.1's final netlist,
# which the base holds unchanged beside its spares) is built from
# spares; rebuffer40079, which ECO 2 resized, hands its load to a
# spare buffer instead.
TRIAL_SWAP := rebuffer40079:BUF
TRIAL_TOP_LAYER := M6
TRIAL_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(TRIAL_FLOW)/orfs \
             PBUF_ROOT=$(CURDIR) PBUF_BUILD=$(CURDIR)/$(TRIAL_FLOW) $(ORFS_TOOLS)
trial_script = $(TRIAL_ORFS) $(3) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2) > $(TRIAL_LOGS)/$(2).log 2>&1
TRIAL_BASE_RESULTS := $(TRIAL_BASE)/flow/orfs/results/asap7/$(TOP)/base
TRIAL_FROZEN_REASON := a metal-only change: the spares take the patch, and every cell of the spare base, fill included, keeps its kind and place

# The base and the patch are brought up to date first, so that the
# keys below read their new keys
trial-map trial-route trial-final: trial-%:
	$(MAKE) --no-print-directory trial-base eco2-patch
	$(MAKE) --no-print-directory $(TRIAL)/$*.done

$(TRIAL_KEYS)/map.key: FORCE
	@$(call update_key,$@,$(TRIAL_BASE)/keys/final.key $(ECO2_KEYS)/patch.key flow/spare_eco.tcl flow/scan_links.tcl,$(TRIAL_SWAP) $(TRIAL_TOP_LAYER))

$(TRIAL)/map.done: $(TRIAL_KEYS)/map.key
	rm -rf $(TRIAL_FLOW)/orfs
	mkdir -p $(TRIAL_RESULTS) $(TRIAL_LOGS)
	cp $(TRIAL_BASE_RESULTS)/6_final.odb $(TRIAL_RESULTS)/eco_start.odb
	cp $(TRIAL_BASE_RESULTS)/6_final.sdc $(TRIAL_RESULTS)/eco_start.sdc
	cp $(TRIAL_BASE_RESULTS)/2_1_floorplan.odb $(TRIAL_BASE_RESULTS)/1_synth.sdc $(TRIAL_RESULTS)/
	$(call trial_script,flow/spare_eco.tcl,spare_eco,ECO_START=eco_start ECO_OUT=spare_eco ECO_SWAP="$(TRIAL_SWAP)" ECO_TOP_LAYER=$(TRIAL_TOP_LAYER) \
	    ECO_PATCH=$(CURDIR)/$(ECO2)/patch/patch.tcl ECO_MAP=$(CURDIR)/$(TRIAL_FLOW)/spare_eco.txt) \
	    || { tail -20 $(TRIAL_LOGS)/spare_eco.log; exit 1; }
	cat $(TRIAL_FLOW)/spare_eco.txt
	touch $@

$(TRIAL_KEYS)/route.key: $(TRIAL_KEYS)/map.key FORCE
	@$(call update_key,$@,$(TRIAL_KEYS)/map.key flow/spare_route.tcl,)

$(TRIAL)/route.done: $(TRIAL_KEYS)/route.key $(TRIAL)/map.done
	rm -f $(TRIAL_RESULTS)/5_* $(TRIAL_RESULTS)/6_*
	$(call trial_script,flow/spare_route.tcl,spare_route,ECO_START=spare_eco ECO_REPORT=$(CURDIR)/$(TRIAL_FLOW)/spare_route.txt \
	    ECO_THROUGH="$$(sed -n 's/^spare_eco used //p' $(TRIAL_FLOW)/spare_eco.txt)") \
	    || { tail -20 $(TRIAL_LOGS)/spare_route.log; exit 1; }
	grep "Number of violations" $(TRIAL_LOGS)/spare_route.log | tail -1
	cat $(TRIAL_FLOW)/spare_route.txt
	touch $@

# Layers that the trial holds unchanged, judged by the sign-off's frozen
# check, which counts a via on the metal layers above and below it too
TRIAL_LAYERS := V7,M8,V8,M9

trial: trial-final

$(TRIAL_KEYS)/final.key: $(TRIAL_KEYS)/route.key FORCE
	@$(call update_key,$@,$(TRIAL_KEYS)/route.key flow/scan_trace.tcl flow/scan_links.tcl scripts/spare_frozen.py scripts/layer_changes.py,$(TRIAL_FROZEN_REASON) $(TRIAL_LAYERS))

$(TRIAL)/final.done: $(TRIAL_KEYS)/final.key $(TRIAL)/route.done
	rm -f $(TRIAL_RESULTS)/6_*
	$(TRIAL_ORFS) do-finish > $(TRIAL_LOGS)/orfs_final.log 2>&1
	$(TRIAL_ORFS) do-gds > $(TRIAL_LOGS)/orfs_gds.log 2>&1
	for view in odb def v spef gds; do cp $(TRIAL_RESULTS)/6_final.$$view $(TRIAL_FLOW)/final.$$view; done
	$(call trial_script,flow/scan_trace.tcl,scan_trace,SCAN_DESIGN=6_final SCAN_TABLE=$(CURDIR)/$(TRIAL_FLOW)/scan_chains.txt)
	cat $(TRIAL_FLOW)/scan_chains.txt
	python3 scripts/layer_changes.py --start $(TRIAL_BASE)/flow/final.def --final $(TRIAL_FLOW)/final.def \
	    --out $(TRIAL_FLOW)/layer_changes.txt --held $(TRIAL_LAYERS)
	python3 scripts/spare_frozen.py --start $(TRIAL_BASE)/flow/final.def --final $(TRIAL_FLOW)/final.def --no-removal \
	    --frozen $(TRIAL_FLOW)/frozen.toml --frozen-start $(TRIAL_BASE)/flow/final.def \
	    --keep base_layers,pins,pin_order,outline --layers $(TRIAL_LAYERS) \
	    --generator "make trial-final" --reason "$(TRIAL_FROZEN_REASON)"
	touch $(TRIAL_FLOW)/final.done
	touch $@

# ---------------------------------------------------------------
# Sign-off of release 1.5 and of the trial
# ---------------------------------------------------------------
SPARE_LEVEL = BUILD=$(SPARE_FLOW) FINAL_DONE= SIGNOFF_CONFIG=signoff/pbuf_spare.toml \
              SIGNOFF_OUT=build/signoff/pbuf_spare VIEWS_COMMITTED=views/spare MANIFEST_FOLDER=$(SPARE_FLOW)/views \
              FOUR_STATE_DESIGN=$(SPARE_DESIGN) RTL_FILES="$(SPARE_RTL)" IMAGE_NAME=layout_spare \
              IR_LIMITS=signoff/pbuf_spare.limits.toml

signoff-spare: spare-final spare-src
	$(MAKE) --no-print-directory $(SPARE_LEVEL) views
	$(MAKE) --no-print-directory spare-list
	$(MAKE) --no-print-directory $(SPARE_LEVEL) signoff-run

spare-views-update: spare-final
	$(MAKE) --no-print-directory $(SPARE_LEVEL) views-update
	$(MAKE) --no-print-directory spare-list
	cp $(SPARE_FLOW)/views/spares.txt views/spare/

# The spare list for the chip's later ECOs, its figures, and the reach
# of each kind from the logic cells
SPARE_BASIC_KINDS = $(shell python3 -c 'import re; s=open("scripts/spare_plan.py").read(); b=s[s.index("BASIC = ["):]; b=b[:b.index("]")]; print(",".join(sorted(set(re.findall(r"\"(\S+?)\"", b)))))')
SPARE_LEFS     = $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SPARE_LIBS_TT  = $(foreach group,AO OA SIMPLE,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_LVT_TT_nldm_211120.lib.gz) \
                 $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz \
                 $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib

spare-list: spare-final
	mkdir -p $(SPARE_FLOW)/views
	python3 scripts/spare_list.py --def $(SPARE_FLOW)/final.def --lef $(SPARE_LEFS) --liberty $(SPARE_LIBS_TT) \
	    --list $(SPARE_FLOW)/views/spares.txt --summary $(SPARE_FLOW)/spare_summary.txt --generator "make spare-list"
	python3 scripts/spare_reach.py --def $(SPARE_FLOW)/final.def --lef $(SPARE_LEFS) --eco-def $(ECO2_FLOW)/final.def \
	    --basic $(SPARE_BASIC_KINDS) --out $(SPARE_FLOW)/spare_reach.txt

SPARE_IR_RUN      ?= build/signoff/pbuf_spare
SPARE_IR_RUN_TEXT ?= signoff run signoff/pbuf_spare.toml -j $(THREADS), by make signoff-spare

spare-ir-views: spare-src
	$(MAKE) --no-print-directory $(SPARE_LEVEL) IR_RUN=$(SPARE_IR_RUN) IR_RUN_TEXT="$(SPARE_IR_RUN_TEXT)" ir-views

spare-own-checks: spare-src
	$(MAKE) --no-print-directory $(SPARE_LEVEL) -k own-checks

# The trial is signed off whole once, outside make signoff; it has no
# hand-off views, so the model check is not among its own checks
TRIAL_LEVEL = BUILD=$(TRIAL_FLOW) FINAL_DONE= SIGNOFF_CONFIG=signoff/pbuf_spare_trial.toml \
              SIGNOFF_OUT=build/signoff/pbuf_spare_trial FOUR_STATE_DESIGN=$(ECO2_DESIGN) RTL_FILES="$(ECO2_RTL)" \
              IR_LIMITS=signoff/pbuf_spare_trial.limits.toml \
              OWN_CHECKS="check-scan check-final-floorplan check-clocks check-slvt check-ir own-four-state worst-paths"

signoff-spare-trial: trial-final eco2-src
	$(MAKE) --no-print-directory $(TRIAL_LEVEL) signoff-run

# Picture of the spares over release 1.5's layout, with one cluster
# drawn larger
spare-image: spare-final
	mkdir -p $(SPARE_FLOW)/logs
	IMAGE_MODE=spares IMAGE_DEF=$(CURDIR)/$(SPARE_FLOW)/final.def IMAGE_FILE=$(CURDIR)/$(SPARE_FLOW)/layout_spare.png \
	    PLATFORM_DIR=$(PLATFORM_DIR) klayout -zz -r scripts/layout_image.py > $(SPARE_FLOW)/logs/layout_image_spare.log 2>&1
	grep -h "^layout_image" $(SPARE_FLOW)/logs/layout_image_spare.log
	cp $(SPARE_FLOW)/layout_spare.png doc/layout_spare.png
