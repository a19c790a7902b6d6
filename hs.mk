# ---------------------------------------------------------------
# hs.mk  Speed grade pbuf_hs: release 1.1's function at 1.15 GHz
# ---------------------------------------------------------------
# The speed grade's sources are those of release 1.1 (the RTL, model
# and bench of 1.0 with the ECO 1 patches), then the speed grade's own
# RTL patch, if any, patched into copies in build/hs/src. The bench and
# model are release 1.1's, unchanged. The flow, checks and sign-off
# rules of the top Makefile run on the speed grade's folder
# build/hs/flow, with its own flow settings (hs/config.mk) and sign-off
# configuration, on the outline, pins and bumps of releases 1.0 and 1.1.

# HS and HS_OWN_PATCHES may be given on the command line: the trial of
# release 1.1's RTL at 870 ps runs in build/hs_trial without the speed
# grade's own patch (make hs-trial).
HS             ?= build/hs
HS_OWN_PATCHES ?= $(wildcard hs/*.patch)
HS_SRC      := $(HS)/src
HS_FLOW     := $(HS)/flow
HS_KEYS     := $(HS)/keys
HS_PATCHES  := $(ECO1_PATCHES) $(HS_OWN_PATCHES)
HS_DESIGN   := hs/design.json
HS_RTL      := $(subst build/hs/src/,$(HS_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(HS_DESIGN)"))["files"]))' 2>/dev/null))
HS_PERIOD_PS := 870
HS_QRST_CROSSING_PS ?= 1250

HS_OWN_CHECKS := check-scan check-final-floorplan check-clocks check-slvt check-ir own-four-state check-models worst-paths

HS_LEVEL = BUILD=$(HS_FLOW) FINAL_DONE= FLOW_CONFIG=hs/config.mk FLOW_CONFIG_FILES="flow/config.mk hs/config.mk" \
           RTL_FILES="$(HS_RTL)" SIGNOFF_CONFIG=signoff/pbuf_hs.toml SIGNOFF_OUT=build/signoff/pbuf_hs \
           FOUR_STATE_DESIGN=$(HS_DESIGN) IR_LIMITS=signoff/pbuf_hs.limits.toml OWN_CHECKS="$(HS_OWN_CHECKS)" \
           SDC_LIBERTY=mended IMAGE_NAME=layout_hs VIEWS_COMMITTED=views/hs MANIFEST_FOLDER=$(HS_FLOW)/views \
           MODEL_HOLD_CHECKS=timer PBUF_CLK_PERIOD_PS=$(HS_PERIOD_PS) PBUF_QRST_CROSSING_PS=$(HS_QRST_CROSSING_PS) \
           PLACE_INPUTS=views/eco1/pbuf.lef

.PHONY: hs-src hs-synth hs-floorplan hs-place hs-groute hs-ir hs-cts hs-grt hs-drt hs-final hs \
        hs-checks hs-image hs-views hs-views-update hs-ir-views signoff-hs hs-own-checks ci-hs-early hs-check-models

# ---------------------------------------------------------------
# Patched sources
# ---------------------------------------------------------------
hs-src: $(HS)/src.done

$(HS_KEYS)/src.key: FORCE
	@$(call update_key,$@,$(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.sv) $(HS_PATCHES),)

$(HS)/src.done: $(HS_KEYS)/src.key
	rm -rf $(HS_SRC)
	mkdir -p $(HS_SRC)
	cp -r rtl tb model $(HS_SRC)/
	for patch in $(HS_PATCHES); do (cd $(HS_SRC) && patch -p1 -s --no-backup-if-mismatch < $(CURDIR)/$$patch) || exit 1; done
	touch $@

# ---------------------------------------------------------------
# Flow stages on the speed grade's folder
# ---------------------------------------------------------------
hs-synth hs-floorplan hs-place hs-groute hs-ir hs-cts hs-grt hs-drt hs-final hs-checks \
hs-image hs-views hs-check-models: hs-%: hs-src
	$(MAKE) --no-print-directory $(HS_LEVEL) $*

hs: hs-final

# ---------------------------------------------------------------
# Sign-off of the speed grade
# ---------------------------------------------------------------
# Release 1.1's final layout, which the frozen table compares with, and
# the speed grade's hand-off views, then the sign-off command whole and
# the project's own checks.
signoff-hs: hs-final eco1-final
	$(MAKE) --no-print-directory $(HS_LEVEL) views
	$(MAKE) --no-print-directory $(HS_LEVEL) signoff-run

hs-views-update: hs-final
	$(MAKE) --no-print-directory $(HS_LEVEL) views-update

HS_IR_RUN      ?= build/signoff/pbuf_hs
HS_IR_RUN_TEXT ?= signoff run signoff/pbuf_hs.toml -j $(THREADS), by make signoff-hs

hs-ir-views: hs-src
	$(MAKE) --no-print-directory $(HS_LEVEL) IR_RUN=$(HS_IR_RUN) IR_RUN_TEXT="$(HS_IR_RUN_TEXT)" ir-views

hs-own-checks: hs-src
	$(MAKE) --no-print-directory $(HS_LEVEL) -k own-checks

# ---------------------------------------------------------------
# CI: the speed grade through placement
# ---------------------------------------------------------------
# Constraints and taps of the placed speed grade, the flow's own
# floorplan and constraint checks, and its pins and outline against
# release 1.1's hand-off LEF
ci-hs-early: hs-place hs-checks hs-check-pins test-hs-check-pins
	signoff run signoff/pbuf_hs.toml --early $(HS_FLOW)/place.def --out $(CI_OUT)/hs_early -j $(CI_THREADS)

# Pins, pin order and outline of the placed speed grade against release
# 1.1's hand-off LEF, which equals its final layout
HS_PINS_LEF := views/eco1/pbuf.lef

.PHONY: hs-check-pins test-hs-check-pins
hs-check-pins: hs-place
	python3 scripts/check_pins.py --def $(HS_FLOW)/place.def --lef $(HS_PINS_LEF)

# The check must fail on a layout with two pins swapped
test-hs-check-pins: hs-place
	mkdir -p $(HS)/cases
	python3 scripts/check_pins.py --def $(HS_FLOW)/place.def --lef $(HS_PINS_LEF) --swap lrx_data[0],lrx_data[1] \
	    --write $(HS)/cases/pins_swapped.def
	if python3 scripts/check_pins.py --def $(HS)/cases/pins_swapped.def --lef $(HS_PINS_LEF) > $(HS)/cases/pins_swapped.txt; then \
	    echo "check_pins accepted a layout with two pins swapped"; exit 1; \
	fi
	grep -m2 "FAIL pin lrx_data" $(HS)/cases/pins_swapped.txt

# ---------------------------------------------------------------
# Trial: release 1.1's RTL at 870 ps
# ---------------------------------------------------------------
# Release 1.1's RTL and constraints, synthesized at the speed grade's
# period and placed with its flow on release 1.1's floorplan and pins,
# with scan, clock gates, the derate and the uncertainty, through the
# clock tree, and its setup endpoints under 60 ps at the placement (ideal
# clocks) and after the tree, by class.
.PHONY: hs-trial
HS_TRIAL = HS=build/hs_trial HS_OWN_PATCHES= HS_QRST_CROSSING_PS= PBUF_QRST_CROSSING_PS=

hs-trial:
	$(MAKE) --no-print-directory $(HS_TRIAL) hs-cts
	$(MAKE) --no-print-directory $(HS_TRIAL) hs-failing-endpoints FAILING_STAGE=place
	$(MAKE) --no-print-directory $(HS_TRIAL) hs-failing-endpoints FAILING_STAGE=cts

# Setup endpoints under FAILING_SLACK_PS at FAILING_STAGE, by class
FAILING_STAGE    ?= cts
FAILING_SLACK_PS ?= 60
.PHONY: hs-failing-endpoints
hs-failing-endpoints: hs-src
	$(MAKE) --no-print-directory $(HS_LEVEL) failing-endpoints
