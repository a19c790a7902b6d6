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

# The flow settings of the level; a derivative's include these and
# change what differs
FLOW_CONFIG       ?= flow/config.mk
FLOW_CONFIG_FILES ?= flow/config.mk
LOGS         := $(BUILD)/logs

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

ORFS_RESULTS := $(BUILD)/orfs/results/asap7/$(TOP)/base

# The final layout that views and checks depend on. The ECO level runs
# them with this empty, on a layout that its own stages built.
FINAL_DONE ?= $(BUILD)/final.done
ORFS_REPORTS := $(BUILD)/orfs/reports/asap7/$(TOP)/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(CURDIR)/$(BUILD)/orfs \
       PBUF_ROOT=$(CURDIR) PBUF_BUILD=$(CURDIR)/$(BUILD) $(ORFS_TOOLS)

# Each stage has a key: a hash of its inputs' contents and of the key
# before it. A key file is rewritten only when that hash moves, so a
# stage reruns on a change of content, never on a new date alone.
# $(call update_key,KEY,FILES,TEXT)
# The new key goes to a file of the calling shell's own, so that two
# chains of make signoff can check a shared key at once.
update_key = mkdir -p $(dir $(1)); \
             { sha256sum $(2) /dev/null; echo '$(3)'; } | sed 's|  $(CURDIR)/|  |' | sha256sum > $(1).new.$$$$; \
             if cmp -s $(1).new.$$$$ $(1); then rm $(1).new.$$$$; else mv $(1).new.$$$$ $(1); echo "stage key changed: $(notdir $(1))"; fi

# $(call pnr_script,SCRIPT,LOG): a script in the ORFS environment
pnr_script = $(ORFS) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2) > $(LOGS)/$(2).log 2>&1

# $(call report_stage,STAGE)
report_stage = REPORT_STAGE=$(1) $(call pnr_script,flow/report_stage.tcl,report_$(1))

# $(call write_def,ODB,DEF)
write_def = ODB_FILE=$(1) DEF_FILE=$(2) $(PNR_RUN) $(FLOW_HOME)/scripts/write_def.tcl > $(LOGS)/$(notdir $(2)).log 2>&1

.PHONY: signoff-pbuf signoff-run
.PHONY: all synth floorplan place groute ir cts grt drt final ci-flow checks check-constraints \
        check-layout check-floorplan test-check-floorplan power-sources versions clean FORCE \
        gds lef lib netlist spef sdc image signoff own-checks test-own-checks check-scan \
        check-final-floorplan check-clocks check-slvt check-ir own-four-state worst-paths
all: final

# ---------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------
synth: $(BUILD)/synth.done

# Settings that a level gives its constraints from the command line; they
# count in the stage keys like the files
LEVEL_SETTINGS = $(if $(PBUF_CLK_PERIOD_PS), clk $(PBUF_CLK_PERIOD_PS))$(if $(PBUF_QRST_CROSSING_PS), qrst $(PBUF_QRST_CROSSING_PS))$(if $(PBUF_RESET_EXCEPTIONS), reset $(PBUF_RESET_EXCEPTIONS))

