# ---------------------------------------------------------------
# eco.mk  Equivalence of the ECO patch against the changed RTL
# ---------------------------------------------------------------
# Included at the end of the top Makefile, after eco1.mk.

ECO1_EQUIV      ?= $(ECO1)/equiv
ECO1_EQUIV_WALL ?= 900
ECO1_PATCH_DIR  ?= $(ECO1)/patch

# The slow-corner cell views and the macros, as scripts/eco_patch.py reads them
ECO1_LIBS = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
                $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
            $(foreach macro,$(EQUIV_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# $(call eco1_equiv_run,SEARCH): the patched netlist against the new one.
# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real folder with its inputs in in/. Its exit
# status goes to the file status: 0 equivalent, 1 a difference, 2 no
# answer or points left, 3 and up a refused input or job.
define eco1_equiv_run
	rm -rf $(ECO1_EQUIV)
	mkdir -p $(ECO1_EQUIV)/in
	test $(words $(ECO1_LIBS)) -eq 13 || { echo "eco1 equiv: $(words $(ECO1_LIBS)) libraries found"; exit 1; }
	cp $(ECO1_PATCH_DIR)/golden.v $(ECO1_PATCH_DIR)/candidate.v $(ECO1_EQUIV)/in/
	sed -e "s|@LIBS@|$(subst $(equiv_space),$(equiv_comma) ,$(foreach lib,$(ECO1_LIBS),'$(realpath $(lib))'))|" \
	    -e "s|@SEARCH@|$(1)|; s|@THREADS@|$(THREADS)|; s|@WALL@|$(ECO1_EQUIV_WALL)|" \
	    tools/eco_equiv_job.yaml > $(ECO1_EQUIV)/job.yaml
	cd -P $(ECO1_EQUIV); \
	    status=0; \
	    timeout --kill-after=30 $$(( $(ECO1_EQUIV_WALL) + 60 )) $(EQUIV_EXE) --config job.yaml > run.log 2>&1 || status=$$?; \
	    echo $$status > status; \
	    { grep -h "Verdict:" run.log | sed 's/^.*\] Verdict/Verdict/' || echo "no verdict in run.log"; } > verdict.txt; \
	    echo "eqcheck exit $$status" >> verdict.txt; \
	    sed 's/^/eco1 equiv: /' verdict.txt
endef

.PHONY: eco1-equiv eco1-forced

# The patch must be proved equal to the changed RTL's netlist before
# layout takes it.
eco1-equiv: $(ECO1)/patch.done
	$(call eco1_equiv_run,all)
	test "$$(cat $(ECO1_EQUIV)/status)" = 0

# Inputs whose logic the patch copies whole. Reused nets are matched by
# simulation, which can miss a difference under rare input values, so
# every input where the check finds one is listed and the patch is made
# again, until the check passes. The list is committed.
eco1-forced: $(ECO1)/synth.done
	for round in 1 2 3 4 5 6; do \
	    $(MAKE) --no-print-directory $(ECO1)/patch.done || exit 1; \
	    $(MAKE) --no-print-directory eco1-equiv-points || exit 1; \
	    if python3 tools/eco_points.py $(ECO1_EQUIV)/report.json --add-to $(ECO1_FORCED); then exit 0; fi; \
	done; \
	echo "eco1-forced: no proof after six rounds"; exit 1

.PHONY: eco1-equiv-points
eco1-equiv-points:
	$(call eco1_equiv_run,points)

# The proof must fail on a patch made with no forced inputs, where the
# matching by simulation missed the header decode of the table read.
.PHONY: test-eco1-equiv
test-eco1-equiv: $(ECO1)/synth.done $(BUILD)/final.done
	mkdir -p $(ECO1)/patch_case
	: > $(ECO1)/patch_case/none.txt
	python3 scripts/eco_patch.py --whole --start $(BUILD)/final.v --new $(ECO1)/synth/$(TOP).v \
	    --liberty $(ECO1_LIBS) --skip-port '^scan_out' --force $(ECO1)/patch_case/none.txt \
	    --tcl $(ECO1)/patch_case/patch.tcl --report $(ECO1)/patch_case/report.txt \
	    --candidate $(ECO1)/patch_case/candidate.v --golden $(ECO1)/patch_case/golden.v > /dev/null
	$(MAKE) --no-print-directory eco1-equiv-points ECO1_PATCH_DIR=$(ECO1)/patch_case ECO1_EQUIV=$(ECO1)/equiv_case
	test "$$(cat $(ECO1)/equiv_case/status)" != 0 || \
	    { echo "test-eco1-equiv: FAIL, the patch without forced inputs was proved"; exit 1; }
	@echo "test-eco1-equiv: PASS, the patch without forced inputs ended without a proof"

# The same proof for a later ECO, whose folders are given as ECO1_EQUIV
# and ECO1_PATCH_DIR on the command line (make eco2-equiv)
.PHONY: eco-equiv-only
eco-equiv-only:
	$(call eco1_equiv_run,all)
	test "$$(cat $(ECO1_EQUIV)/status)" = 0
