# ---------------------------------------------------------------
# t32.mk  Derivative pbuf_t32: 32 host-bus trackers a direction
# ---------------------------------------------------------------
# The derivative's sources are those of release 1.1: the RTL, model and
# bench of 1.0 with the ECO 1 patches, then the derivative's own patches
# (OUTSTANDING = 32 and what its timing calls for). They are patched
# into copies in build/t32/src. The flow, checks and sign-off rules of
# the top Makefile run on the derivative's folder build/t32/flow, with
# its own flow settings (t32/config.mk), bump list and sign-off
# configuration. Its SDC views read the cell libraries as sign-off times
# the clock gates (SDC_LIBERTY=mended). Releases 1.0 and 1.1 build from
# rtl/ and eco/ as before.

T32          := build/t32
T32_SRC      := $(T32)/src
T32_FLOW     := $(T32)/flow
T32_KEYS     := $(T32)/keys
T32_PATCHES  := $(ECO1_PATCHES) $(wildcard t32/*.patch)
T32_DESIGN   := t32/design.json
T32_RTL      := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(T32_DESIGN)"))["files"]))' 2>/dev/null)

T32_OWN_CHECKS := check-scan check-final-floorplan check-clocks check-slvt check-ir own-four-state check-models worst-paths

# Inputs whose nearest load lies over 50 um from the pin get a buffer
# beside it on the routed database (flow/pin_buffers.tcl). The placer
# had left 22 inputs 66 to 114 um from their first cell, where the
# block model missed flat timing by up to 7.2 ps. Of the rest, three
# have their first cell 24 to 39 um away and the others within 7 um;
# one of the three, m_axi_awready, starts the worst setup path, and a
# buffer there cost it 4.8 ps (a trial at 20 um).
T32_PIN_BUFFER_UM := 50

T32_LEVEL = BUILD=$(T32_FLOW) FINAL_DONE= FLOW_CONFIG=t32/config.mk FLOW_CONFIG_FILES="flow/config.mk t32/config.mk" \
            RTL_FILES="$(T32_RTL)" SIGNOFF_CONFIG=signoff/pbuf_t32.toml SIGNOFF_OUT=build/signoff/pbuf_t32 \
            FOUR_STATE_DESIGN=$(T32_DESIGN) POWER_SOURCES=t32/power_sources.toml \
            IR_LIMITS=signoff/pbuf_t32.limits.toml OWN_CHECKS="$(T32_OWN_CHECKS)" SDC_LIBERTY=mended \
            IMAGE_NAME=layout_t32 VIEWS_COMMITTED=views/t32 MANIFEST_FOLDER=$(T32_FLOW)/views \
            MODEL_HOLD_CHECKS=timer PIN_BUFFER_UM=$(T32_PIN_BUFFER_UM)

.PHONY: t32-src t32-synth t32-floorplan t32-place t32-groute t32-ir t32-cts t32-grt t32-drt t32-pinbuf t32-final t32 \
        t32-checks t32-power-sources t32-image t32-views t32-views-update t32-ir-views signoff-t32 t32-own-checks \
        ci-t32-early t32-page-budget test-t32-page-budget t32-check-models

# ---------------------------------------------------------------
# Patched sources
# ---------------------------------------------------------------
t32-src: $(T32)/src.done

$(T32_KEYS)/src.key: FORCE
	@$(call update_key,$@,$(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.sv) $(T32_PATCHES),)

$(T32)/src.done: $(T32_KEYS)/src.key
	rm -rf $(T32_SRC)
	mkdir -p $(T32_SRC)
	cp -r rtl tb model $(T32_SRC)/
	for patch in $(T32_PATCHES); do (cd $(T32_SRC) && patch -p1 -s --no-backup-if-mismatch < $(CURDIR)/$$patch) || exit 1; done
	touch $@

# ---------------------------------------------------------------
# Flow stages on the derivative's folder
# ---------------------------------------------------------------
t32-synth t32-floorplan t32-place t32-groute t32-ir t32-cts t32-grt t32-drt t32-pinbuf t32-final t32-checks \
t32-power-sources t32-image t32-views t32-check-models: t32-%: t32-src
	$(MAKE) --no-print-directory $(T32_LEVEL) $*

t32: t32-final

# ---------------------------------------------------------------
# Sign-off of the derivative
# ---------------------------------------------------------------
# The hand-off views, the sign-off command whole, then the project's
# own checks: scan shift, floorplan, clocks, SLVT share, drop maps,
# four-state runs, models against flat timing and worst paths.
signoff-t32: t32-final
	$(MAKE) --no-print-directory $(T32_LEVEL) views
	$(MAKE) --no-print-directory $(T32_LEVEL) signoff-run

# ---------------------------------------------------------------
# Hand-off views of the derivative
# ---------------------------------------------------------------
# The text views, models and manifest into views/t32 for a commit
t32-views-update: t32-final
	$(MAKE) --no-print-directory $(T32_LEVEL) views-update

# Drop maps and worst instances into views/t32, from the ir folder of a
# sign-off run of the derivative (T32_IR_RUN)
T32_IR_RUN      ?= build/signoff/pbuf_t32
T32_IR_RUN_TEXT ?= signoff run signoff/pbuf_t32.toml -j $(THREADS), by make signoff-t32

t32-ir-views: t32-src
	$(MAKE) --no-print-directory $(T32_LEVEL) IR_RUN=$(T32_IR_RUN) IR_RUN_TEXT="$(T32_IR_RUN_TEXT)" ir-views

t32-own-checks: t32-src
	$(MAKE) --no-print-directory $(T32_LEVEL) -k own-checks

# ---------------------------------------------------------------
# CI: the derivative through placement
# ---------------------------------------------------------------
# Constraints and taps of the placed derivative, and the flow's own
# floorplan and constraint checks on it
ci-t32-early: t32-place t32-checks
	signoff run signoff/pbuf_t32.toml --early $(T32_FLOW)/place.def --out $(CI_OUT)/t32_early -j $(CI_THREADS)

# ---------------------------------------------------------------
# Page budget beside a receive backlog
# ---------------------------------------------------------------
# 128-byte transmit packets against a full receive cap of 96 and of 111,
# at the round trip of 120 cycles. The derivative's backlog run, one of
# its sign-off runs, ends with the same cases, and a fault of
# signoff/pbuf_t32.toml must fail it.
T32_PAGE_BUDGET := $(T32)/page_budget
PAGE_BUDGET_FIGURES := tx_rate_cap96_128_pct,tx_rate_cap111_128_pct

page_budget_run = python3 scripts/bench_case.py --design $(T32_DESIGN) --command "$(bench_command)" \
                  --plusargs "+test=page_budget +seed=11" --figures $(PAGE_BUDGET_FIGURES)

t32-page-budget: t32-src
	$(page_budget_run) --out $(T32_PAGE_BUDGET)

# Transmit two pages short of its cap must fall below the rate bound at 111
test-t32-page-budget: t32-src
	rm -rf $(T32_PAGE_BUDGET)_fault
	mkdir -p $(T32_PAGE_BUDGET)_fault
	cp -r $(T32_SRC)/rtl $(T32_PAGE_BUDGET)_fault/
	cd $(T32_PAGE_BUDGET)_fault && patch -p4 -s < $(CURDIR)/tests/faults/t32_transmit_short_of_cap.patch
	if $(page_budget_run) --rtl-dir $(T32_PAGE_BUDGET)_fault/rtl --out $(T32_PAGE_BUDGET)_fault/run \
	        > $(T32_PAGE_BUDGET)_fault/result.txt; then \
	    cat $(T32_PAGE_BUDGET)_fault/result.txt; \
	    echo "page_budget accepted transmit two pages short of its cap"; exit 1; \
	fi
	cat $(T32_PAGE_BUDGET)_fault/result.txt
	grep -m1 "ERROR.*transmit ran at" $(T32_PAGE_BUDGET)_fault/run/run.log

# ---------------------------------------------------------------
# DRC windows that the pin-buffer stage changed
# ---------------------------------------------------------------
# The windows of the final layout where a buffer was added or a wire of
# a buffered input runs anew, on the even window grid of sign-off's DRC,
# as a list for scripts/drc_windows.py --need
.PHONY: t32-pinbuf-windows
t32-pinbuf-windows: t32-src
	python3 scripts/eco_windows.py --start $(T32_FLOW)/route.def --final $(T32_FLOW)/final.def \
	    --die $$(python3 scripts/die_size.py $(T32_FLOW)/final.def) --out $(T32_FLOW)/pinbuf_windows.txt
