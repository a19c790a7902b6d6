# ---------------------------------------------------------------
# equiv.mk  Equivalence of the netlists against the RTL
# ---------------------------------------------------------------
# Included at the end of the top Makefile, after tools.mk.

EQUIV_BUILD  := build/equiv
EQUIV_JOB    := tools/equiv_job.yaml
EQUIV_WALL   := 240
EQUIV_RSS    := 16
EQUIV_MACROS := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))' 2>/dev/null)

# Slow-corner views as synthesis reads them, the SRAMs last
EQUIV_LIBS = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
                 $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
             $(foreach macro,$(EQUIV_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

equiv_comma := ,
equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
EQUIV_LIB_LIST = $(subst $(equiv_space),$(equiv_comma) ,$(foreach lib,$(EQUIV_LIBS),'$(realpath $(lib))'))

.PHONY: equiv equiv-synth test-equiv test-equiv-mutant

# ---------------------------------------------------------------
# One check
# ---------------------------------------------------------------
# $(call equiv_run,NAME,REFERENCE_OPTIONS,NETLIST_COMMAND[,HINTS])
# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real folder with its inputs in in/. The
# reference is the RTL read without optimisation. The synthesis stages
# guide the search; nothing in them is taken on trust. eqcheck's exit
# status goes to the file status: 0 equivalent, 1 a difference, 2 no
# answer, 3 and up a refused input or job.
define equiv_run
	rm -rf $(EQUIV_BUILD)/$(1)
	mkdir -p $(EQUIV_BUILD)/$(1)/in
	test -n "$(EQUIV_MACROS)" || { echo "equiv: design.json lists no macros"; exit 1; }
	test $(words $(EQUIV_LIBS)) -eq $(words 1 2 3 4 5 6 7 8 9 10 $(EQUIV_MACROS)) || \
	    { echo "equiv: $(words $(EQUIV_LIBS)) libraries found in $(PLATFORM_DIR)/lib/NLDM"; exit 1; }
	for lib in $(EQUIV_LIBS); do test -f $$lib || { echo "equiv: no $$lib"; exit 1; }; done
	test -d $(call equiv_hints,$(4)) || { echo "equiv: no synthesis stages in $(call equiv_hints,$(4))"; exit 1; }
	$(SYNTH_EXE) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) $(2) --threads $(THREADS) \
	    --findings $(EQUIV_BUILD)/$(1)/in/findings.txt -o $(EQUIV_BUILD)/$(1)/in/ref.v \
	    $(abspath $(RTL_FILES)) > $(EQUIV_BUILD)/$(1)/reference.log 2>&1
	if grep "SV-276" $(EQUIV_BUILD)/$(1)/reference.log | grep -v "rx_dma.sv:.* read of fifo_"; then \
	    echo "equiv: a read past an end that the reason for golden_x does not cover"; exit 1; fi
	$(3)
	sed -e "s|@LIBS@|$(EQUIV_LIB_LIST)|" -e "s|@HINTS@|$$(realpath $(call equiv_hints,$(4)))|" \
	    -e "s|@TOP@|$(TOP)|g; s|@THREADS@|$(THREADS)|; s|@WALL@|$(EQUIV_WALL)|; s|@RSS@|$(EQUIV_RSS)|" \
	    $(EQUIV_JOB) > $(EQUIV_BUILD)/$(1)/job.yaml
	cd -P $(EQUIV_BUILD)/$(1); \
	    status=0; \
	    timeout --kill-after=30 $$(( $(EQUIV_WALL) + 60 )) $(EQUIV_EXE) --config job.yaml > run.log 2>&1 || status=$$?; \
	    echo $$status > status; \
	    { grep -h "Verdict:" run.log | sed 's/^.*\] Verdict/Verdict/' || echo "no verdict in run.log"; } > verdict.txt; \
	    python3 -c 'import json; report = json.load(open("report.json")); r = report["resources"]; \
	        print(report["why"] or report["end"]); \
	        print("%.0f s, %.0f s of CPU, %.1f GB peak" % (r["wall_s"], r["cpu_s"], r["peak_rss_mb"] / 1024))' \
	        >> verdict.txt 2>/dev/null || echo "no resources in report.json" >> verdict.txt; \
	    echo "eqcheck exit $$status" >> verdict.txt; \
	    sed 's/^/equiv $(1): /' verdict.txt
endef

# The synthesis stages that guide the search, the flow's by default
equiv_hints = $(if $(1),$(1),$(BUILD)/synth/stages)

# $(call equiv_placed,NAME,FAULT_SCRIPT)
equiv_placed = EQUIV_DB=$(CURDIR)/$(BUILD)/place.odb EQUIV_NETLIST=$(CURDIR)/$(EQUIV_BUILD)/$(1)/in/net.v \
               EQUIV_FAULT=$(2) $(PNR_RUN) tools/equiv_netlist.tcl > $(EQUIV_BUILD)/$(1)/netlist.log 2>&1

# ---------------------------------------------------------------
# Targets
# ---------------------------------------------------------------
# The placed design, the last netlist of the CI flow. The stitched
# scan outputs leave it and the reference alike.
equiv: $(BUILD)/place.done
	$(call equiv_run,place,--remove-port scan_out,$(call equiv_placed,place,))
	test "$$(cat $(EQUIV_BUILD)/place/status)" = 0

# The synthesized netlist under the same job, to tell a fault of the
# layout from one of the settings
equiv-synth: $(BUILD)/synth.done
	$(call equiv_run,synth,,cp $(BUILD)/synth/$(TOP).v $(EQUIV_BUILD)/synth/in/net.v)
	test "$$(cat $(EQUIV_BUILD)/synth/status)" = 0

# One gate of the placed netlist turned into its complement. The test
# passes only when the check ends in a difference. eqcheck took over
# three minutes to find it, where the proof takes a quarter of one,
# hence the longer budget.
test-equiv: EQUIV_WALL := 600
test-equiv: $(BUILD)/place.done
	$(call equiv_run,broken,--remove-port scan_out,$(call equiv_placed,broken,$(CURDIR)/tests/cases/equiv/broken_gate.tcl))
	grep -h "^broken_gate" $(EQUIV_BUILD)/broken/netlist.log
	test "$$(cat $(EQUIV_BUILD)/broken/status)" = 1 || \
	    { echo "test-equiv: FAIL, the broken gate did not end in a difference"; exit 1; }
	@echo "test-equiv: PASS, the broken gate ended in a difference"

# ---------------------------------------------------------------
# Mutants
# ---------------------------------------------------------------
# A mutant of the sign-off draw that the bench cannot catch is checked
# against the RTL. Its sources are a copy of the RTL with its patch from
# tests/mutants applied, synthesized by the same script, and its own
# synthesis stages guide the search.
# $(call equiv_mutant,NAME,PATCH)
define equiv_mutant
	rm -rf $(EQUIV_BUILD)/$(1)_rtl
	mkdir -p $(EQUIV_BUILD)/$(1)_rtl
	cp -r rtl $(EQUIV_BUILD)/$(1)_rtl/
	cd $(EQUIV_BUILD)/$(1)_rtl && patch -p1 -s < $(CURDIR)/$(2)
	$(call synth_run,$(EQUIV_BUILD)/$(1)_rtl/synth,$(TOP),$(addprefix $(CURDIR)/$(EQUIV_BUILD)/$(1)_rtl/,$(RTL_FILES)),$(SDC)) \
	    > $(EQUIV_BUILD)/$(1)_rtl/synth.log 2>&1
	$(call equiv_run,$(1),,cp $(EQUIV_BUILD)/$(1)_rtl/synth/$(TOP).v $(EQUIV_BUILD)/$(1)/in/net.v,$(EQUIV_BUILD)/$(1)_rtl/synth/stages)
endef

EQUIV_MUTANTS := $(patsubst tests/mutants/mutant_%.patch,%,$(wildcard tests/mutants/mutant_*.patch))

.PHONY: $(addprefix equiv-mutant-,$(EQUIV_MUTANTS))

# Passes only on a proof. A difference or no answer leaves the mutant a
# survivor. A sequential proof that registers do not pair by name needs
# far more than the netlist check's budget.
$(addprefix equiv-mutant-,$(EQUIV_MUTANTS)) test-equiv-mutant: EQUIV_WALL := 900

$(addprefix equiv-mutant-,$(EQUIV_MUTANTS)): equiv-mutant-%:
	$(call equiv_mutant,mutant_$*,tests/mutants/mutant_$*.patch)
	test "$$(cat $(EQUIV_BUILD)/mutant_$*/status)" = 0

# A mutant of the draw that the bench catches, which the check has to
# find as a difference
test-equiv-mutant:
	$(call equiv_mutant,p_full,tests/cases/equiv_mutant/p_full_inverted.patch)
	test "$$(cat $(EQUIV_BUILD)/p_full/status)" = 1 || \
	    { echo "test-equiv-mutant: FAIL, the inverted p_full did not end in a difference"; exit 1; }
	@echo "test-equiv-mutant: PASS, the inverted p_full ended in a difference"
