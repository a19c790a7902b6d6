# ---------------------------------------------------------------
# eco3.mk  ECO 3 levels: stored-packet queue and reset crossings
# ---------------------------------------------------------------
# ECO 3 mends the RTL of the three releases built from release 1.4's
# transmit and queue sources, and lays each out anew from synthesis on
# its base level's outline, pins and grid:
#   eco3      pbuf_eco3      the tapeout base (release 1.5's sources)
#   t32-eco3  pbuf_t32_eco3  the derivative (release 1.2's sources)
#   hs-eco3   pbuf_hs_eco3   the speed grade (release 1.3's sources)
# Each level's sources are its base's, then eco3/rtl.patch, the model and
# bench change of eco3/model.patch and the level's own bench patch, in
# build/LEVEL/src. The flow, checks and sign-off
# rules of the top Makefile run on build/LEVEL/flow with the level's own
# flow settings (eco3/*config.mk), which narrow the reset exceptions of
# the constraints (PBUF_RESET_EXCEPTIONS).

ECO3_RESET_EXCEPTIONS := synchronizers
ECO3_OWN_CHECKS := check-scan check-final-floorplan check-clocks check-slvt check-ir own-four-state check-models worst-paths \
                   check-lef test-check-lef

# $(call eco3_files,DESIGN): the RTL that a design description lists
eco3_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))' 2>/dev/null)

# ---------------------------------------------------------------
# Levels
# ---------------------------------------------------------------
# Target prefix, folder, patches, design, flow settings, sign-off name,
# committed views and the level's own make settings
ECO3_LEVELS := eco3 t32-eco3 hs-eco3

E3_DIR_eco3          := build/eco3
E3_PATCHES_eco3      := $(SPARE_PATCHES) eco3/rtl.patch eco3/model.patch $(wildcard eco3/bench.patch)
E3_DESIGN_eco3       := eco3/design.json
E3_CONFIG_eco3       := eco3/config.mk
E3_CONFIG_FILES_eco3 := flow/config.mk eco3/config.mk
E3_NAME_eco3         := pbuf_eco3
E3_VIEWS_eco3        := views/eco3
E3_IMAGE_eco3        := layout_eco3
E3_BASE_eco3         :=
E3_PINS_LEF_eco3     := views/spare/pbuf.lef
# The tapeout base's flow leaves some link and host-bus inputs with their
# first cell far from the pin, where its Liberty model missed flat timing
# by up to 12.0 ps on lrx_data (Run 24): as on the derivative, each such
# input gets a buffer beside its pin on the routed database
E3_SETTINGS_eco3     := PLACE_INPUTS=views/spare/pbuf.lef PBUF_FROZEN_START=46.1 PIN_BUFFER_UM=$(T32_PIN_BUFFER_UM)

E3_DIR_t32-eco3          := build/t32_eco3
E3_PATCHES_t32-eco3      := $(T32_PATCHES) eco3/rtl.patch eco3/model.patch $(wildcard eco3/t32_bench.patch)
E3_DESIGN_t32-eco3       := eco3/t32_design.json
E3_CONFIG_t32-eco3       := eco3/t32_config.mk
E3_CONFIG_FILES_t32-eco3 := flow/config.mk t32/config.mk eco3/t32_config.mk
E3_NAME_t32-eco3         := pbuf_t32_eco3
E3_VIEWS_t32-eco3        := views/t32_eco3
E3_IMAGE_t32-eco3        := layout_t32_eco3
E3_BASE_t32-eco3         := t32-final
E3_PINS_LEF_t32-eco3     := views/t32/pbuf.lef
E3_SETTINGS_t32-eco3     := PLACE_INPUTS=views/t32/pbuf.lef POWER_SOURCES=t32/power_sources.toml PBUF_FROZEN_START=46.1 \
                            PIN_BUFFER_UM=$(T32_PIN_BUFFER_UM)

