# ----------------------------------------------------------------------------
# handoff.mk : views of both levels for chip integration
# ----------------------------------------------------------------------------

HANDOFF            := $(BUILD)/handoff
HANDOFF_PART_STAGE ?= 6_final
HANDOFF_TOP_STAGE  ?= 6_final
HANDOFF_VIRUS      ?= $(BUILD)/virus/virus.saif $(BUILD)/virus/mcw_part.saif
HANDOFF_VIRUS_LOG  ?= $(BUILD)/virus/virus_activity.log

# A stage hands off its database, DEF, SPEF, netlist and GDS under one name
HANDOFF_PART_LAYOUT = $(addprefix $(PART)/$(HANDOFF_PART_STAGE).,odb def spef v)
HANDOFF_TOP_LAYOUT  = $(addprefix $(TOP)/$(HANDOFF_TOP_STAGE).,odb def spef v)
HANDOFF_LAYOUT      = $(HANDOFF_PART_LAYOUT) $(HANDOFF_TOP_LAYOUT)

# The top's GDS rule merges the partition's 6_final GDS, so a partition
# stage of another name would leave the top's GDS on an older partition.
HANDOFF_STAGE_ERROR = $(if $(filter-out 6_final,$(HANDOFF_PART_STAGE)),$(if $(filter 6_final,$(HANDOFF_TOP_STAGE)),$\
                      the top's 6_final GDS merges the partition's 6_final and not $(HANDOFF_PART_STAGE)))

.PHONY: handoff handoff-inputs handoff-layout handoff-views handoff-bad

# A GDS streamed before its DEF was last written is stale, and a held DEF
# would not show it. The top's GDS is streamed again here whenever the
# partition's GDS is newer, so the top is judged after the views.
define handoff_fresh_gds
if [ -s $(1).gds ] && [ ! $(1).gds -nt $(1).def ]; then \
  echo "handoff: $(1).gds is older than $(1).def, so stream it first"; exit 1; fi
endef

# ----------------------------------------------------------------------------
# Top views
# ----------------------------------------------------------------------------

TOP_VIEW_SOURCE ?= $(HANDOFF_TOP_STAGE)
TOP_VIEW_INPUTS := $(TOP)/$(TOP_VIEW_SOURCE).odb $(TOP)/$(TOP_VIEW_SOURCE).spef
TOP_VIEWS       := $(TOP)/views/mcw_top.lef $(TOP)/views/mcw_top_slow.lib $(TOP)/views/mcw_top_typical.lib \
                   $(TOP)/views/mcw_top_fast.lib

$(TOP)/views.key: FORCE $(TOP_VIEW_INPUTS) $(PART_VIEWS) $(TOP_SDC) $(TOP_SCRIPTS) flow/mcw_top/views.tcl
	$(call content_key,$@,$(filter-out FORCE,$^),$(VT_LIST) $(TOP_VIEW_SOURCE))

# Each corner reads that corner's cell libraries and partition view alone.
$(TOP)/views/mcw_top_%.lib: $(TOP)/views.key $(SLOW_LIBS) $(FAST_LIBS) $(TYPICAL_LIBS)
	@mkdir -p $(@D)
	$(TOP_ENV) TYPICAL_LIBS="$(TYPICAL_LIBS)" PART_LIB=$(PART)/views/mcw_part_$*.lib \
	  VIEW_SOURCE=$(TOP_VIEW_SOURCE) VIEW_CORNER=$* $(OPENROAD) -exit -no_init -threads $(THREADS) \
	  -log $(TOP)/views_$*.log flow/mcw_top/views.tcl

$(TOP)/views/mcw_top.lef: $(TOP)/views/mcw_top_slow.lib

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The hand-off never reruns a layout stage: each level's databases are taken
# as they stand, and a missing or empty one stops it.
define handoff_require
missing=0; \
for file in $(1); do \
  if [ ! -s $$file ]; then echo "handoff: missing or empty input $$file"; missing=1; fi; \
done; \
exit $$missing
endef

handoff-layout:
	@$(if $(HANDOFF_STAGE_ERROR),echo "handoff: $(HANDOFF_STAGE_ERROR)"; exit 1;)
	@$(call handoff_require,$(HANDOFF_LAYOUT))
	@$(call handoff_fresh_gds,$(PART)/$(HANDOFF_PART_STAGE))

# The activity files are written even by a run that fails its own checks,
# so the run's log must report no failure. An empty HANDOFF_VIRUS_LOG skips
# that check.
handoff-inputs: handoff-layout
	@( $(call handoff_require,$(HANDOFF_VIRUS) $(HANDOFF_VIRUS_LOG)) ) || { \
	  echo "handoff: the virus activity comes from make virus-activity"; exit 1; }
	@if [ -n "$(HANDOFF_VIRUS_LOG)" ] && grep -q FAIL $(HANDOFF_VIRUS_LOG); then \
	  grep -m 1 FAIL $(HANDOFF_VIRUS_LOG); echo "handoff: the virus activity run failed ($(HANDOFF_VIRUS_LOG))"; exit 1; fi

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The layout databases are held old (make -o), so that only view and GDS
# rules run here, and the sessions run one at a time.
HANDOFF_HOLD = $(foreach file,$(filter-out %.v,$(HANDOFF_PART_LAYOUT) $(HANDOFF_TOP_LAYOUT)),-o $(file))