$(KEYS)/synth.key: FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL: design.json lists no files"; exit 1; }
	@$(call update_key,$@,$(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk,$(TOP)$(LEVEL_SETTINGS))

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

# FLOOR_FILES names a level's own floorplan scripts, which its flow
# settings call
FLOOR_FILES ?=

$(KEYS)/floorplan.key: $(BUILD)/synth.done FORCE
	@$(call update_key,$@,$(BUILD)/synth/$(TOP).v $(SDC_FILES) $(FLOW_CONFIG_FILES) flow/load_hook.tcl flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl flow/pdn_rows.tcl $(FLOOR_FILES) tools/tools.mk,)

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

# Files that a level's placement hooks read besides the flow's own
PLACE_INPUTS ?=

$(KEYS)/place.key: $(KEYS)/floorplan.key FORCE
	@$(call update_key,$@,$(KEYS)/floorplan.key $(FLOW_CONFIG_FILES) flow/pins.tcl flow/scan_stitch.tcl flow/input_buffers.tcl flow/pins_frozen.tcl $(PLACE_INPUTS),)

$(BUILD)/place.done: $(KEYS)/place.key $(BUILD)/floorplan.done
	rm -f $(ORFS_RESULTS)/3_*
	$(ORFS) do-place > $(LOGS)/orfs_place.log 2>&1
	cp $(ORFS_RESULTS)/3_place.odb $(BUILD)/place.odb
	$(call write_def,$(CURDIR)/$(BUILD)/place.odb,$(CURDIR)/$(BUILD)/place.def)
	$(call report_stage,place)
	cat $(BUILD)/scan_chains.txt $(BUILD)/report_place.txt
	if [ -f $(BUILD)/input_buffers.txt ]; then tail -1 $(BUILD)/input_buffers.txt; fi
	touch $@

# ---------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------
cts: $(BUILD)/cts.done

# Files that a level's clock-tree hooks read besides the flow's own
CTS_INPUTS ?=

$(KEYS)/cts.key: $(KEYS)/place.key FORCE
	@$(call update_key,$@,$(KEYS)/place.key $(SDC_FILES) flow/clock_tree.tcl flow/clock_join.tcl $(CTS_INPUTS),)

$(BUILD)/cts.done: $(KEYS)/cts.key $(BUILD)/place.done
	rm -f $(ORFS_RESULTS)/4_* $(ORFS_RESULTS)/5_* $(ORFS_RESULTS)/6_*
	$(ORFS) do-cts > $(LOGS)/orfs_cts.log 2>&1
	cp $(ORFS_RESULTS)/4_cts.odb $(BUILD)/cts.odb
	$(call write_def,$(CURDIR)/$(BUILD)/cts.odb,$(CURDIR)/$(BUILD)/cts.def)
	$(call report_stage,cts)
	cat $(BUILD)/clock_join.txt $(BUILD)/report_cts.txt
	touch $@

# ---------------------------------------------------------------
# Global route with repair, then detailed route and fill cells
# ---------------------------------------------------------------
grt: $(BUILD)/grt.done

$(KEYS)/grt.key: $(KEYS)/cts.key FORCE
	@$(call update_key,$@,$(KEYS)/cts.key,)

$(BUILD)/grt.done: $(KEYS)/grt.key $(BUILD)/cts.done
	rm -f $(ORFS_RESULTS)/5_* $(ORFS_RESULTS)/6_*
	$(ORFS) do-grt > $(LOGS)/orfs_grt.log 2>&1
	cp $(ORFS_RESULTS)/5_1_grt.odb $(BUILD)/grt.odb
	$(call write_def,$(CURDIR)/$(BUILD)/grt.odb,$(CURDIR)/$(BUILD)/grt.def)
	$(call report_stage,grt)
	sed -n '/Final congestion report/,/Total wirelength/p' $(LOGS)/orfs_grt.log | tail -16
	cat $(BUILD)/report_grt.txt
	touch $@

drt: $(BUILD)/drt.done

$(KEYS)/drt.key: $(KEYS)/grt.key FORCE
	@$(call update_key,$@,$(KEYS)/grt.key flow/route_repair.tcl,)

$(BUILD)/drt.done: $(KEYS)/drt.key $(BUILD)/grt.done
	rm -f $(ORFS_RESULTS)/5_2_* $(ORFS_RESULTS)/5_3_* $(ORFS_RESULTS)/5_route* $(ORFS_RESULTS)/6_*
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(LOGS)/orfs_drt.log 2>&1
	cp $(ORFS_RESULTS)/5_route.odb $(BUILD)/route.odb
	$(call write_def,$(CURDIR)/$(BUILD)/route.odb,$(CURDIR)/$(BUILD)/route.def)
	touch $@

# ---------------------------------------------------------------
# Buffers at long input wires, on the routed database
# ---------------------------------------------------------------
# A level that sets PIN_BUFFER_UM gives every input whose nearest load
# lies further from its pin a PIN_BUFFER_CELL beside the pin
# (flow/pin_buffers.tcl); the final stage then takes that database.
# Other levels go from the detailed route to the final stage.
PIN_BUFFER_UM   ?=
PIN_BUFFER_CELL ?= BUFx4_ASAP7_75t_L
ifneq ($(PIN_BUFFER_UM),)
ROUTED_KEY  := $(KEYS)/pinbuf.key
ROUTED_DONE := $(BUILD)/pinbuf.done
else
ROUTED_KEY  := $(KEYS)/drt.key
ROUTED_DONE := $(BUILD)/drt.done
endif

.PHONY: pinbuf
pinbuf: $(BUILD)/pinbuf.done

$(KEYS)/pinbuf.key: $(KEYS)/drt.key FORCE
	@$(call update_key,$@,$(KEYS)/drt.key flow/pin_buffers.tcl,$(PIN_BUFFER_UM) $(PIN_BUFFER_CELL))

$(BUILD)/pinbuf.done: $(KEYS)/pinbuf.key $(BUILD)/drt.done
	test -n "$(PIN_BUFFER_UM)"
	rm -f $(ORFS_RESULTS)/6_*
	cp $(BUILD)/route.odb $(ORFS_RESULTS)/5_pinbuf_start.odb
	PIN_BUFFER_START=5_pinbuf_start PIN_BUFFER_UM=$(PIN_BUFFER_UM) PIN_BUFFER_CELL=$(PIN_BUFFER_CELL) \
	    PIN_BUFFER_REPORT=$(CURDIR)/$(BUILD)/pin_buffers.txt \
	    $(call pnr_script,flow/pin_buffers.tcl,pin_buffers) || { tail -20 $(LOGS)/pin_buffers.log; exit 1; }
	grep "Number of violations" $(LOGS)/pin_buffers.log | tail -1
	tail -1 $(BUILD)/pin_buffers.txt
	cp $(ORFS_RESULTS)/5_route.odb $(BUILD)/pinbuf.odb
	touch $@

# ---------------------------------------------------------------
# Final database, DEF, netlist, SPEF and merged GDS
# ---------------------------------------------------------------
final: $(BUILD)/final.done

$(KEYS)/final.key: $(ROUTED_KEY) FORCE
	@$(call update_key,$@,$(ROUTED_KEY),)

$(BUILD)/final.done: $(KEYS)/final.key $(ROUTED_DONE)
	rm -f $(ORFS_RESULTS)/6_*
	$(ORFS) do-finish > $(LOGS)/orfs_final.log 2>&1
	$(ORFS) do-gds > $(LOGS)/orfs_gds.log 2>&1
	for view in odb def v spef gds; do cp $(ORFS_RESULTS)/6_final.$$view $(BUILD)/final.$$view; done
	$(call report_stage,final)
	cat $(BUILD)/report_final.txt
	touch $@

# ---------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------
# Every view is written from the final layout into build/flow/views,
# with the tools' banners and dates replaced, so that one layout always
# gives the same bytes. The text views are committed under views/, and
# the sign-off compares them with the ones built here (rebuilt). The
# GDS, netlists and SPEF stay in build/ and are listed in the manifest.
VIEWS       := $(BUILD)/views
TEXT_VIEWS  := pbuf.lef pbuf_func.sdc pbuf_shift.sdc
BUILT_VIEWS := pbuf.gds.gz pbuf.v pbuf_sim.v pbuf.spef
SDC_MODES   := func shift

# The folder that the manifest names for the views kept in build. Releases
# 1.0 and 1.1 name build/flow/views, and their manifests must rebuild
# byte for byte.
MANIFEST_FOLDER ?= build/flow/views

.PHONY: views views-update ir-views reference-arrivals

# The SPEF and SDC are written on OpenROAD itself from the final DEF,
# as the sign-off reads the layout. The router's own extraction gave
# 161.4 pF of wire capacitance against the sign-off's 148.0, and its
# timer picked a shift-mode reference pin that OpenROAD sees no rising
# clock at, which dropped every port budget of that mode.
OPEN_PNR = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(CURDIR)/$(BUILD)/orfs \
           PBUF_ROOT=$(CURDIR) PBUF_BUILD=$(CURDIR)/$(BUILD) NUM_CORES=$(THREADS) \
           OPENROAD_EXE=$(shell command -v openroad)

views: lib gds lef netlist spef sdc
	python3 scripts/manifest.py --layout $(BUILD)/final.def --out $(VIEWS)/MANIFEST.txt --built-in $(MANIFEST_FOLDER) \
	    $(addprefix --committed ,$(TEXT_VIEWS) $(notdir $(MODELS))) $(addprefix $(VIEWS)/,$(TEXT_VIEWS) $(BUILT_VIEWS)) $(VIEWS)/*.lib
	cat $(VIEWS)/MANIFEST.txt

# Copies the text views, the timing models and the manifest into views/ for a commit
VIEWS_COMMITTED ?= views

views-update: views
	mkdir -p $(VIEWS_COMMITTED)
	cp $(addprefix $(VIEWS)/,$(TEXT_VIEWS) MANIFEST.txt) $(MODELS) $(VIEWS_COMMITTED)/

gds: $(FINAL_DONE)
	mkdir -p $(VIEWS)
	python3 scripts/gds_normalize.py $(BUILD)/final.gds $(VIEWS)/pbuf.gds
	gzip -n -f $(VIEWS)/pbuf.gds

lef: $(FINAL_DONE)
	VIEW_KIND=lef $(call pnr_script,flow/views.tcl,views_lef)
	python3 scripts/abstract_lef.py $(VIEWS)/pbuf.lef.raw $(VIEWS)/pbuf.lef \
	    --die $$(python3 scripts/die_size.py $(BUILD)/final.def) \
	    --generator "make lef (flow/views.tcl, scripts/abstract_lef.py)"

netlist: $(FINAL_DONE)
	$(call pnr_script,flow/netlist.tcl,views_netlist)
	for name in pbuf pbuf_sim; do \
	    python3 scripts/stamp_view.py $(VIEWS)/$$name.v.raw $(VIEWS)/$$name.v --generator "make netlist (flow/netlist.tcl)"; \
	done

spef: $(FINAL_DONE)
	mkdir -p $(VIEWS)
	$(OPEN_PNR) run RUN_SCRIPT=$(CURDIR)/flow/spef.tcl RUN_LOG_NAME_STEM=views_spef > $(LOGS)/views_spef.log 2>&1
	python3 scripts/stamp_view.py $(VIEWS)/pbuf.spef.raw $(VIEWS)/pbuf.spef

# The budgets' reference pins come from the hand-off SPEF. SDC_LIBERTY
# is kit for releases 1.0 and 1.1, whose views read the kit's libraries
# and must rebuild byte for byte. With mended, the clock gates are timed
# as sign-off times them, and the shift view's reference pins keep the
# registers behind the gates.
SDC_LIBERTY ?= kit
SDC_GENERATOR_kit    := make sdc (flow/sdc.tcl)
SDC_GENERATOR_mended := make sdc SDC_LIBERTY=mended (flow/sdc.tcl, flow/mended_liberty.tcl)

sdc: spef
	for mode in $(SDC_MODES); do \
	    VIEW_MODE=$$mode VIEW_LIBERTY=$(SDC_LIBERTY) $(OPEN_PNR) run RUN_SCRIPT=$(CURDIR)/flow/sdc.tcl \
	        RUN_LOG_NAME_STEM=views_sdc_$$mode > $(LOGS)/views_sdc_$$mode.log 2>&1; \
	    python3 scripts/stamp_view.py $(VIEWS)/pbuf_$$mode.sdc.raw $(VIEWS)/pbuf_$$mode.sdc \
	        --generator "$(SDC_GENERATOR_$(SDC_LIBERTY))"; \
	done

# Rising clock arrivals at the registers of both clocks, each mode and
# corner, from the kit's libraries and from the mended copies, with the
# reference pin and mean that the port budgets count from. The typical
# corner reads the kit's TT libraries, as sign-off does.
ARRIVALS_OUT     := $(BUILD)/arrivals
ARRIVALS_SPEF    ?= $(VIEWS)/pbuf.spef
ARRIVALS_CORNERS := slow typical fast

reference-arrivals:
	mkdir -p $(ARRIVALS_OUT) $(LOGS)
	rm -f $(ARRIVALS_OUT)/*.tsv
	status=0; for liberty in kit mended; do for mode in $(SDC_MODES); do for corner in $(ARRIVALS_CORNERS); do \
	    name=$${liberty}_$${mode}_$$corner; \
	    ARRIVAL_MODE=$$mode ARRIVAL_LIBERTY=$$liberty ARRIVAL_DESIGN=$(CURDIR)/$(BUILD)/final.def \
	        ARRIVAL_SPEF=$(CURDIR)/$(ARRIVALS_SPEF) ARRIVAL_OUT=$(CURDIR)/$(ARRIVALS_OUT)/$$name.tsv \
	        $(OPEN_PNR) CORNERS=$$corner TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	        run RUN_SCRIPT=$(CURDIR)/scripts/reference_arrivals.tcl RUN_LOG_NAME_STEM=arrivals_$$name \
	        > $(LOGS)/arrivals_$$name.log 2>&1 || status=1; \
	    test -s $(ARRIVALS_OUT)/$$name.tsv || { echo "reference_arrivals FAIL no output for $$name"; status=1; }; \
	done; done; done; exit $$status

# ---------------------------------------------------------------
# Layout pictures
# ---------------------------------------------------------------
# The router draws no picture, so KLayout reads its DEF. The placed
# picture has macros grey, flops and clock gates blue, buffers orange,
# other logic green, fill and taps dark. The routed one has the signal
# wires of M2 to M7 over the macros, without the supply grid.
IMAGE_NAME ?= layout

image: $(FINAL_DONE)
	for mode in placed routed; do \
	    IMAGE_MODE=$$mode IMAGE_DEF=$(CURDIR)/$(BUILD)/final.def IMAGE_FILE=$(CURDIR)/$(BUILD)/layout_$$mode.png \
	        PLATFORM_DIR=$(PLATFORM_DIR) klayout -zz -r scripts/layout_image.py > $(LOGS)/layout_image_$$mode.log 2>&1; \
	    grep "^layout_image" $(LOGS)/layout_image_$$mode.log; \
	    cp $(BUILD)/layout_$$mode.png doc/$(IMAGE_NAME)_$$mode.png; \
	done

# ---------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------
# The command runs whole, then the project's own checks. Each result
# goes to build/flow/own_checks.txt, and the target fails if any failed.
# The checks judge the last final layout as it stands and rebuild
# nothing, so that a source edited meanwhile cannot start a new layout
# under them.
SIGNOFF_CONFIG ?= signoff/pbuf.toml
SIGNOFF_OUT    ?= build/signoff/pbuf
OWN            := $(BUILD)/own_checks.txt

# SIGNOFF_ARGS passes options through, such as --record.
SIGNOFF_ARGS ?=

# By default the levels whose layout and sign-off need no ECO stage on a
# routed database: release 1.0, the derivative pbuf_t32 and the ECO 4
# levels of releases 1.9 to 1.11. The ECO levels (eco1, eco2, spare), the
# ECO 3 levels (eco3, t32-eco3, hs-eco3), which the ECO 4 levels replace,
# and the speed grade pbuf_hs, whose frozen table compares with ECO 1's
# layout, stay out, since the ECO 4 layouts need none of those stages;
# SIGNOFF_LEVELS may name them, or fewer levels. Every layout is built
# first. The sign-off runs then follow one another, each at 8
# checks at once, which peaks near 30 GB; two side by side at 4 checks
# each reached 43 GB of this machine's 47 GB (Run 21). Beside them, one
# lane writes each level's views ahead of its sign-off and runs its own
# checks once its sign-off has ended, which adds a few GB. Each lane's
# log is in build/pipeline.
SIGNOFF_THREADS ?= $(THREADS)
SIGNOFF_LEVELS  ?= pbuf t32 eco4 t32-eco4 hs-eco4
PIPELINE        := build/pipeline

# What each level's views and sign-off read: its layout, its patched
# sources and, for a frozen table, its base's layout
LAYOUTS_pbuf     := final
LAYOUTS_eco1     := eco1-final eco1-src
LAYOUTS_t32      := t32-final
LAYOUTS_hs       := hs-final eco1-final
LAYOUTS_eco2     := eco2-final eco2-src
LAYOUTS_spare    := spare-final spare-src
LAYOUTS_eco3     := eco3-layout eco3-src
LAYOUTS_t32-eco3 := t32-eco3-layout t32-eco3-src t32-final
LAYOUTS_hs-eco3  := hs-eco3-layout hs-eco3-src hs-final
LAYOUTS_eco4     := eco4-layout eco4-src
LAYOUTS_t32-eco4 := t32-eco4-layout t32-eco4-src t32-final
LAYOUTS_hs-eco4  := hs-eco4-layout hs-eco4-src hs-final
SIGNOFF_LAYOUTS  := $(foreach level,$(SIGNOFF_LEVELS),$(LAYOUTS_$(level)))

LEVEL_VARS_pbuf   =
LEVEL_VARS_eco1   = $(ECO1_LEVEL)
LEVEL_VARS_t32    = $(T32_LEVEL)
LEVEL_VARS_hs     = $(HS_LEVEL)
LEVEL_VARS_eco2   = $(ECO2_LEVEL)
LEVEL_VARS_spare  = $(SPARE_LEVEL)
LEVEL_VARS_eco3     = $(ECO3_LEVEL)
LEVEL_VARS_t32-eco3 = $(T32_ECO3_LEVEL)
LEVEL_VARS_hs-eco3  = $(HS_ECO3_LEVEL)
LEVEL_VARS_eco4     = $(ECO4_LEVEL)
LEVEL_VARS_t32-eco4 = $(T32_ECO4_LEVEL)
LEVEL_VARS_hs-eco4  = $(HS_ECO4_LEVEL)

level-views-%:
	$(MAKE) --no-print-directory $(LEVEL_VARS_$*) views
	if [ "$*" = spare ]; then $(MAKE) --no-print-directory spare-list; fi
	if [ "$*" = eco3 ] || [ "$*" = eco4 ]; then $(MAKE) --no-print-directory $*-spare-list; fi

# SIGNOFF_ARGS_LEVEL, where given, replaces SIGNOFF_ARGS for that level
# (a level's first run writes its rows with --record)
level-signoff-%:
	$(MAKE) --no-print-directory $(LEVEL_VARS_$*) signoff-only $(if $(SIGNOFF_ARGS_$*),SIGNOFF_ARGS="$(SIGNOFF_ARGS_$*)")

level-own-%:
	$(MAKE) --no-print-directory $(LEVEL_VARS_$*) signoff-own

signoff:
	$(MAKE) --no-print-directory $(SIGNOFF_LAYOUTS)
	rm -rf $(PIPELINE)
	mkdir -p $(PIPELINE)
	status=0; \
	{ for level in $(SIGNOFF_LEVELS); do \
	      $(MAKE) --no-print-directory level-views-$$level > $(PIPELINE)/views_$$level.log 2>&1 \
	          || touch $(PIPELINE)/views_$$level.failed; \
	      touch $(PIPELINE)/views_$$level.done; \
	  done; \
	  for level in $(SIGNOFF_LEVELS); do \
	      while [ ! -f $(PIPELINE)/signoff_$$level.done ]; do sleep 20; done; \
	      $(MAKE) --no-print-directory level-own-$$level > $(PIPELINE)/own_$$level.log 2>&1 \
	          || touch $(PIPELINE)/own_$$level.failed; \
	  done; } & light=$$!; \
	for level in $(SIGNOFF_LEVELS); do \
	    while [ ! -f $(PIPELINE)/views_$$level.done ]; do sleep 20; done; \
	    if [ -f $(PIPELINE)/views_$$level.failed ]; then \
	        echo "signoff $$level: views failed, not signed off"; status=1; \
	    else \
	        $(MAKE) --no-print-directory level-signoff-$$level || status=1; \
	    fi; \
	    touch $(PIPELINE)/signoff_$$level.done; \
	done; \
	wait $$light || status=1; \
	for level in $(SIGNOFF_LEVELS); do \
	    echo "=== $$level"; \
	    grep -h "^signoff exit\|^SIGNOFF\|PASS\|FAIL" $(PIPELINE)/own_$$level.log || true; \
	    if [ -f $(PIPELINE)/views_$$level.failed ] || [ -f $(PIPELINE)/own_$$level.failed ]; then \
	        echo "signoff $$level FAIL"; status=1; \
	    else \
	        echo "signoff $$level PASS, with every own check"; \
	    fi; \
	done; \
	exit $$status

signoff-pbuf: $(FINAL_DONE) views
	$(MAKE) --no-print-directory signoff-run

signoff-run: signoff-only
	$(MAKE) --no-print-directory signoff-own

signoff-only:
	rm -f $(OWN)
	status=0; signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) > $(BUILD)/signoff_run.txt 2>&1 || status=$$?; \
	    echo "signoff exit $$status" >> $(OWN); tail -1 $(BUILD)/signoff_run.txt >> $(OWN)

signoff-own:
	$(MAKE) --no-print-directory -k own-checks || true
	$(MAKE) --no-print-directory test-own-checks > $(LOGS)/test_own_checks.log 2>&1 \
	    && echo "test-own-checks PASS every check rejected its bad input" >> $(OWN) \
	    || echo "test-own-checks FAIL a check accepted its bad input" >> $(OWN)
	cat $(OWN)
	! grep -q "FAIL\|signoff exit [^0]" $(OWN)

OWN_CHECKS ?= check-scan check-final-floorplan check-clocks check-slvt check-ir own-four-state check-models worst-paths

own-checks: $(OWN_CHECKS)

# Scan shift through every chain of the final netlist
SCAN_CHAINS ?= $(BUILD)/scan_chains.txt
SCAN_OUT    ?= $(BUILD)/scan_sim

check-scan:
	@test -f $(BUILD)/final.v || { echo "check-scan FAIL no final layout; run make final" | tee -a $(OWN); exit 1; }
	python3 scripts/scan_bench.py --chains $(SCAN_CHAINS) \
	    --netlist $(BUILD)/final.v --models tb/models/*.sv --platform $(PLATFORM_DIR) --out $(SCAN_OUT)
	cd $(SCAN_OUT) && status=0 && { $(call sim_netlist,files.f,scan_tb) > scan_shift.log 2>&1 || status=$$?; }; \
	    { grep "^scan_shift" scan_shift.log || true; } | tee -a $(abspath $(OWN)); \
	    if [ $$status -ne 0 ]; then echo "scan_shift FAIL simulator exit $$status" | tee -a $(abspath $(OWN)); exit 1; fi

# Utilization, outline, pins and macros of the final layout
check-final-floorplan:
	@test -f $(BUILD)/final.v || { echo "check-final-floorplan FAIL no final layout; run make final" | tee -a $(OWN); exit 1; }
	CHECK_STAGE=start CHECK_DESIGN=$(CURDIR)/$(ORFS_RESULTS)/2_1_floorplan.odb \
	    $(call pnr_script,scripts/check_floorplan.tcl,check_floorplan_start) || true
	CHECK_DESIGN=$(CURDIR)/$(BUILD)/final.odb $(call pnr_script,scripts/check_floorplan.tcl,check_floorplan_final) || true
	grep -h "^check_floorplan" $(LOGS)/check_floorplan_start.log $(LOGS)/check_floorplan_final.log | tee -a $(OWN)
	grep -q "^check_floorplan PASS" $(LOGS)/check_floorplan_final.log

# Skew and insertion delay of every sink, each mode and corner
check-clocks:
	@test -f $(BUILD)/final.v || { echo "check-clocks FAIL no final layout; run make final" | tee -a $(OWN); exit 1; }
	status=0; for mode in func shift; do for corner in slow fast; do \
	    CHECK_MODE=$$mode CHECK_DESIGN=$(CURDIR)/$(BUILD)/final.odb CHECK_SPEF=$(CURDIR)/$(BUILD)/final.spef \
	        $(ORFS) CORNERS=$$corner run RUN_SCRIPT=$(CURDIR)/scripts/check_clocks.tcl \
	        RUN_LOG_NAME_STEM=check_clocks_$${mode}_$$corner > $(LOGS)/check_clocks_$${mode}_$$corner.log 2>&1 || status=1; \
	    grep "^check_clocks" $(LOGS)/check_clocks_$${mode}_$$corner.log | tee -a $(OWN) \
	        || { echo "check_clocks $$mode $$corner FAIL no result" | tee -a $(OWN); status=1; }; \
	done; done; exit $$status

check-slvt:
	@test -f $(BUILD)/final.v || { echo "check-slvt FAIL no final layout; run make final" | tee -a $(OWN); exit 1; }
	python3 scripts/check_slvt.py $(BUILD)/final.v | tee -a $(OWN)

# Drop maps of both rails at 1.25 times the workload's power
check-ir:
	mkdir -p $(BUILD)/ir_maps
	python3 scripts/ir_map.py --ir $(SIGNOFF_OUT)/ir --out $(BUILD)/ir_maps \
	    --die $$(python3 scripts/die_size.py $(BUILD)/final.def) | tee -a $(OWN)

# The committed maps and worst instances, from the ir folder of a
# sign-off run (IR_RUN) on the final layout
IR_RUN      ?= build/so_ir
IR_RUN_TEXT ?= signoff run $(SIGNOFF_CONFIG) --only power,ir --out $(IR_RUN) -j 4

IR_LIMITS ?= signoff/pbuf.limits.toml

ir-views:
	python3 scripts/ir_map.py --ir $(IR_RUN)/ir --out $(VIEWS_COMMITTED) --die $$(python3 scripts/die_size.py $(BUILD)/final.def) \
	    --worst $(VIEWS_COMMITTED)/ir_worst.txt --report $(IR_RUN)/report.json --limits $(IR_LIMITS) --layout $(BUILD)/final.def \
	    --run "$(IR_RUN_TEXT)"

# Every bench run in four states, through the landing check of ci.mk
own-four-state:
	mkdir -p $(LOGS)
	status=0; $(MAKE) --no-print-directory check-four-state CI_OUT=$(BUILD)/ci FOUR_STATE_DESIGN=$(FOUR_STATE_DESIGN) > $(LOGS)/four_state.log 2>&1 || status=$$?; \
	    { grep "^four_state" $(LOGS)/four_state.log || true; } | tee -a $(OWN); \
	    if [ $$status -ne 0 ]; then echo "four_state FAIL make exit $$status" | tee -a $(OWN); exit 1; fi

# Worst paths of both modes on the sign-off's parasitics, and their excerpt.
# They are timed on OpenROAD itself, whose timer sign-off uses; the
# router's timer counts port budgets from another reference.
PATHS_OUT := $(BUILD)/paths

worst-paths:
	@test -f $(SIGNOFF_OUT)/parasitics/SS.spef -a -f $(SIGNOFF_OUT)/parasitics/FF.spef \
	    || { echo "worst_paths FAIL no sign-off parasitics in $(SIGNOFF_OUT)" | tee -a $(OWN); exit 1; }
	mkdir -p $(PATHS_OUT)
	status=0; for mode in func shift; do for corner in slow fast; do \
	    spef=$(CURDIR)/$(SIGNOFF_OUT)/parasitics/$$( [ $$corner = slow ] && echo SS || echo FF ).spef; \
	    PATHS_MODE=$$mode PATHS_DESIGN=$(CURDIR)/$(BUILD)/final.def PATHS_SPEF=$$spef \
	        PATHS_OUT=$(CURDIR)/$(PATHS_OUT)/$${mode}_$$corner.rpt \
	        $(OPEN_PNR) CORNERS=$$corner run RUN_SCRIPT=$(CURDIR)/scripts/worst_paths.tcl \
	        RUN_LOG_NAME_STEM=worst_paths_$${mode}_$$corner > $(LOGS)/worst_paths_$${mode}_$$corner.log 2>&1 || status=1; \
	done; done; \
	if [ $$status -ne 0 ]; then echo "worst_paths FAIL a timing session failed" | tee -a $(OWN); exit 1; fi
	python3 scripts/path_excerpt.py --reports $(PATHS_OUT)/func_slow.rpt $(PATHS_OUT)/shift_slow.rpt \
	    $(PATHS_OUT)/func_fast.rpt $(PATHS_OUT)/shift_fast.rpt \
	    --title "Worst paths of $$(git rev-parse --short HEAD) on the sign-off's parasitics" \
	    --out $(BUILD)/worst_paths.txt | tee -a $(OWN)

# Each own check must reject its bad input under tests/cases.
test-own-checks:
	if python3 scripts/check_slvt.py tests/cases/check_slvt/slvt_heavy.v; then exit 1; fi
	if python3 scripts/check_slvt.py tests/cases/check_slvt/slvt_diluted.v; then exit 1; fi
	mkdir -p $(BUILD)/cases
	if python3 scripts/ir_map.py --ir tests/cases/check_ir --out $(BUILD)/cases --die 30 20; then exit 1; fi
	for case in tests/cases/abstract_lef/*.lef; do \
	    if python3 scripts/abstract_lef.py $$case $(BUILD)/cases/pbuf.lef --die 279.845 199.298 --generator test; then exit 1; fi; \
	done
	if CHECK_MODE=func CORNERS=slow CHECK_SINKS=tests/cases/check_clocks/late_macro.tsv \
	    tclsh scripts/check_clocks.tcl; then exit 1; fi
	if $(MAKE) --no-print-directory check-scan OWN=/dev/null SCAN_CHAINS=tests/cases/check_scan/short_chain.txt \
	    SCAN_OUT=$(BUILD)/cases/scan_sim; then exit 1; fi
	$(MAKE) --no-print-directory test-check-four-state CI_OUT=$(BUILD)/cases/ci
	$(MAKE) --no-print-directory test-check-models OWN=/dev/null
	@echo "test-own-checks: every check rejected its bad input"

# ---------------------------------------------------------------
# Setup endpoints by class
# ---------------------------------------------------------------
# Every setup endpoint at the slow corner under FAILING_SLACK_PS (ps) at
# FAILING_STAGE (place, cts or grt), then grouped by class
.PHONY: failing-endpoints
failing-endpoints:
	FAILING_STAGE=$(FAILING_STAGE) FAILING_SLACK_PS=$(FAILING_SLACK_PS) \
	    FAILING_OUT=$(CURDIR)/$(BUILD)/failing_$(FAILING_STAGE).txt \
	    $(call pnr_script,scripts/failing_endpoints.tcl,failing_$(FAILING_STAGE))
	python3 scripts/endpoint_classes.py $(BUILD)/failing_$(FAILING_STAGE).txt --top 60 | tee $(BUILD)/failing_$(FAILING_STAGE)_classes.txt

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
POWER_SOURCES ?= flow/power_sources.toml

power-sources: $(BUILD)/floorplan.done
	$(call pnr_script,scripts/power_sources.tcl,power_sources)
	cp $(BUILD)/power_sources.toml $(POWER_SOURCES)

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

include ci.mk
include models.mk
include eco1.mk
include t32.mk
include hs.mk
include eco2.mk
include spare.mk
include eco3.mk
include eco4.mk
include tools/eco.mk