E3_DIR_hs-eco3          := build/hs_eco3
E3_PATCHES_hs-eco3      := $(HS_PATCHES) eco3/rtl.patch eco3/model.patch $(wildcard eco3/hs_bench.patch)
E3_DESIGN_hs-eco3       := eco3/hs_design.json
E3_CONFIG_hs-eco3       := eco3/hs_config.mk
E3_CONFIG_FILES_hs-eco3 := flow/config.mk hs/config.mk eco3/hs_config.mk
E3_NAME_hs-eco3         := pbuf_hs_eco3
E3_VIEWS_hs-eco3        := views/hs_eco3
E3_IMAGE_hs-eco3        := layout_hs_eco3
E3_BASE_hs-eco3         := hs-final
E3_PINS_LEF_hs-eco3     := views/eco1/pbuf.lef
# Its first layout's Liberty model missed flat timing by 5.5 ps on
# lrx_data (Run 24), as the tapeout base's did by 12.0 ps: each input
# whose first cell lies far from its pin gets a buffer beside the pin.
# Its grid takes the via stacks that the builder leaves out beside the
# banks' halos (flow/pdn_vias.tcl), where its first layout's VSS drop
# peaked at 2.70% against 2.4%.
E3_SETTINGS_hs-eco3     := PLACE_INPUTS=views/eco1/pbuf.lef PBUF_FROZEN_START=46.1 PBUF_CLK_PERIOD_PS=$(HS_PERIOD_PS) \
                           PBUF_QRST_CROSSING_PS=$(HS_QRST_CROSSING_PS) PIN_BUFFER_UM=$(T32_PIN_BUFFER_UM) \
                           FLOOR_FILES=flow/pdn_vias.tcl

# The folder of each level's final layout: the spare stage's for the
# tapeout base, the flow's for the others
E3_LAYOUT_eco3     := build/eco3_spare/flow
E3_LAYOUT_t32-eco3 := build/t32_eco3/flow
E3_LAYOUT_hs-eco3  := build/hs_eco3/flow

# The level whose RTL each mends, on which its new bench runs must fail
E3_PRESENT_eco3     := spare
E3_PRESENT_t32-eco3 := t32
E3_PRESENT_hs-eco3  := hs
ECO3_NEW_RUNS       := tx_long_short reset_queue_skew reset_core_skew
E3_NEW_RUNS_eco3     := $(ECO3_NEW_RUNS)
E3_NEW_RUNS_t32-eco3 := $(ECO3_NEW_RUNS)
E3_NEW_RUNS_hs-eco3  := $(ECO3_NEW_RUNS)

# The build folder of that level, where it is not build/PRESENT
e3_present_dir = $(or $(E3_PRESENT_DIR_$(1)),build/$(E3_PRESENT_$(1)))

# The make settings that run the top Makefile's rules on a level's
# layout, and on its flow folder
eco3_level = BUILD=$(E3_LAYOUT_$(1)) FINAL_DONE= FLOW_CONFIG=$(E3_CONFIG_$(1)) \
             FLOW_CONFIG_FILES="$(E3_CONFIG_FILES_$(1))" RTL_FILES="$(call eco3_files,$(E3_DESIGN_$(1)))" \
             SIGNOFF_CONFIG=signoff/$(E3_NAME_$(1)).toml SIGNOFF_OUT=build/signoff/$(E3_NAME_$(1)) \
             FOUR_STATE_DESIGN=$(E3_DESIGN_$(1)) IR_LIMITS=signoff/$(E3_NAME_$(1)).limits.toml \
             OWN_CHECKS="$(ECO3_OWN_CHECKS)" SDC_LIBERTY=mended IMAGE_NAME=$(E3_IMAGE_$(1)) \
             VIEWS_COMMITTED=$(E3_VIEWS_$(1)) MANIFEST_FOLDER=$(E3_LAYOUT_$(1))/views MODEL_HOLD_CHECKS=timer \
             PBUF_RESET_EXCEPTIONS=$(ECO3_RESET_EXCEPTIONS) BASE_LEF=$(E3_PINS_LEF_$(1)) $(E3_SETTINGS_$(1))
eco3_flow_level = $(call eco3_level,$(1)) BUILD=$(E3_DIR_$(1))/flow

ECO3_LEVEL     = $(call eco3_level,eco3)
T32_ECO3_LEVEL = $(call eco3_level,t32-eco3)
HS_ECO3_LEVEL  = $(call eco3_level,hs-eco3)

# ---------------------------------------------------------------
# Rules of one level
# ---------------------------------------------------------------
define eco3_rules

.PHONY: $(1)-src $(1)-final $(1) signoff-$(1) $(1)-views-update $(1)-ir-views $(1)-own-checks \
        $(1)-function $(1)-before $(1)-check-pins test-$(1)-check-pins ci-$(1)-early

$(1)-src: $(E3_DIR_$(1))/src.done

$(E3_DIR_$(1))/keys/src.key: FORCE
	@$$(call update_key,$$@,$$(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.sv) $(E3_PATCHES_$(1)),)

