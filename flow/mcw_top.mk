# ----------------------------------------------------------------------------
# mcw_top.mk : top level from RTL to placement
# ----------------------------------------------------------------------------

TOP          := $(BUILD)/mcw_top
TOP_RTL      ?= $(wildcard rtl/*.sv)
TOP_SCRIPTS  := $(wildcard flow/common/*.tcl) flow/mcw_top/setup.tcl
TOP_SDC      := constraints/mcw_top_func.sdc constraints/mcw_top_shift.sdc
TOP_PERIOD   := 943

# Spine units whose cells keep their instance names for the floorplan
TOP_KEEP     := mcw_top_crossbar mcw_top_watermark mcw_top_epoch mcw_top_reg_core mcw_top_reg_mgmt mcw_top_reset

# Partition views, by default those that the partition flow writes
TOP_PART_LEF  ?= $(PART)/views/mcw_part.lef
TOP_PART_SLOW ?= $(PART)/views/mcw_part_slow.lib
TOP_PART_FAST ?= $(PART)/views/mcw_part_fast.lib
TOP_PART_VIEWS = $(TOP_PART_LEF) $(TOP_PART_SLOW) $(TOP_PART_FAST)

# ABC stops in its mapper unless the simple gates come first
TOP_SYNTH_LIBS = $(filter %SIMPLE_$(call vt_name,$(firstword $(VT_LIST)))_SS_nldm_211120.lib,$(SLOW_LIBS)) \
                 $(filter-out %SIMPLE_$(call vt_name,$(firstword $(VT_LIST)))_SS_nldm_211120.lib,$(SLOW_LIBS))

.PHONY: mcw_top-synth mcw_top-floorplan mcw_top-place
mcw_top-synth:     $(TOP)/1_synth.v
mcw_top-floorplan: $(TOP)/2_floorplan.odb
mcw_top-place:     $(TOP)/3_place.odb

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(TOP)/synth.key: FORCE flow/mcw_top/synth.tcl $(TOP_RTL) $(MACRO_LIBS) $(SLOW_LIBS)
	$(call content_key,$@,flow/mcw_top/synth.tcl $(TOP_RTL) $(MACRO_LIBS),$(TOP_RTL) $(VT_LIST) $(TOP_PERIOD) $(TOP_KEEP) mcw_top_reset)

$(TOP)/1_synth.v: $(TOP)/synth.key
	SYNTH_TOP=mcw_top SYNTH_OUTPUT=$@.tmp SYNTH_REPORTS=$(TOP)/reports SYNTH_PERIOD_PS=$(TOP_PERIOD) \
	SYNTH_CELL_LIBS="$(TOP_SYNTH_LIBS)" SYNTH_DFF_LIBS="$(filter %SEQ_$(call vt_name,$(firstword $(VT_LIST)))_SS_nldm_220123.lib,$(SLOW_LIBS))" \
	SYNTH_MACRO_LIBS="$(MACRO_LIBS)" SYNTH_SOURCES="$(TOP_RTL)" SYNTH_BLACKBOXES="mcw_part" SYNTH_KEEP_MODULES="$(TOP_KEEP)" SYNTH_KEEP_REGISTERS=mcw_top_reset \
	FLOW_HOME=$(FLOW_HOME) $(YOSYS) -q -l $(TOP)/synth.log -c flow/mcw_top/synth.tcl
	mv $@.tmp $@

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

TOP_ENV = TOP_BUILD=$(TOP) PLATFORM=$(PLATFORM) THREADS=$(THREADS) VT_LIST="$(VT_LIST)" \
          SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" MACRO_LIBS="" \
          PART_LEF=$(TOP_PART_LEF) PART_LIB_SLOW=$(TOP_PART_SLOW) PART_LIB_FAST=$(TOP_PART_FAST)

$(TOP)/floorplan.key: FORCE $(TOP)/1_synth.v $(TOP_PART_VIEWS) $(TOP_SDC) $(TOP_SCRIPTS) flow/mcw_top/floorplan.tcl flow/mcw_top/pdn.tcl
	$(call content_key,$@,$(filter-out FORCE,$^),$(VT_LIST))

$(TOP)/2_floorplan.odb $(TOP)/bumps.toml &: $(TOP)/floorplan.key $(FAST_LIBS)
	$(TOP_ENV) $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(TOP)/floorplan.log flow/mcw_top/floorplan.tcl

$(TOP)/place.key: FORCE $(TOP)/2_floorplan.odb $(TOP_SDC) $(TOP_SCRIPTS) flow/mcw_top/place.tcl
	$(call content_key,$@,$(filter-out FORCE,$^),$(VT_LIST))

$(TOP)/3_place.odb: $(TOP)/place.key
	$(TOP_ENV) $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(TOP)/place.log flow/mcw_top/place.tcl

# ----------------------------------------------------------------------------
# Floorplan targets
# ----------------------------------------------------------------------------

.PHONY: check-top-floorplan
check-top-floorplan: $(TOP)/3_place.odb
	CHECK_ODB=$< CHECK_SETUP=flow/mcw_top/setup.tcl $(OPENROAD) -exit -no_init -log $(TOP)/check_floorplan.log \
	  scripts/check_top_floorplan.tcl