handoff-views: handoff-layout
	$(MAKE) -j1 $(HANDOFF_HOLD) PART_VIEW_SOURCE=$(HANDOFF_PART_STAGE) TOP_VIEW_SOURCE=$(HANDOFF_TOP_STAGE) \
	  $(PART_VIEWS) $(TOP_VIEWS) $(PART)/$(HANDOFF_PART_STAGE).gds $(TOP)/$(HANDOFF_TOP_STAGE).gds

# ----------------------------------------------------------------------------
# Hand-off folder
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so each level's one extraction
# serves all three corners: the corner files are links to one copy.
define handoff_level
cp $(2)/$(3).gds $(HANDOFF).tmp/$(1).gds
cp $(2)/views/$(1).lef $(HANDOFF).tmp/$(1).lef
cp $(2)/views/$(1)_slow.lib $(HANDOFF).tmp/$(1)_ss.lib
cp $(2)/views/$(1)_typical.lib $(HANDOFF).tmp/$(1)_tt.lib
cp $(2)/views/$(1)_fast.lib $(HANDOFF).tmp/$(1)_ff.lib
cp $(2)/$(3).v $(HANDOFF).tmp/$(1).v
cp $(2)/$(3).spef $(HANDOFF).tmp/$(1)_ss.spef
ln $(HANDOFF).tmp/$(1)_ss.spef $(HANDOFF).tmp/$(1)_tt.spef
ln $(HANDOFF).tmp/$(1)_ss.spef $(HANDOFF).tmp/$(1)_ff.spef
cp constraints/$(1)_func.sdc constraints/$(1)_shift.sdc $(HANDOFF).tmp/
endef

handoff: handoff-inputs
	$(MAKE) handoff-views
	@$(call handoff_fresh_gds,$(TOP)/$(HANDOFF_TOP_STAGE))
	rm -rf $(HANDOFF).tmp
	mkdir -p $(HANDOFF).tmp
	$(call handoff_level,mcw_top,$(TOP),$(HANDOFF_TOP_STAGE))
	$(call handoff_level,mcw_part,$(PART),$(HANDOFF_PART_STAGE))
	cp $(HANDOFF_VIRUS) $(HANDOFF).tmp/
	commit=$$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ', with local changes'); \
	cd $(HANDOFF).tmp && { \
	  echo "# Naknek-MCW hand-off at commit $$commit"; \
	  echo "# mcw_top from $(TOP)/$(HANDOFF_TOP_STAGE), mcw_part from $(PART)/$(HANDOFF_PART_STAGE)"; \
	  echo "# virus activity from $(HANDOFF_VIRUS)"; \
	  echo "# Each level's three SPEF files are one extraction."; \
	  echo "# Written $$(date -u '+%Y-%m-%d %H:%M UTC'). Check with sha256sum -c manifest.sha256"; \
	  LC_ALL=C sha256sum *; \
	} > $(abspath $(HANDOFF)).manifest.tmp
	mv $(HANDOFF).manifest.tmp $(HANDOFF).tmp/manifest.sha256
	rm -rf $(HANDOFF)
	mv $(HANDOFF).tmp $(HANDOFF)
	@echo "handoff: $$(grep -vc '^#' $(HANDOFF)/manifest.sha256) files in $(HANDOFF)"

# ----------------------------------------------------------------------------
# Faulty inputs
# ----------------------------------------------------------------------------

# The input check must stop on a missing and on an empty virus activity,
# and on the log of a failed run, and name each.
HANDOFF_BAD_LOG = $(BUILD)/handoff_bad.log
HANDOFF_GOOD    = $(firstword $(HANDOFF_VIRUS))

define handoff_must_fail
if $(MAKE) -s handoff-inputs $(1) > $(HANDOFF_BAD_LOG) 2>&1; then echo "handoff passed $(1)"; exit 1; fi; \
grep -q "$(2)" $(HANDOFF_BAD_LOG) || { cat $(HANDOFF_BAD_LOG); echo "handoff failed $(1) for another reason"; exit 1; }; \
grep -m 1 "$(2)" $(HANDOFF_BAD_LOG)
endef

handoff-bad:
	@$(call handoff_must_fail,HANDOFF_VIRUS=$(BUILD)/virus/absent.saif,missing or empty input $(BUILD)/virus/absent.saif)
	@$(call handoff_must_fail,HANDOFF_VIRUS=tests/cases/handoff_empty_activity,missing or empty input tests/cases/handoff_empty_activity)
	@$(call handoff_must_fail,HANDOFF_VIRUS=$(HANDOFF_GOOD) HANDOFF_VIRUS_LOG=tests/cases/handoff_failed_activity.log,activity run failed)