$(E3_DIR_$(1))/src.done: $(E3_DIR_$(1))/keys/src.key
	rm -rf $(E3_DIR_$(1))/src
	mkdir -p $(E3_DIR_$(1))/src
	cp -r rtl tb model $(E3_DIR_$(1))/src/
	for patch in $(E3_PATCHES_$(1)); do (cd $(E3_DIR_$(1))/src && patch -p1 -s --no-backup-if-mismatch < $$(CURDIR)/$$$$patch) || exit 1; done
	touch $$@

$(addprefix $(1)-,synth floorplan place groute ir cts grt drt pinbuf final checks failing-endpoints check-clocks): $(1)-%: $(1)-src
	$$(MAKE) --no-print-directory $$(call eco3_flow_level,$(1)) $$*

$(addprefix $(1)-,image views check-models): $(1)-%: $(1)-layout
	$$(MAKE) --no-print-directory $$(call eco3_level,$(1)) $$*

$(1): $(1)-layout

# The base level's final layout, which the frozen table of the
# derivative and the speed grade compares with, and the level's hand-off
# views, then the whole sign-off and own checks
signoff-$(1): $(1)-layout $(E3_BASE_$(1))
	$$(MAKE) --no-print-directory $$(call eco3_level,$(1)) views
	$(if $(filter eco3 eco4,$(1)),$$(MAKE) --no-print-directory $(1)-spare-list)
	$$(MAKE) --no-print-directory $$(call eco3_level,$(1)) signoff-run

$(1)-views-update: $(1)-layout
	$$(MAKE) --no-print-directory $$(call eco3_level,$(1)) views-update
	$(if $(filter eco3 eco4,$(1)),$$(MAKE) --no-print-directory $(1)-spare-list && cp $(E3_LAYOUT_$(1))/views/spares.txt $(E3_VIEWS_$(1))/)

$(1)-ir-views: $(1)-src
	$$(MAKE) --no-print-directory $$(call eco3_level,$(1)) IR_RUN=build/signoff/$(E3_NAME_$(1)) \
	    IR_RUN_TEXT="signoff run signoff/$(E3_NAME_$(1)).toml -j $$(THREADS), by make signoff-$(1)" ir-views

$(1)-own-checks: $(1)-src
	$$(MAKE) --no-print-directory $$(call eco3_level,$(1)) -k own-checks

# Lock, design and bench of the mended RTL
$(1)-function: $(1)-src
	mkdir -p $$(CI_OUT)
	signoff run signoff/$(E3_NAME_$(1)).toml --only lock,design,bench --out $$(CI_OUT)/$(1)_function -j $$(CI_THREADS)

# The new bench runs on the RTL of the level that ECO 3 mends, with the
# mended level's bench and model: each must fail there
$(1)-before: $(1)-src $(E3_PRESENT_$(1))-src $(E3_BEFORE_ALSO_$(1))
	rm -rf $(E3_DIR_$(1))/before
	mkdir -p $(E3_DIR_$(1))/before
	status=0; for run in $(E3_NEW_RUNS_$(1)); do \
	    if python3 scripts/bench_case.py --design $(E3_DESIGN_$(1)) --command "$$(bench_command)" --plusargs "+test=$$$$run" \
	            --rtl-dir $(call e3_present_dir,$(1))/src/rtl --out $(E3_DIR_$(1))/before/$$$$run > $(E3_DIR_$(1))/before/$$$$run.txt; then \
	        cat $(E3_DIR_$(1))/before/$$$$run.txt; \
	        echo "$(1)-before: $$$$run passed on the RTL of $(call e3_present_dir,$(1))"; status=1; \
	    else \
	        echo "$(1)-before: $$$$run failed on the RTL of $(call e3_present_dir,$(1)), as it must"; \
	        grep -m2 "ERROR" $(E3_DIR_$(1))/before/$$$$run/run.log || { echo "$(1)-before: $$$$run gave no ERROR line"; status=1; }; \
	    fi; \
	done; exit $$$$status

# Pins, pin order and outline of the placed level against its base's
# hand-off LEF, and the same check failing with two pins swapped
$(1)-check-pins: $(1)-place
	python3 scripts/check_pins.py --def $(E3_DIR_$(1))/flow/place.def --lef $(E3_PINS_LEF_$(1))

test-$(1)-check-pins: $(1)-place
	mkdir -p $(E3_DIR_$(1))/cases
	python3 scripts/check_pins.py --def $(E3_DIR_$(1))/flow/place.def --lef $(E3_PINS_LEF_$(1)) \
	    --swap lrx_data[0],lrx_data[1] --write $(E3_DIR_$(1))/cases/pins_swapped.def
	if python3 scripts/check_pins.py --def $(E3_DIR_$(1))/cases/pins_swapped.def --lef $(E3_PINS_LEF_$(1)) \
	        > $(E3_DIR_$(1))/cases/pins_swapped.txt; then \
	    echo "check_pins accepted a layout with two pins swapped"; exit 1; \
	fi
	grep -m2 "FAIL pin lrx_data" $(E3_DIR_$(1))/cases/pins_swapped.txt

# Placement, the flow's checks, pins and the early sign-off
ci-$(1)-early: $(1)-place $(1)-checks $(1)-check-pins test-$(1)-check-pins
	signoff run signoff/$(E3_NAME_$(1)).toml --early $(E3_DIR_$(1))/flow/place.def --out $$(CI_OUT)/$(1)_early -j $$(CI_THREADS)

endef

$(foreach level,$(ECO3_LEVELS),$(eval $(call eco3_rules,$(level))))

# ---------------------------------------------------------------
# Final layouts
# ---------------------------------------------------------------
# The derivative's and the speed grade's are those of their flow. The
# tapeout base takes release 1.5's spare stage (spare.mk) on its own
# final database, with a plan drawn from that database.
ECO3_SPARE      := build/eco3_spare
ECO3_SPARE_VARS = SP=$(ECO3_SPARE) SP_BASE=build/eco3/flow SP_BASE_KEY=build/eco3/flow/keys/final.key \
                  SP_TARGET=eco3-layout SP_FROZEN_START=build/eco3/flow/final.def \
                  SP_KEEP=ports,pins,pin_order,outline,placement,clock_tree SPARE_PLAN_REF=build/eco3/flow/final.def \
                  PBUF_RESET_EXCEPTIONS=$(ECO3_RESET_EXCEPTIONS)

.PHONY: eco3-layout t32-eco3-layout hs-eco3-layout eco3-spare-list

eco3-layout: eco3-final
	$(MAKE) --no-print-directory $(ECO3_SPARE_VARS) sp-final

t32-eco3-layout: t32-eco3-final

hs-eco3-layout: hs-eco3-final

# The spare list, which the chip's later ECOs start from
eco3-spare-list: eco3-layout
	mkdir -p $(E3_LAYOUT_eco3)/views
	python3 scripts/spare_list.py --def $(E3_LAYOUT_eco3)/final.def --lef $(SPARE_LEFS) --liberty $(SPARE_LIBS_TT) \
	    --list $(E3_LAYOUT_eco3)/views/spares.txt --summary $(E3_LAYOUT_eco3)/spare_summary.txt --generator "make eco3-spare-list"

# ---------------------------------------------------------------
# Hand-off LEF against the base release's
# ---------------------------------------------------------------
# Each level replaces its base release in the chip's floorplan, so its
# hand-off LEF (outline, pins, obstructions) must equal the base's byte
# for byte. The check must fail on a copy with one pin moved.
.PHONY: check-lef test-check-lef

check-lef:
	@test -f $(VIEWS)/pbuf.lef || { echo "check_lef FAIL no hand-off LEF; run make views" | tee -a $(OWN); exit 1; }
	if cmp -s $(VIEWS)/pbuf.lef $(BASE_LEF); then \
	    echo "check_lef PASS $(VIEWS)/pbuf.lef equals $(BASE_LEF)" | tee -a $(OWN); \
	else \
	    echo "check_lef FAIL $(VIEWS)/pbuf.lef differs from $(BASE_LEF)" | tee -a $(OWN); exit 1; \
	fi

test-check-lef:
	rm -rf $(BUILD)/cases/lef
	mkdir -p $(BUILD)/cases/lef
	awk '/^ *PIN lrx_data\[0\]/ { pin = 1 } pin && $$1 == "RECT" && !done { $$2 += 0.216; $$4 += 0.216; done = 1 } { print }' \
	    $(BASE_LEF) > $(BUILD)/cases/lef/pbuf.lef
	! cmp -s $(BUILD)/cases/lef/pbuf.lef $(BASE_LEF)
	if $(MAKE) --no-print-directory check-lef OWN=/dev/null VIEWS=$(BUILD)/cases/lef; then \
	    echo "test_check_lef FAIL the check accepted a LEF with lrx_data[0] moved" | tee -a $(OWN); exit 1; \
	fi
	echo "test_check_lef PASS the check rejected a LEF with lrx_data[0] moved" | tee -a $(OWN)
