# ----------------------------------------------------------------------------
# handoff.mk : views of both levels for chip integration
# ----------------------------------------------------------------------------

HANDOFF            := $(BUILD)/handoff
HANDOFF_PART_BUILD ?= $(IR_ECO)
HANDOFF_PART_STAGE ?= 6_final
HANDOFF_TOP_STAGE  ?= 6_final
HANDOFF_TOP_BUILD  := $(BUILD)/handoff_top
HANDOFF_VIRUS      ?= $(BUILD)/virus/virus.saif $(BUILD)/virus/mcw_part.saif
HANDOFF_VIRUS_LOG  ?= $(BUILD)/virus/virus_activity.log

# A stage hands off its database, DEF, SPEF, netlist and GDS under one name.
# The IR ECO writes no SPEF, so its extraction is made with the views.
HANDOFF_PART        = $(HANDOFF_PART_BUILD)/$(HANDOFF_PART_STAGE)
HANDOFF_PART_LAYOUT = $(addprefix $(HANDOFF_PART).,odb def v $(if $(filter $(IR_ECO),$(HANDOFF_PART_BUILD)),,spef))
HANDOFF_TOP_LAYOUT  = $(addprefix $(TOP)/$(HANDOFF_TOP_STAGE).,odb def spef v)
HANDOFF_LAYOUT      = $(HANDOFF_PART_LAYOUT) $(HANDOFF_TOP_LAYOUT)
HANDOFF_PART_LEF    = $(HANDOFF_PART_BUILD)/views/mcw_part.lef
HANDOFF_PART_VIEWS  = $(HANDOFF_PART).spef $(HANDOFF_PART_LEF) \
                      $(addprefix $(HANDOFF_PART_BUILD)/views/mcw_part_,slow.lib typical.lib fast.lib)

# The top is read from its own stage through links and a copy in
# HANDOFF_TOP_BUILD, where its views and GDS are written, so that its build
# folder is only read and no hand-off rule can start a top layout stage.
HANDOFF_TOP         = $(HANDOFF_TOP_BUILD)/$(HANDOFF_TOP_STAGE)

.PHONY: handoff handoff-inputs handoff-layout handoff-views handoff-abstract handoff-bad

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
TOP_VIEW_INPUTS := $(HANDOFF_TOP_BUILD)/$(TOP_VIEW_SOURCE).odb $(HANDOFF_TOP_BUILD)/$(TOP_VIEW_SOURCE).spef
TOP_VIEWS       := $(addprefix $(HANDOFF_TOP_BUILD)/views/mcw_top,.lef _slow.lib _typical.lib _fast.lib)

$(HANDOFF_TOP_BUILD)/views.key: FORCE $(TOP_VIEW_INPUTS) $(PART_VIEWS) $(TOP_SDC) $(TOP_SCRIPTS) flow/mcw_top/views.tcl
	$(call content_key,$@,$(filter-out FORCE,$^),$(VT_LIST) $(TOP_VIEW_SOURCE))

# Each corner reads that corner's cell libraries and partition view alone,
# the partition's views being those handed off.
$(HANDOFF_TOP_BUILD)/views/mcw_top_%.lib: $(HANDOFF_TOP_BUILD)/views.key $(SLOW_LIBS) $(FAST_LIBS) $(TYPICAL_LIBS)
	@mkdir -p $(@D)
	$(TOP_ENV) TOP_BUILD=$(HANDOFF_TOP_BUILD) TYPICAL_LIBS="$(TYPICAL_LIBS)" PART_LEF=$(PART_VIEW_BUILD)/views/mcw_part.lef \
	  PART_LIB=$(PART_VIEW_BUILD)/views/mcw_part_$*.lib VIEW_SOURCE=$(TOP_VIEW_SOURCE) VIEW_CORNER=$* \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(HANDOFF_TOP_BUILD)/views_$*.log flow/mcw_top/views.tcl

$(HANDOFF_TOP_BUILD)/views/mcw_top.lef: $(HANDOFF_TOP_BUILD)/views/mcw_top_slow.lib

# ----------------------------------------------------------------------------
# Top GDS
# ----------------------------------------------------------------------------

# Streamed as the top flow streams its own, but with the handed-off
# partition's GDS merged in for the eight instances.
$(HANDOFF_TOP_BUILD)/klayout.lyt: $(PLATFORM)/KLayout/asap7.lyt $(HANDOFF_PART_LEF)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(PART_LEFS) $(HANDOFF_PART_LEF) --reference-dir $(HANDOFF_TOP_BUILD)

$(HANDOFF_TOP).gds: $(HANDOFF_TOP).def $(HANDOFF_TOP_BUILD)/klayout.lyt $(HANDOFF_PART).gds
	cd $(HANDOFF_TOP_BUILD) && GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=mcw_top \
	  -rd in_def=$(HANDOFF_TOP_STAGE).def -rd in_files="$(abspath $(PART_GDS) $(HANDOFF_PART).gds)" -rd seal_file="" \
	  -rd out_file=$(HANDOFF_TOP_STAGE).tmp.gds -rd tech_file=klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > gds.log 2>&1
	mv $(HANDOFF_TOP).tmp.gds $@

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
	@$(call handoff_require,$(HANDOFF_LAYOUT))
	@$(call handoff_fresh_gds,$(HANDOFF_PART))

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

