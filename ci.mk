# ---------------------------------------------------------------
# ci.mk  Checks run on every landing
# ---------------------------------------------------------------

include tools/sim.mk
include tools/equiv.mk

CI_OUT       := build/ci
CI_THREADS   ?= 8
CI_FUNCTION  := lock,design,bench,coverage,mutants

.PHONY: ci ci-function ci-early check-four-state test-check-four-state ci-eco1-function ci-eco1-four-state \
        ci-t32-function ci-t32-four-state t32-function ci-hs-function ci-eco2-function ci-eco2-four-state \
        ci-sources ci-spare-function ci-spare-trial-design spare-before

# ---------------------------------------------------------------
# RTL and bench
# ---------------------------------------------------------------
# Function, coverage and mutants on the RTL alone
ci-function:
	mkdir -p $(CI_OUT)
	signoff run signoff/pbuf.toml --only $(CI_FUNCTION) --out $(CI_OUT)/function -j $(CI_THREADS)

# Every bench run in four states, with no control output unknown after reset
FOUR_STATE_DESIGN ?= design.json

check-four-state:
	python3 scripts/four_state.py --design $(FOUR_STATE_DESIGN) --command "$(four_state_command)" --out $(CI_OUT)/four_state

# The check must fail on RTL whose write address valid has lost its reset
test-check-four-state:
	rm -rf $(CI_OUT)/four_state_case
	mkdir -p $(CI_OUT)/four_state_case/rtl
	cp rtl/*.sv $(CI_OUT)/four_state_case/rtl/
	cd $(CI_OUT)/four_state_case && patch -p1 -s < $(CURDIR)/tests/cases/four_state/unreset_awvalid.patch
	if python3 scripts/four_state.py --rtl-dir $(CI_OUT)/four_state_case/rtl --command "$(four_state_command)" \
	        --out $(CI_OUT)/four_state_case/runs > $(CI_OUT)/four_state_case/result.txt; then \
	    echo "four_state accepted RTL with an unknown control output"; exit 1; \
	fi
	grep -m1 "FAIL" $(CI_OUT)/four_state_case/result.txt

# The same on the ECO 1 sources, patched into their own copy
ci-eco1-function: eco1-src
	mkdir -p $(CI_OUT)
	signoff run signoff/pbuf_eco1.toml --only $(CI_FUNCTION) --out $(CI_OUT)/eco1_function -j $(CI_THREADS)

ci-eco1-four-state: eco1-src
	python3 scripts/four_state.py --design eco/design.json --command "$(four_state_command)" --out $(CI_OUT)/eco1_four_state

# The derivative pbuf_t32, patched into its own copy. Its goals are
# judged at sign-off, since the frozen outline among them needs the
# final layout.
ci-t32-function: t32-src
	mkdir -p $(CI_OUT)
	signoff run signoff/pbuf_t32.toml --only lock,design,bench --out $(CI_OUT)/t32_function -j $(CI_THREADS)

ci-t32-four-state: t32-src
	python3 scripts/four_state.py --design t32/design.json --command "$(four_state_command)" --out $(CI_OUT)/t32_four_state

# The speed grade pbuf_hs, patched into its own copy, with the bench of
# release 1.1 at 870 ps. Its goals, the frozen outline among them, are
# judged at sign-off.
ci-hs-function: hs-src
	mkdir -p $(CI_OUT)
	signoff run signoff/pbuf_hs.toml --only lock,design,bench --out $(CI_OUT)/hs_function -j $(CI_THREADS)

# ECO 2, on release 1.1's sources with its own patches
ci-eco2-function: eco2-function

ci-eco2-four-state: eco2-src
	python3 scripts/four_state.py --design eco2/design.json --command "$(four_state_command)" --out $(CI_OUT)/eco2_four_state

# Release 1.5's lock, design and bench, the trial's lock and design, and
# the receive-rate case on release 1.1's RTL, which must fail
ci-spare-function: spare-src
	mkdir -p $(CI_OUT)
	signoff run signoff/pbuf_spare.toml --only lock,design,bench --out $(CI_OUT)/spare_function -j $(CI_THREADS)

ci-spare-trial-design: eco2-src
	mkdir -p $(CI_OUT)
	signoff run signoff/pbuf_spare_trial.toml --only lock,design --out $(CI_OUT)/spare_trial_design -j $(CI_THREADS)

SPARE_BEFORE = $(SPARE)/before
spare-before: spare-src eco1-src
	rm -rf $(SPARE_BEFORE)
	mkdir -p $(SPARE_BEFORE)
	if python3 scripts/bench_case.py --design $(SPARE_DESIGN) --command "$(bench_command)" --plusargs "+test=table_rate +seed=11" \
	    --rtl-dir $(ECO1_SRC)/rtl --out $(SPARE_BEFORE)/run > $(SPARE_BEFORE)/result.txt; then \
	    cat $(SPARE_BEFORE)/result.txt; \
	    echo "spare-before: the receive-rate case accepted release 1.1's acknowledgement rule"; exit 1; \
	fi
	cat $(SPARE_BEFORE)/result.txt
	grep -m2 "ERROR" $(SPARE_BEFORE)/run/run.log

# Coverage and mutants of the derivative, outside CI
t32-function: t32-src
	signoff run signoff/pbuf_t32.toml --only coverage,mutants --out build/t32_mutants -j $(CI_THREADS)

# ---------------------------------------------------------------
# Layout through global placement
# ---------------------------------------------------------------
# Constraints and taps on the placed design
ci-early: ci-flow
	signoff run signoff/pbuf.toml --early $(BUILD)/place.def --out $(CI_OUT)/early -j $(CI_THREADS)

# ---------------------------------------------------------------
# Test command of CI
# ---------------------------------------------------------------
# Each step runs even after a failure, so that one landing shows every
# miss, and the target fails if any step failed.
#
# The steps run in lanes side by side, and one after another within a
# lane. Steps that build the same folder share a lane, and the others
# are spread so that the lanes' CPU time comes out about even. The
# number after each lane is its share of the cores.
CI_LANES := flow:3 t32:3 hs:2 function:3 eco4:2 eco4t:2 eco4h:2

# Flow through placement, equivalence and early sign-off
CI_LANE_flow := ci-flow equiv ci-early

# Derivative through placement, and mutant 91 on release 1.0's units
CI_LANE_t32 := ci-t32-early ci-t32-four-state formal-mutant-91

# Speed grade through placement, the high-phase resets, and mutant 91 on
# the units of release 1.9
CI_LANE_hs := ci-hs-early reset-edge-mutant-12 test-reset-edge formal-mutant-91-eco4-eco4

# Function of release 1.0, the derivative and the speed grade, and
# mutant 91 on the faults of release 1.9's units
CI_LANE_function := ci-function ci-t32-function ci-hs-function check-four-state test-check-four-state \
                    test-formal-mutant-91-eco4

# The steps of ECO 1, ECO 2, release 1.5 and the spare trial
# (ci-eco1-function, ci-eco1-four-state, ci-eco2-function,
# ci-eco2-four-state, eco2-before, ci-spare-function,
# ci-spare-trial-design, spare-before) stay defined but out of CI, since
# the ECO 3 levels are laid out anew and need none of their stages; they
# last ran in CI at commit bc7ef47.

# ECO 4: each level through placement with its early sign-off, its
# lock, design and bench, its cases at an OUTSTANDING of 24, and its new
# cases on the ECO 3 RTL that it mends, which must fail there, and on the
# speed grade mutant 91 on the units of release 1.11. The ECO 3
# levels' steps (ci-LEVEL-early, LEVEL-function and LEVEL-before for
# eco3, t32-eco3 and hs-eco3) stay defined but out of CI, since the
# ECO 4 levels are laid out anew; they last ran in CI at commit d334d91.
CI_LANE_eco4  := ci-eco4-early eco4-function eco4-odd eco4-before
CI_LANE_eco4t := ci-t32-eco4-early t32-eco4-function t32-eco4-odd t32-eco4-before
CI_LANE_eco4h := ci-hs-eco4-early hs-eco4-function hs-eco4-odd hs-eco4-before formal-mutant-91-eco4-hs-eco4

CI_STEPS := $(foreach lane,$(CI_LANES),$(CI_LANE_$(firstword $(subst :, ,$(lane)))))

# Every core, but no more than one for each 2 GB of memory. No single
# process of a step took over 1.8 GB.
CI_CORES = $(shell cores=$$(nproc); memory=$$(awk '/^MemTotal/ { print int($$2 / 2097152) }' /proc/meminfo); \
               echo $$(( memory < cores ? memory : cores )))

CI_LANES_OUT := $(CI_OUT)/lanes

# Patched sources that several lanes read are made once, before the
# lanes start. Every step then takes them as made (make -o), so that an
# edit during the run cannot have two lanes rebuild sources that a third
# is reading.
CI_SOURCES      := t32-src hs-src spare-src eco3-src t32-eco3-src hs-eco3-src eco4-src t32-eco4-src hs-eco4-src
CI_LANE_sources := ci-sources
CI_MADE          = $(addprefix -o ,$(CI_SOURCES) $(addsuffix /src.done,$(T32) $(HS) $(SPARE) build/eco3 build/t32_eco3 build/hs_eco3 build/eco4 build/t32_eco4 build/hs_eco4))

ci-sources: $(CI_SOURCES)

# ---------------------------------------------------------------
# Lanes
# ---------------------------------------------------------------
# Each step's output goes to its own log, and to the screen whole once
# the step ends. A step runs with -j1 even under make -j, because the
# prerequisites of ci-hs-early would otherwise build one placement twice
# at once.
CI_LANE_THREADS ?= $(CI_THREADS)

ci-lane-%:
	@threads=$(CI_LANE_THREADS); \
	for step in $(CI_LANE_$*); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory -j1 $(if $(filter sources,$*),,$(CI_MADE)) \
	            CI_THREADS=$$threads THREADS=$$threads SIM_THREADS=$$threads $$step \
	            > $(CI_LANES_OUT)/$$step.log 2>&1 < /dev/null; then \
	        result=passed; words="passed in"; \
	    else \
	        result=FAILED; words="FAILED after"; \
	    fi; \
	    seconds=$$(( $$(date +%s) - start )); \
	    echo "$$result $$seconds $* $$threads" > $(CI_LANES_OUT)/$$step.result; \
	    { echo "=== make $$step"; cat $(CI_LANES_OUT)/$$step.log; echo "=== make $$step: $$words $$seconds s"; } \
	        > $(CI_LANES_OUT)/$$step.block; \
	    cat $(CI_LANES_OUT)/$$step.block >> $(CI_LANES_OUT)/lane_$*.log; \
	    flock $(CI_LANES_OUT)/print.lock cat $(CI_LANES_OUT)/$$step.block; \
	done

# The cores are dealt out in proportion to the shares, at least one for
# each lane
ci:
	@rm -rf $(CI_LANES_OUT)
	@mkdir -p $(CI_LANES_OUT)
	@date +%s > $(CI_LANES_OUT)/start
	@echo "ci: $(words $(CI_LANES)) lanes on $(CI_CORES) cores, load average $$(cut -d' ' -f1-3 /proc/loadavg) at the start"
	@$(MAKE) --no-print-directory ci-lane-sources CI_LANE_THREADS=$(CI_CORES)
	@cores=$(CI_CORES); total=0; \
	for lane in $(CI_LANES); do total=$$(( total + $${lane#*:} )); done; \
	shares=0; jobs=; \
	for lane in $(CI_LANES); do \
	    first=$$(( cores * shares / total )); \
	    shares=$$(( shares + $${lane#*:} )); \
	    threads=$$(( cores * shares / total - first )); \
	    [ $$threads -ge 1 ] || threads=1; \
	    $(MAKE) --no-print-directory ci-lane-$${lane%%:*} CI_LANE_THREADS=$$threads & jobs="$$jobs $$!"; \
	done; \
	for job in $$jobs; do wait $$job || true; done
	@passed=0; failed=0; \
	echo "=== ci: steps in $$(( $$(date +%s) - $$(cat $(CI_LANES_OUT)/start) )) s, by lane"; \
	for step in $(CI_LANE_sources) $(CI_STEPS); do \
	    set -- FAILED - none -; \
	    [ ! -f $(CI_LANES_OUT)/$$step.result ] || set -- $$(cat $(CI_LANES_OUT)/$$step.result); \
	    printf "%-22s %-6s %5s s  %-8s %2s threads\n" $$step $$1 $$2 $$3 $$4 | tee -a $(CI_LANES_OUT)/summary.txt; \
	    if [ $$1 = passed ]; then passed=$$(( passed + 1 )); else failed=$$(( failed + 1 )); fi; \
	done; \
	for step in $(CI_LANE_sources) $(CI_STEPS); do \
	    if ! grep -qs "^passed" $(CI_LANES_OUT)/$$step.result; then \
	        echo "=== make $$step: FAILED, last 40 lines of $(CI_LANES_OUT)/$$step.log"; \
	        tail -40 $(CI_LANES_OUT)/$$step.log 2>/dev/null || echo "no log"; \
	    fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ---------------------------------------------------------------
# Core reset in the high phase of clk
# ---------------------------------------------------------------
# rst_n is asserted in the high phase of clk while a table request waits
# in the first entry of the receive lookup queue, where mutant 12 of the
# sign-off draw loads half a cycle early.
RESET_EDGE_OUT   := $(CI_OUT)/reset_edge
RESET_EDGE_SEEDS := 1,2,3,4,5

.PHONY: reset-edge reset-edge-mutant-12 test-reset-edge

reset-edge:
	rm -rf $(RESET_EDGE_OUT)/rtl
	python3 scripts/reset_edge.py --command "$(reset_edge_command)" --seeds $(RESET_EDGE_SEEDS) \
	    --out $(RESET_EDGE_OUT)/rtl --name rtl

# Passes whether or not the mutant fails, and lists the printed values
# that differ from the runs on the RTL
reset-edge-mutant-12: reset-edge
	rm -rf $(RESET_EDGE_OUT)/mutant_12
	mkdir -p $(RESET_EDGE_OUT)/mutant_12
	cp -r rtl $(RESET_EDGE_OUT)/mutant_12/
	cd $(RESET_EDGE_OUT)/mutant_12 && patch -p1 -s < $(CURDIR)/tests/mutants/mutant_12.patch
	python3 scripts/reset_edge.py --rtl-dir $(RESET_EDGE_OUT)/mutant_12/rtl --command "$(reset_edge_command)" \
	    --seeds $(RESET_EDGE_SEEDS) --out $(RESET_EDGE_OUT)/mutant_12/runs --name mutant_12 --expect either \
	    --compare $(RESET_EDGE_OUT)/rtl

# The bench must fail on RTL whose lookup queue keeps a request through
# the reset
test-reset-edge:
	rm -rf $(RESET_EDGE_OUT)/case
	mkdir -p $(RESET_EDGE_OUT)/case
	cp -r rtl $(RESET_EDGE_OUT)/case/
	cd $(RESET_EDGE_OUT)/case && patch -p1 -s < $(CURDIR)/tests/cases/reset_edge/stale_lookup.patch
	python3 scripts/reset_edge.py --rtl-dir $(RESET_EDGE_OUT)/case/rtl --command "$(reset_edge_command)" \
	    --seeds 1 --out $(RESET_EDGE_OUT)/case/runs --name stale_lookup --expect fail
	grep -m1 "ERROR at" $(RESET_EDGE_OUT)/case/runs/seed1.log

# ---------------------------------------------------------------
# Mutant 91 unit by unit
# ---------------------------------------------------------------
# The equivalence checker gave no answer on the whole design, so the
# open tools prove the two units that the mutant's stored_start joins.
FORMAL_91_OUT := $(CI_OUT)/formal_91

.PHONY: formal-mutant-91 test-formal-mutant-91

formal-mutant-91:
	python3 scripts/mutant_91_units.py --out $(FORMAL_91_OUT)/mutant_91

# Each step must fail on its own deliberate fault
test-formal-mutant-91:
	python3 scripts/mutant_91_units.py --out $(FORMAL_91_OUT)/tag_reloaded --name tag_reloaded \
	    --mutant-patch tests/cases/formal_91/tag_reloaded.patch --expect-fail equiv
	python3 scripts/mutant_91_units.py --out $(FORMAL_91_OUT)/wrong_start --name wrong_start \
	    --rtl-patch tests/cases/formal_91/wrong_start.patch --expect-fail axi_rd
	python3 scripts/mutant_91_units.py --out $(FORMAL_91_OUT)/entry_without_push --name entry_without_push \
	    --rtl-patch tests/cases/formal_91/entry_without_push.patch --expect-fail tx_dma

# The same proof on the units of the ECO 3 levels, whose stored queue
# holds 2 x OUTSTANDING records, with a bounded run past the full queue
# beside it (about 3 minutes on the 32-record queue). The derivative's
# 64-record queue takes about 40 minutes, so it runs only when named
# (FORMAL_91_ECO3_LEVELS=t32-eco3). formal-mutant-91-eco3-LEVEL runs one
# level.
FORMAL_91_ECO3_OUT    := $(CI_OUT)/formal_91_eco3
FORMAL_91_ECO3_LEVELS ?= eco3 hs-eco3

.PHONY: formal-mutant-91-eco3 test-formal-mutant-91-eco3

formal-mutant-91-eco3: $(addsuffix -src,$(FORMAL_91_ECO3_LEVELS))
	status=0; $(foreach level,$(FORMAL_91_ECO3_LEVELS), \
	    python3 scripts/mutant_91_units.py --rtl-dir $(E3_DIR_$(level))/src/rtl \
	        --out $(FORMAL_91_ECO3_OUT)/$(E3_NAME_$(level)) --name $(E3_NAME_$(level)) || status=1;) \
	exit $$status

formal-mutant-91-eco3-%: %-src
	python3 scripts/mutant_91_units.py --rtl-dir $(E3_DIR_$*)/src/rtl \
	    --out $(FORMAL_91_ECO3_OUT)/$(E3_NAME_$*) --name $(E3_NAME_$*)

# Each step must fail on its own deliberate fault in pbuf_eco3's units
test-formal-mutant-91-eco3: eco3-src
	python3 scripts/mutant_91_units.py --rtl-dir $(E3_DIR_eco3)/src/rtl --out $(FORMAL_91_ECO3_OUT)/tag_reloaded \
	    --name eco3_tag_reloaded --mutant-patch tests/cases/formal_91/tag_reloaded.patch --expect-fail equiv
	python3 scripts/mutant_91_units.py --rtl-dir $(E3_DIR_eco3)/src/rtl --out $(FORMAL_91_ECO3_OUT)/wrong_start \
	    --name eco3_wrong_start --rtl-patch tests/cases/formal_91/wrong_start.patch --expect-fail axi_rd
	python3 scripts/mutant_91_units.py --rtl-dir $(E3_DIR_eco3)/src/rtl --out $(FORMAL_91_ECO3_OUT)/head_reloaded \
	    --name eco3_head_reloaded --rtl-patch tests/cases/formal_91/head_reloaded_eco3.patch --expect-fail tx_dma
	python3 scripts/mutant_91_units.py --rtl-dir $(E3_DIR_eco3)/src/rtl --out $(FORMAL_91_ECO3_OUT)/head_reloaded_full \
	    --name eco3_head_reloaded_full --rtl-patch tests/cases/formal_91/head_reloaded_full_eco3.patch --expect-fail tx_dma

# ECO 4 levels. The stored queue holds at least 34 records, which is not a
# power of two on 16 trackers, so the harness takes index sums modulo the
# depth. The ECO 3 faults apply to the ECO 4 tx_dma unchanged.
FORMAL_91_ECO4_OUT := $(CI_OUT)/formal_91_eco4

.PHONY: test-formal-mutant-91-eco4

formal-mutant-91-eco4-%: %-src
	python3 scripts/mutant_91_units.py --rtl-dir $(E3_DIR_$*)/src/rtl \
	    --out $(FORMAL_91_ECO4_OUT)/$(E3_NAME_$*) --name $(E3_NAME_$*)

test-formal-mutant-91-eco4: eco4-src
	python3 scripts/mutant_91_units.py --rtl-dir $(E3_DIR_eco4)/src/rtl --out $(FORMAL_91_ECO4_OUT)/tag_reloaded \
	    --name eco4_tag_reloaded --mutant-patch tests/cases/formal_91/tag_reloaded.patch --expect-fail equiv
	python3 scripts/mutant_91_units.py --rtl-dir $(E3_DIR_eco4)/src/rtl --out $(FORMAL_91_ECO4_OUT)/wrong_start \
	    --name eco4_wrong_start --rtl-patch tests/cases/formal_91/wrong_start.patch --expect-fail axi_rd
	python3 scripts/mutant_91_units.py --rtl-dir $(E3_DIR_eco4)/src/rtl --out $(FORMAL_91_ECO4_OUT)/head_reloaded \
	    --name eco4_head_reloaded --rtl-patch tests/cases/formal_91/head_reloaded_eco3.patch --expect-fail tx_dma
	python3 scripts/mutant_91_units.py --rtl-dir $(E3_DIR_eco4)/src/rtl --out $(FORMAL_91_ECO4_OUT)/head_reloaded_full \
	    --name eco4_head_reloaded_full --rtl-patch tests/cases/formal_91/head_reloaded_full_eco3.patch --expect-fail tx_dma
	python3 scripts/mutant_91_units.py --rtl-dir $(E3_DIR_eco4)/src/rtl --out $(FORMAL_91_ECO4_OUT)/index_wrap \
	    --name eco4_index_wrap --rtl-patch tests/cases/formal_91/index_wrap_eco4.patch --expect-fail tx_dma
