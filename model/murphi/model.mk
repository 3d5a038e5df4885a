# ----------------------------------------------------------------------------
# model.mk : build and run the Murphi protocol models
# ----------------------------------------------------------------------------

MODEL_DIR         ?= model/murphi
MODEL_BUILD       ?= build/murphi
MODEL_THREADS     ?= 4
MODEL_TIMEOUT     ?= 300
RUMUR             ?= rumur
MODEL_CC          ?= cc

MODEL_RUMUR_FLAGS ?= --quiet --threads $(MODEL_THREADS)

MODEL_RUNS := mcw_msg mcw_pipe mcw_pipe_full mcw_pipe_drain

# Broken variants as model:VARIANT:property, each expected to fail that property
MODEL_VARIANTS := \
  mcw_msg:IDLE_INFL_INVALID:ownership \
  mcw_msg:RELEASE_AT_HANDOFF:ownership \
  mcw_msg:SCANNER_STOPS_DRAIN:deadlock \
  mcw_msg:INFL_INVALID_BIST:ownership \
  mcw_msg:BIST_WITHOUT_DRAIN:ownership \
  mcw_msg:NO_GUARD_BAND:ownership \
  mcw_pipe:SHORT_HOLD:ownership \
  mcw_pipe_full:SHORT_HOLD:ownership \
  mcw_pipe:NO_ROW_SKIP:ownership \
  mcw_pipe:IDLE_INFL_INVALID:ownership \
  mcw_pipe:NARROW_GUARD:ownership \
  mcw_pipe:NO_INUSE_CHECK:data \
  mcw_pipe:SKID_OUT_OF_ORDER:order

.PHONY: model model-variants model-force

model:

model-force:

.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin

$(MODEL_BUILD):
	mkdir -p $@

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

$(MODEL_BUILD)/mcw_msg.m: $(MODEL_DIR)/mcw_msg.m | $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/mcw_pipe.m: $(MODEL_DIR)/mcw_pipe.m | $(MODEL_BUILD)
	cp $< $@

# Eight-way round robin as at full size, with the hold that it needs
$(MODEL_BUILD)/mcw_pipe_full.m: $(MODEL_DIR)/mcw_pipe.m | $(MODEL_BUILD)
	sed -e 's/^\(  PARTITIONS *: \)2;/\18;/' \
	    -e 's/^\(  INFL_HOLD *: \)6;/\118;/' $< > $@
	grep -q '^  PARTITIONS *: 8;' $@
	grep -q '^  INFL_HOLD *: 18;' $@

# The drain check runs with the epoch modulo 4. Its proof walks every state
# back to idle and takes several minutes with the epoch modulo 8.
$(MODEL_BUILD)/mcw_pipe_drain.m: $(MODEL_DIR)/mcw_pipe.m | $(MODEL_BUILD)
	sed -e 's/^\(  EPOCHS *: \)8;/\14;/' \
	    -e 's/^\(  HALF *: \)4;/\12;/' \
	    -e 's/^\(  LINE_DEPTH *: \)3;/\12;/' \
	    -e 's/^\(  CHECK_DRAIN *: \)false;/\1true;/' $< > $@
	grep -q '^  EPOCHS *: 4;' $@
	grep -q '^  HALF *: 2;' $@
	grep -q '^  LINE_DEPTH *: 2;' $@
	grep -q '^  CHECK_DRAIN *: true;' $@

# A variant runs on one thread, so its search is breadth first and gives the
# same shortest counterexample every time. The full-size round robin keeps
# all threads to stay within the time-out.
define model_variant_source
$(MODEL_BUILD)/$(1).$(2).m: $(MODEL_BUILD)/$(1).m
	sed 's/^\(  VARIANT *: \)DESIGN;/\1$(2);/' $$< > $$@
	grep -q '^  VARIANT *: $(2);' $$@

$(if $(filter mcw_pipe_full,$(1)),,$(MODEL_BUILD)/$(1).$(2).c: MODEL_THREADS := 1)
endef

$(foreach v,$(MODEL_VARIANTS),$(eval $(call model_variant_source,$(word 1,$(subst :, ,$(v))),$(word 2,$(subst :, ,$(v))))))

# ----------------------------------------------------------------------------
# Checkers
# ----------------------------------------------------------------------------

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m $(MODEL_DIR)/model.mk
	$(RUMUR) $(MODEL_RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A run passes only when the checker exits 0 within the time-out and reports
# no error.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.bin model-force
	rm -f $@
	rc=0; timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log || rc=$$?; \
	if [ $$rc -eq 124 ]; then echo "$*: time-out after $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$rc -ne 0 ]; then sed -n '/error trace for\|violated/,+2p' $(MODEL_BUILD)/$*.log; echo "$*: failed"; exit 1; fi
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	grep 'states, .* rules fired' $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*/$*: /' > $@
	cat $@

model: $(foreach m,$(MODEL_RUNS),$(MODEL_BUILD)/$(m).pass)

# A variant passes only when its checker finds a counterexample of the
# expected property within the time-out.
define model_variant_run
$(MODEL_BUILD)/$(1).$(2).trace: $(MODEL_BUILD)/$(1).$(2).bin model-force
	rm -f $$@
	rc=0; timeout $(MODEL_TIMEOUT) $$< > $(MODEL_BUILD)/$(1).$(2).log || rc=$$$$?; \
	if [ $$$$rc -eq 124 ]; then echo "$(1) $(2): time-out after $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$$$rc -eq 0 ]; then echo "$(1) $(2): no counterexample"; exit 1; fi
	sed -n '/error trace for/,+2p' $(MODEL_BUILD)/$(1).$(2).log | grep -q '$(3)'
	sed -n '/error trace for/,/End of the error trace/p' $(MODEL_BUILD)/$(1).$(2).log > $$@
	echo "$(1) $(2): $(3) counterexample of $$$$(grep -c 'fired' $$@) states"
endef

$(foreach v,$(MODEL_VARIANTS),$(eval $(call model_variant_run,$(word 1,$(subst :, ,$(v))),$(word 2,$(subst :, ,$(v))),$(word 3,$(subst :, ,$(v))))))

MODEL_TRACES := $(foreach v,$(MODEL_VARIANTS),$(MODEL_BUILD)/$(word 1,$(subst :, ,$(v))).$(word 2,$(subst :, ,$(v))).trace)

model-variants: $(MODEL_TRACES)

# ----------------------------------------------------------------------------
# One checker at a time
# ----------------------------------------------------------------------------

# Every checker takes MODEL_THREADS threads, so under make -j the runs of
# each target are still chained one after another.
define model_chain
$(foreach i,$(wordlist 2,$(words $(1)),$(shell seq 1 $(words $(1)))),$(eval $(word $(i),$(1)): | $(word $(shell expr $(i) - 1),$(1))))
endef

$(call model_chain,$(foreach m,$(MODEL_RUNS),$(MODEL_BUILD)/$(m).pass))
$(call model_chain,$(MODEL_TRACES))