# The partition's layout files are held old (make -o), so that only the
# extraction, view and GDS rules run here, and the sessions run one at a
# time. The partition comes first, because the top's views and GDS read it.
HANDOFF_HOLD     = $(foreach file,$(HANDOFF_PART_LAYOUT),-o $(file))
HANDOFF_SETTINGS = -j1 $(HANDOFF_HOLD) PART_VIEW_BUILD=$(HANDOFF_PART_BUILD) PART_VIEW_SOURCE=$(HANDOFF_PART_STAGE) \
                   TOP_VIEW_SOURCE=$(HANDOFF_TOP_STAGE)

# KLayout reads every LEF in the real folder of the DEF, and the top's folder
# holds the partition's routing abstract, a second mcw_part that stops the
# stream. The DEF is therefore copied with its time and not linked.
handoff-views: handoff-layout
	@mkdir -p $(HANDOFF_TOP_BUILD)
	@$(foreach suffix,odb spef v,ln -sfn $(abspath $(TOP)/$(HANDOFF_TOP_STAGE).$(suffix)) $(HANDOFF_TOP).$(suffix);)
	@rm -f $(HANDOFF_TOP).def.tmp
	if [ -L $(HANDOFF_TOP).def ] || ! cmp -s $(TOP)/$(HANDOFF_TOP_STAGE).def $(HANDOFF_TOP).def; then \
	  cp -p $(TOP)/$(HANDOFF_TOP_STAGE).def $(HANDOFF_TOP).def.tmp && mv -f $(HANDOFF_TOP).def.tmp $(HANDOFF_TOP).def; fi
	$(MAKE) $(HANDOFF_SETTINGS) $(HANDOFF_PART_VIEWS) $(HANDOFF_PART).gds
	$(MAKE) --no-print-directory handoff-abstract
	$(MAKE) $(HANDOFF_SETTINGS) $(TOP_VIEWS) $(HANDOFF_TOP).gds

# The top's instances were placed with the abstract that its flow reads, so
# the partition GDS merged into the top must come with that same abstract.
handoff-abstract:
	@$(call handoff_require,$(HANDOFF_PART_LEF) $(TOP_PART_LEF))
	@cmp -s $(HANDOFF_PART_LEF) $(TOP_PART_LEF) || { \
	  echo "handoff: the partition abstract $(HANDOFF_PART_LEF) differs from $(TOP_PART_LEF), which the top was placed with"; \
	  exit 1; }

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
	@$(call handoff_fresh_gds,$(HANDOFF_TOP))
	rm -rf $(HANDOFF).tmp
	mkdir -p $(HANDOFF).tmp
	$(call handoff_level,mcw_top,$(HANDOFF_TOP_BUILD),$(HANDOFF_TOP_STAGE))
	$(call handoff_level,mcw_part,$(HANDOFF_PART_BUILD),$(HANDOFF_PART_STAGE))
	cp $(HANDOFF_VIRUS) $(HANDOFF).tmp/
	commit=$$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ', with local changes'); \
	cd $(HANDOFF).tmp && { \
	  echo "# Naknek-MCW hand-off at commit $$commit"; \
	  echo "# mcw_top from $(TOP)/$(HANDOFF_TOP_STAGE), mcw_part from $(HANDOFF_PART)"; \
	  echo "# mcw_top.gds merges mcw_part.gds of this hand-off for its eight instances."; \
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
# and on the log of a failed run, and the abstract check on an abstract
# with a pin moved, and name each.
HANDOFF_BAD_LOG = $(BUILD)/handoff_bad.log
HANDOFF_GOOD    = $(firstword $(HANDOFF_VIRUS))

# $(call handoff_must_fail,TARGET,SETTINGS,MESSAGE)
define handoff_must_fail
if $(MAKE) -s $(1) $(2) > $(HANDOFF_BAD_LOG) 2>&1; then echo "$(1) passed $(2)"; exit 1; fi; \
grep -q "$(3)" $(HANDOFF_BAD_LOG) || { cat $(HANDOFF_BAD_LOG); echo "$(1) failed $(2) for another reason"; exit 1; }; \
grep -m 1 "$(3)" $(HANDOFF_BAD_LOG)
endef

handoff-bad:
	@$(call handoff_must_fail,handoff-inputs,HANDOFF_VIRUS=$(BUILD)/virus/absent.saif,missing or empty input $(BUILD)/virus/absent.saif)
	@$(call handoff_must_fail,handoff-inputs,HANDOFF_VIRUS=tests/cases/handoff_empty_activity,missing or empty input tests/cases/handoff_empty_activity)
	@$(call handoff_must_fail,handoff-inputs,HANDOFF_VIRUS=$(HANDOFF_GOOD) HANDOFF_VIRUS_LOG=tests/cases/handoff_failed_activity.log,activity run failed)
	@$(call handoff_must_fail,handoff-abstract,TOP_PART_LEF=tests/cases/handoff_other_abstract.lef,differs from tests/cases/handoff_other_abstract.lef)
