# ---------------------------------------------------------------
# eco4.mk  ECO 4 levels: stored-packet queue size and indexing
# ---------------------------------------------------------------
# ECO 4 mends the stored-packet queue of the ECO 3 RTL and lays each
# level out anew from synthesis with its ECO 3 level's flow settings,
# outline, pins and grid:
#   eco4      pbuf_eco4      the tapeout base (release 1.6's sources)
#   t32-eco4  pbuf_t32_eco4  the derivative (release 1.7's sources)
#   hs-eco4   pbuf_hs_eco4   the speed grade (release 1.8's sources)
# Each level's sources are its ECO 3 level's, then eco4/rtl.patch and the
# level's bench patch. The rules of eco3.mk run each level. The speed
# grade's grid joins its added via stacks on M4 (eco4/hs_config.mk).

ECO4_LEVELS := eco4 t32-eco4 hs-eco4

E3_DIR_eco4          := build/eco4
E3_PATCHES_eco4      := $(E3_PATCHES_eco3) eco4/rtl.patch $(wildcard eco4/bench.patch)
E3_DESIGN_eco4       := eco4/design.json
E3_CONFIG_eco4       := eco4/config.mk
E3_CONFIG_FILES_eco4 := $(E3_CONFIG_FILES_eco3) eco4/config.mk
E3_NAME_eco4         := pbuf_eco4
E3_VIEWS_eco4        := views/eco4
E3_IMAGE_eco4        := layout_eco4
E3_BASE_eco4         :=
E3_PINS_LEF_eco4     := $(E3_PINS_LEF_eco3)
E3_SETTINGS_eco4     := $(E3_SETTINGS_eco3) CTS_INPUTS=flow/keep_output_buffers.tcl

E3_DIR_t32-eco4          := build/t32_eco4
E3_PATCHES_t32-eco4      := $(E3_PATCHES_t32-eco3) eco4/rtl.patch $(wildcard eco4/t32_bench.patch)
E3_DESIGN_t32-eco4       := eco4/t32_design.json
E3_CONFIG_t32-eco4       := $(E3_CONFIG_t32-eco3)
E3_CONFIG_FILES_t32-eco4 := $(E3_CONFIG_FILES_t32-eco3)
E3_NAME_t32-eco4         := pbuf_t32_eco4
E3_VIEWS_t32-eco4        := views/t32_eco4
E3_IMAGE_t32-eco4        := layout_t32_eco4
E3_BASE_t32-eco4         := $(E3_BASE_t32-eco3)
E3_PINS_LEF_t32-eco4     := $(E3_PINS_LEF_t32-eco3)
E3_SETTINGS_t32-eco4     := $(E3_SETTINGS_t32-eco3)

E3_DIR_hs-eco4          := build/hs_eco4
E3_PATCHES_hs-eco4      := $(E3_PATCHES_hs-eco3) eco4/rtl.patch $(wildcard eco4/hs_bench.patch)
E3_DESIGN_hs-eco4       := eco4/hs_design.json
E3_CONFIG_hs-eco4       := eco4/hs_config.mk
E3_CONFIG_FILES_hs-eco4 := $(E3_CONFIG_FILES_hs-eco3) eco4/hs_config.mk
E3_NAME_hs-eco4         := pbuf_hs_eco4
E3_VIEWS_hs-eco4        := views/hs_eco4
E3_IMAGE_hs-eco4        := layout_hs_eco4
E3_BASE_hs-eco4         := $(E3_BASE_hs-eco3)
E3_PINS_LEF_hs-eco4     := $(E3_PINS_LEF_hs-eco3)
E3_SETTINGS_hs-eco4     := $(E3_SETTINGS_hs-eco3)

E3_LAYOUT_eco4     := build/eco4_spare/flow
E3_LAYOUT_t32-eco4 := build/t32_eco4/flow
E3_LAYOUT_hs-eco4  := build/hs_eco4/flow

# The new bench cases must fail on the ECO 3 level's RTL: the 4 KB case
# of the tx_long_short run on 16 trackers, and on every level the cases
# at an OUTSTANDING of 24 (below). The derivative's 64 records already
# hold the 4 KB case.
E3_PRESENT_eco4          := eco3
E3_PRESENT_t32-eco4      := t32-eco3
E3_PRESENT_DIR_t32-eco4  := build/t32_eco3
E3_PRESENT_hs-eco4       := hs-eco3
E3_PRESENT_DIR_hs-eco4   := build/hs_eco3
E3_NEW_RUNS_eco4         := tx_long_short
E3_NEW_RUNS_t32-eco4     :=
E3_NEW_RUNS_hs-eco4      := tx_long_short
E3_BEFORE_ALSO_eco4      := eco4-odd-before
E3_BEFORE_ALSO_t32-eco4  := t32-eco4-odd-before
E3_BEFORE_ALSO_hs-eco4   := hs-eco4-odd-before

ECO4_LEVEL     = $(call eco3_level,eco4)
T32_ECO4_LEVEL = $(call eco3_level,t32-eco4)
HS_ECO4_LEVEL  = $(call eco3_level,hs-eco4)

$(foreach level,$(ECO4_LEVELS),$(eval $(call eco3_rules,$(level))))

