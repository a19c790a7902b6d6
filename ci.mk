# ---------------------------------------------------------------
# ci.mk  Checks run on every landing
# ---------------------------------------------------------------

include tools/sim.mk
include tools/equiv.mk

CI_OUT       := build/ci
CI_THREADS   ?= 8
CI_FUNCTION  := lock,design,bench,coverage,mutants

.PHONY: ci ci-function ci-early check-four-state test-check-four-state ci-eco1-function ci-eco1-four-state \
        ci-t32-function ci-t32-four-state t32-function ci-hs-function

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
CI_STEPS := ci-function check-four-state test-check-four-state ci-flow equiv ci-early \
            ci-eco1-function ci-eco1-four-state ci-t32-function ci-t32-four-state ci-t32-early \
            ci-hs-function ci-hs-early reset-edge-mutant-12 test-reset-edge formal-mutant-91

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "=== make $$step"; \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); \
	        echo "=== make $$step: passed in $$(( $$(date +%s) - start )) s"; \
	    else \
	        failed=$$((failed + 1)); \
	        echo "=== make $$step: FAILED after $$(( $$(date +%s) - start )) s"; \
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
