# ---------------------------------------------------------------
# models.mk  Liberty models of the block and their check
# ---------------------------------------------------------------

.PHONY: lib

MODEL_MODES   := func shift
MODEL_CORNERS := SS TT FF
MODEL_THREADS ?= 2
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
model_session = MODEL_MODE=$(1) $(ORFS) NUM_CORES=$(MODEL_THREADS) \
                CORNERS=$(2) $(call model_libs,$(2)) run RUN_SCRIPT=$(CURDIR)/$(3) \
                RUN_LOG_NAME_STEM=$(4) > $(LOGS)/$(4).log 2>&1

# ---------------------------------------------------------------
# Models
# ---------------------------------------------------------------
lib: $(MODELS)

$(VIEWS)/pbuf_%.lib: $(BUILD)/final.done flow/timing_model.tcl $(SDC_FILES) flow/load_hook.tcl
	mkdir -p $(LOGS) $(VIEWS)
	$(call model_session,$(call mode_of,$*),$(call corner_of,$*),flow/timing_model.tcl,model_$*) \
	    || { tail -20 $(LOGS)/model_$*.log; exit 1; }
	grep "^timing_model" $(LOGS)/model_$*.log