# ---------------------------------------------------------------
# Final layouts
# ---------------------------------------------------------------
# As for ECO 3, the tapeout base takes release 1.5's spare stage on its
# own final database, with a plan drawn from that database.
ECO4_SPARE      := build/eco4_spare
ECO4_SPARE_VARS = SP=$(ECO4_SPARE) SP_BASE=build/eco4/flow SP_BASE_KEY=build/eco4/flow/keys/final.key \
                  SP_TARGET=eco4-layout SP_FROZEN_START=build/eco4/flow/final.def \
                  SP_KEEP=ports,pins,pin_order,outline,placement,clock_tree SPARE_PLAN_REF=build/eco4/flow/final.def \
                  PBUF_RESET_EXCEPTIONS=$(ECO3_RESET_EXCEPTIONS)

.PHONY: eco4-layout t32-eco4-layout hs-eco4-layout eco4-spare-list

eco4-layout: eco4-final
	$(MAKE) --no-print-directory $(ECO4_SPARE_VARS) sp-final

t32-eco4-layout: t32-eco4-final

hs-eco4-layout: hs-eco4-final

eco4-spare-list: eco4-layout
	mkdir -p $(E3_LAYOUT_eco4)/views
	python3 scripts/spare_list.py --def $(E3_LAYOUT_eco4)/final.def --lef $(SPARE_LEFS) --liberty $(SPARE_LIBS_TT) \
	    --list $(E3_LAYOUT_eco4)/views/spares.txt --summary $(E3_LAYOUT_eco4)/spare_summary.txt --generator "make eco4-spare-list"

# ---------------------------------------------------------------
# An OUTSTANDING that is not a power of two
# ---------------------------------------------------------------
# OUTSTANDING may be any value from 16 to 64. Each level's RTL is copied
# with OUTSTANDING at 24, a stored-packet queue of 48 records, and runs
# the transmit cases below with the level's bench and model: each must
# pass on the mended RTL, and fail on the ECO 3 level's.
ECO4_ODD_OUTSTANDING := 24
ECO4_ODD_RUNS        := tx_one_by_one length+seed=4

# $(call eco4_odd_rtl,FROM,TO): the RTL of FROM with OUTSTANDING changed
eco4_odd_rtl = rm -rf $(2) && mkdir -p $(2) && cp $(1)/*.sv $(2)/ && \
               sed -i -E 's/(localparam int OUTSTANDING *= *)[0-9]+;/\1$(ECO4_ODD_OUTSTANDING);/' $(2)/pbuf_pkg.sv && \
               grep -q -E 'localparam int OUTSTANDING *= *$(ECO4_ODD_OUTSTANDING);' $(2)/pbuf_pkg.sv

define eco4_odd_rules

.PHONY: $(1)-odd $(1)-odd-before

$(1)-odd: $(1)-src
	$(call eco4_odd_rtl,$(E3_DIR_$(1))/src/rtl,$(E3_DIR_$(1))/odd/rtl)
	status=0; for run in $(ECO4_ODD_RUNS); do \
	    if python3 scripts/bench_case.py --design $(E3_DESIGN_$(1)) --command "$$(bench_command)" \
	            --plusargs "+test=$$$${run/+/ +}" --rtl-dir $(E3_DIR_$(1))/odd/rtl --out $(E3_DIR_$(1))/odd/$$$${run%%+*} \
	            > $(E3_DIR_$(1))/odd/$$$${run%%+*}.txt; then \
	        echo "$(1)-odd: $$$$run passed at OUTSTANDING $(ECO4_ODD_OUTSTANDING)"; \
	    else \
	        cat $(E3_DIR_$(1))/odd/$$$${run%%+*}.txt; \
	        echo "$(1)-odd: $$$$run failed at OUTSTANDING $(ECO4_ODD_OUTSTANDING)"; status=1; \
	    fi; \
	done; exit $$$$status

$(1)-odd-before: $(1)-src $(E3_PRESENT_$(1))-src
	$(call eco4_odd_rtl,$(call e3_present_dir,$(1))/src/rtl,$(E3_DIR_$(1))/odd_before/rtl)
	status=0; for run in $(ECO4_ODD_RUNS); do \
	    if python3 scripts/bench_case.py --design $(E3_DESIGN_$(1)) --command "$$(bench_command)" \
	            --plusargs "+test=$$$${run/+/ +}" --rtl-dir $(E3_DIR_$(1))/odd_before/rtl \
	            --out $(E3_DIR_$(1))/odd_before/$$$${run%%+*} > $(E3_DIR_$(1))/odd_before/$$$${run%%+*}.txt; then \
	        cat $(E3_DIR_$(1))/odd_before/$$$${run%%+*}.txt; \
	        echo "$(1)-odd-before: $$$$run passed on the RTL of $(call e3_present_dir,$(1)) at OUTSTANDING $(ECO4_ODD_OUTSTANDING)"; status=1; \
	    else \
	        echo "$(1)-odd-before: $$$$run failed on the RTL of $(call e3_present_dir,$(1)) at OUTSTANDING $(ECO4_ODD_OUTSTANDING), as it must"; \
	        grep -m2 "ERROR" $(E3_DIR_$(1))/odd_before/$$$${run%%+*}/run.log || { echo "$(1)-odd-before: $$$$run gave no ERROR line"; status=1; }; \
	    fi; \
	done; exit $$$$status

endef

$(foreach level,$(ECO4_LEVELS),$(eval $(call eco4_odd_rules,$(level))))
