# ---------------------------------------------------------------
# models.mk  Liberty models of the block and their check
# ---------------------------------------------------------------

.PHONY: lib check-models test-check-models

MODEL_MODES   := func shift
MODEL_CORNERS := SS TT FF
MODEL_THREADS ?= 2

# The derivative sets timer, and the timer then times the inputs' hold
# tables again (flow/timing_model.tcl)
MODEL_HOLD_CHECKS ?=
MODELS        := $(foreach mode,$(MODEL_MODES),$(foreach corner,$(MODEL_CORNERS),$(VIEWS)/pbuf_$(mode)_$(corner).lib))

# Libraries of each corner as sign-off reads them, macros included.
# The names stay unexpanded here, so that the flow's own make fills
# them from the platform.
model_libs = $(if $(filter SS,$(1)),'SS_LIB_FILES=$$(SLOW_LIB_FILES)') \
             $(if $(filter TT,$(1)),'TT_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)') \
             $(if $(filter FF,$(1)),'FF_LIB_FILES=$$(FAST_LIB_FILES)')

# MODE_CORNER stems
mode_of   = $(word 1,$(subst _, ,$(1)))
corner_of = $(word 2,$(subst _, ,$(1)))

# $(call model_session,MODE,CORNER,SCRIPT,LOG): one mode and corner. The
# later NUM_CORES on the command line wins over the one in ORFS.
model_session = MODEL_MODE=$(1) MODEL_HOLD_CHECKS=$(MODEL_HOLD_CHECKS) $(ORFS) NUM_CORES=$(MODEL_THREADS) \
                CORNERS=$(2) $(call model_libs,$(2)) run RUN_SCRIPT=$(CURDIR)/$(3) \
                RUN_LOG_NAME_STEM=$(4) > $(LOGS)/$(4).log 2>&1

# ---------------------------------------------------------------
# Models
# ---------------------------------------------------------------
lib: $(MODELS)

$(VIEWS)/pbuf_%.lib: $(FINAL_DONE) flow/timing_model.tcl scripts/model_checks.py $(SDC_FILES) flow/load_hook.tcl spef
	mkdir -p $(LOGS) $(VIEWS)
	$(call model_session,$(call mode_of,$*),$(call corner_of,$*),flow/timing_model.tcl,model_$*) \
	    || { tail -20 $(LOGS)/model_$*.log; exit 1; }
	grep "^timing_model" $(LOGS)/model_$*.log

# ---------------------------------------------------------------
# Models against flat timing
# ---------------------------------------------------------------
# Per-port slacks of the flat block and of a wrapper around each model,
# at every mode and corner. The largest difference measured on the
# signed-off layout was 4.0 ps, at the long input nets of the read
# data, so the tolerance is 5 ps.
MODEL_TOLERANCE_PS ?= 5
MODEL_CHECK        := $(BUILD)/model_check
MODEL_CASES        := $(MODEL_CHECK)/cases
MODEL_DIR          ?= $(VIEWS)
MODEL_PAIRS        := $(foreach mode,$(MODEL_MODES),$(foreach corner,$(MODEL_CORNERS),$(mode)_$(corner)))

# $(call check_session,KIND,MODE_CORNER,OUT,MODEL,LOG)
check_session = CHECK_KIND=$(1) CHECK_OUT=$(CURDIR)/$(3) CHECK_MODEL=$(CURDIR)/$(4) \
                CHECK_WRAPPER=$(CURDIR)/$(MODEL_CHECK)/wrapper.v CHECK_MODE=$(call mode_of,$(2)) \
                $(call model_session,$(call mode_of,$(2)),$(call corner_of,$(2)),scripts/check_models.tcl,$(5))

# $(call session_failed,MODE_CORNER,TEXT,LOG)
session_failed = { tail -20 $(LOGS)/$(3).log; echo "check_models $(1) FAIL $(2), see $(LOGS)/$(3).log" | tee -a $(OWN); exit 1; }

$(MODEL_CHECK)/wrapper.v: $(FINAL_DONE) scripts/check_models.py
	mkdir -p $(MODEL_CHECK)
	python3 scripts/check_models.py wrapper --netlist $(BUILD)/final.v --out $@

$(MODEL_CHECK)/flat_%.tsv: $(FINAL_DONE) scripts/check_models.tcl $(SDC_FILES) spef
	mkdir -p $(MODEL_CHECK) $(LOGS)
	$(call check_session,flat,$*,$@,,check_models_flat_$*) \
	    || $(call session_failed,$*,flat timing ended with an error,check_models_flat_$*)

$(MODEL_CHECK)/model_%.tsv: $(MODEL_DIR)/pbuf_%.lib $(MODEL_CHECK)/wrapper.v scripts/check_models.tcl $(SDC_FILES)
	mkdir -p $(MODEL_CHECK) $(LOGS)
	$(call check_session,model,$*,$@,$<,check_models_model_$*) \
	    || $(call session_failed,$*,model timing ended with an error,check_models_model_$*)

check-models: $(foreach pair,$(MODEL_PAIRS),$(MODEL_CHECK)/flat_$(pair).tsv $(MODEL_CHECK)/model_$(pair).tsv)
	python3 scripts/check_models.py compare --work $(MODEL_CHECK) --tolerance $(MODEL_TOLERANCE_PS) \
	    --models $(MODEL_DIR) --figures $(MODEL_CHECK)/port_figures.tsv --clocks $(MODEL_CHECK)/clock_insertion.tsv \
	    $(MODEL_PAIRS) | tee -a $(OWN)

# The check must reject a model whose lrx_valid setup is 20 ps later
test-check-models: $(MODEL_CHECK)/flat_func_SS.tsv $(MODEL_CHECK)/wrapper.v $(MODEL_DIR)/pbuf_func_SS.lib
	rm -rf $(MODEL_CASES)
	mkdir -p $(MODEL_CASES)
	python3 tests/cases/check_models/shift_setup.py --pin lrx_valid --shift 20 \
	    $(MODEL_DIR)/pbuf_func_SS.lib $(MODEL_CASES)/pbuf_func_SS.lib
	$(call check_session,model,func_SS,$(MODEL_CASES)/model_func_SS.tsv,$(MODEL_CASES)/pbuf_func_SS.lib,check_models_case)
	if python3 scripts/check_models.py compare --work $(MODEL_CHECK) --model-tables $(MODEL_CASES) \
	        --tolerance $(MODEL_TOLERANCE_PS) func_SS > $(MODEL_CASES)/result.txt; then \
	    cat $(MODEL_CASES)/result.txt; echo "check_models accepted a model with a moved setup arc"; exit 1; \
	fi
	grep "FAIL lrx_valid setup" $(MODEL_CASES)/result.txt
	tail -1 $(MODEL_CASES)/result.txt
