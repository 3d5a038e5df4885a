# ----------------------------------------------------------------------------
# common.mk : kit views, tools and content keys for every level
# ----------------------------------------------------------------------------

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM     := $(FLOW_HOME)/platforms/asap7
YOSYS        ?= yosys
OPENROAD     ?= openroad
PYTHON       ?= python3
THREADS      ?= 8
BUILD        ?= build
VT_LIST      ?= L R SL

# ----------------------------------------------------------------------------
# Kit Liberty
# ----------------------------------------------------------------------------

# abc reads no compressed Liberty, so the cell views are unpacked under build.
KIT_LIB      := $(BUILD)/kit/lib
CELL_GROUPS   = AO_%VT_$(1)_nldm_211120 INVBUF_%VT_$(1)_nldm_220122 OA_%VT_$(1)_nldm_211120 \
                SIMPLE_%VT_$(1)_nldm_211120
vt_name       = $(if $(filter SL,$(1)),SLVT,$(1)VT)
cell_libs     = $(foreach vt,$(VT_LIST),$(foreach group,$(call CELL_GROUPS,$(1)), \
                  $(KIT_LIB)/asap7sc7p5t_$(subst %VT,$(call vt_name,$(vt)),$(group)).lib) \
                  $(KIT_LIB)/asap7sc7p5t_SEQ_$(call vt_name,$(vt))_$(1)_nldm_220123.lib)
SLOW_LIBS    := $(call cell_libs,SS)
FAST_LIBS    := $(call cell_libs,FF)
TYPICAL_LIBS := $(call cell_libs,TT)

$(KIT_LIB)/%.lib:
	@mkdir -p $(@D)
	if [ -f $(PLATFORM)/lib/NLDM/$*.lib.gz ]; then gzip -dc $(PLATFORM)/lib/NLDM/$*.lib.gz > $@.tmp; \
	else cp $(PLATFORM)/lib/NLDM/$*.lib $@.tmp; fi
	mv $@.tmp $@

# ----------------------------------------------------------------------------
# Macro Liberty without placeholder power
# ----------------------------------------------------------------------------

MACROS       := fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32
MACRO_LIBS   := $(foreach macro,$(MACROS),$(BUILD)/macros/$(macro).lib)

$(MACRO_LIBS) &: macros/prepare_liberty.py
	$(PYTHON) macros/prepare_liberty.py --platform $(PLATFORM) --output $(BUILD)/macros

# ----------------------------------------------------------------------------
# Content keys
# ----------------------------------------------------------------------------

# A stage reruns when the digest of its inputs and settings changes, not when
# a file is only touched: the key file is rewritten only on a new digest.
# $(call content_key,KEY,FILES,SETTINGS)
define content_key
	@mkdir -p $(dir $(1))
	@{ echo '$(3)'; cat $(2); } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: FORCE
FORCE:
