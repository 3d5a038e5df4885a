# ----------------------------------------------------------------------------
# mcw_top.mk : top level from RTL to GDS
# ----------------------------------------------------------------------------

TOP          := $(BUILD)/mcw_top
TOP_RTL      ?= $(wildcard rtl/*.sv)
TOP_SCRIPTS  := $(wildcard flow/common/*.tcl) flow/mcw_top/setup.tcl flow/mcw_top/scan.tcl
TOP_SDC      := constraints/mcw_top_func.sdc constraints/mcw_top_shift.sdc

# The layout stages read only the functional SDC, with the test ports free.
TOP_FLOW_SDC := constraints/mcw_top_func.sdc
TOP_PERIOD   := 943

# Spine units whose cells keep their instance names for the floorplan
TOP_KEEP     := mcw_top_crossbar mcw_top_watermark mcw_top_epoch mcw_top_reg_core mcw_top_reg_mgmt mcw_top_reset

# Units whose equal registers stay apart: the reset copies and the epoch
# copies, each placed beside its own loads
TOP_KEEP_REGISTERS := mcw_top_reset mcw_top_epoch

# The partition that the top is built on: its IR ECO, which the hand-off
# delivers, with its views and GDS
TOP_PART_BUILD ?= $(IR_ECO)
TOP_PART_LEF   ?= $(TOP_PART_BUILD)/views/mcw_part.lef
TOP_PART_SLOW  ?= $(TOP_PART_BUILD)/views/mcw_part_slow.lib
TOP_PART_FAST  ?= $(TOP_PART_BUILD)/views/mcw_part_fast.lib
TOP_PART_VIEWS = $(TOP_PART_LEF) $(TOP_PART_SLOW) $(TOP_PART_FAST)

# The partition's mean register insertion delay, beside its slow view
TOP_PART_CLOCK = $(TOP_PART_SLOW:.lib=.clock)

# ABC stops in its mapper unless the simple gates come first
TOP_SYNTH_LIBS = $(filter %SIMPLE_$(call vt_name,$(firstword $(VT_LIST)))_SS_nldm_211120.lib,$(SLOW_LIBS)) \
                 $(filter-out %SIMPLE_$(call vt_name,$(firstword $(VT_LIST)))_SS_nldm_211120.lib,$(SLOW_LIBS))

.PHONY: mcw_top-synth mcw_top-floorplan mcw_top-place mcw_top-cts mcw_top-grt mcw_top-route mcw_top-eco mcw_top-eco2 mcw_top-final
mcw_top-synth:     $(TOP)/1_synth.v
mcw_top-floorplan: $(TOP)/2_floorplan.odb
mcw_top-place:     $(TOP)/3_place.odb
mcw_top-cts:       $(TOP)/4_cts.odb
mcw_top-grt:       $(TOP)/5_1_grt.odb
mcw_top-route:     $(TOP)/5_2_route.odb
mcw_top-eco:       $(TOP)/5_3_eco.odb
mcw_top-eco2:      $(TOP)/5_4_eco2.odb
mcw_top-final:     $(TOP)/6_final.gds

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(TOP)/synth.key: FORCE flow/mcw_top/synth.tcl $(TOP_RTL) $(MACRO_LIBS) $(SLOW_LIBS)
	$(call content_key,$@,flow/mcw_top/synth.tcl $(TOP_RTL) $(MACRO_LIBS),$(TOP_RTL) $(VT_LIST) $(TOP_PERIOD) $(TOP_KEEP) $(TOP_KEEP_REGISTERS))

$(TOP)/1_synth.v: $(TOP)/synth.key
	SYNTH_TOP=mcw_top SYNTH_OUTPUT=$@.tmp SYNTH_REPORTS=$(TOP)/reports SYNTH_PERIOD_PS=$(TOP_PERIOD) \
	SYNTH_CELL_LIBS="$(TOP_SYNTH_LIBS)" SYNTH_DFF_LIBS="$(filter %SEQ_$(call vt_name,$(firstword $(VT_LIST)))_SS_nldm_220123.lib,$(SLOW_LIBS))" \
	SYNTH_MACRO_LIBS="$(MACRO_LIBS)" SYNTH_SOURCES="$(TOP_RTL)" SYNTH_BLACKBOXES="mcw_part" SYNTH_KEEP_MODULES="$(TOP_KEEP)" SYNTH_KEEP_REGISTERS="$(TOP_KEEP_REGISTERS)" \
	FLOW_HOME=$(FLOW_HOME) $(YOSYS) -q -l $(TOP)/synth.log -c flow/mcw_top/synth.tcl
	mv $@.tmp $@

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

TOP_ENV = TOP_BUILD=$(TOP) PLATFORM=$(PLATFORM) THREADS=$(THREADS) VT_LIST="$(VT_LIST)" \
          SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" MACRO_LIBS="" \
          PART_LEF=$(TOP_PART_LEF) PART_LIB_SLOW=$(TOP_PART_SLOW) PART_LIB_FAST=$(TOP_PART_FAST)

$(TOP)/floorplan.key: FORCE $(TOP)/1_synth.v $(TOP_PART_VIEWS) $(TOP_FLOW_SDC) $(TOP_SCRIPTS) flow/mcw_top/floorplan.tcl flow/mcw_top/pdn.tcl
	$(call content_key,$@,$(filter-out FORCE,$^),$(VT_LIST))

$(TOP)/2_floorplan.odb $(TOP)/bumps.toml $(TOP)/part_sources.toml &: $(TOP)/floorplan.key $(FAST_LIBS)
	$(TOP_ENV) $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(TOP)/floorplan.log flow/mcw_top/floorplan.tcl

$(TOP)/place.key: FORCE $(TOP)/2_floorplan.odb $(TOP_FLOW_SDC) $(TOP_SCRIPTS) flow/mcw_top/place.tcl
	$(call content_key,$@,$(filter-out FORCE,$^),$(VT_LIST))

$(TOP)/3_place.odb: $(TOP)/place.key
	$(TOP_ENV) $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(TOP)/place.log flow/mcw_top/place.tcl

$(TOP)/cts.key: FORCE $(TOP)/3_place.odb $(TOP_FLOW_SDC) $(TOP_SCRIPTS) $(TOP_PART_SLOW) $(TOP_PART_CLOCK) flow/mcw_part/clock.tcl flow/mcw_top/clock.tcl flow/mcw_top/cts.tcl
	$(call content_key,$@,$(filter-out FORCE,$^),$(VT_LIST))

$(TOP)/4_cts.odb: $(TOP)/cts.key
	$(TOP_ENV) $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(TOP)/cts.log flow/mcw_top/cts.tcl

$(TOP)/grt.key: FORCE $(TOP)/4_cts.odb $(TOP_FLOW_SDC) $(TOP_SCRIPTS) $(TOP_PART_SLOW) $(TOP_PART_CLOCK) flow/mcw_part/clock.tcl flow/mcw_top/clock.tcl flow/mcw_top/grt.tcl
	$(call content_key,$@,$(filter-out FORCE,$^),$(VT_LIST))

$(TOP)/5_1_grt.odb: $(TOP)/grt.key
	$(TOP_ENV) $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(TOP)/grt.log flow/mcw_top/grt.tcl

$(TOP)/route.key: FORCE $(TOP)/5_1_grt.odb $(TOP_FLOW_SDC) $(TOP_SCRIPTS) flow/mcw_top/route.tcl
	$(call content_key,$@,$(filter-out FORCE,$^),$(VT_LIST))

# The detailed router's result depends on its thread count, which is fixed
# here so that the route repeats. At eight threads the ECO stage's route
# peaked at 42.8 GB (run T25).
TOP_ROUTE_THREADS := 8

$(TOP)/5_2_route.odb: $(TOP)/route.key
	$(TOP_ENV) THREADS=$(TOP_ROUTE_THREADS) $(OPENROAD) -exit -no_init -threads $(TOP_ROUTE_THREADS) -log $(TOP)/route.log flow/mcw_top/route.tcl

# Repair on the extracted wires of the route, as a scripted ECO, in two
# rounds. The first round's new cells are timed on placement estimates, and
# its extraction read 1.6 ps of setup and 8.2 ps of hold short (T31b); the
# second round repairs on that extraction. Extraction runs in a session of
# its own, since it drops the router's patches from the database in memory.
TOP_ECO_INPUTS = $(TOP_FLOW_SDC) $(TOP_SCRIPTS) $(TOP_PART_CLOCK) flow/mcw_part/clock.tcl flow/mcw_top/clock.tcl \
                 flow/mcw_top/extract.tcl flow/mcw_top/fragile_pins.py flow/mcw_top/eco.tcl

# $(call top_eco,SOURCE,OUTPUT,NAME)
define top_eco
	$(TOP_ENV) EXTRACT_STAGE=$(1) $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(TOP)/$(3)_extract.log \
	  flow/mcw_top/extract.tcl
	$(TOP_ENV) FRAGILE_STAGE=$(1) FRAGILE_OUTPUT=$(TOP)/reports/$(3)_fragile_nets.txt \
	  $(OPENROAD) -python -exit flow/mcw_top/fragile_pins.py > $(TOP)/$(3)_fragile_pins.log 2>&1 || \
	  { tail -5 $(TOP)/$(3)_fragile_pins.log; exit 1; }
	$(TOP_ENV) THREADS=$(TOP_ROUTE_THREADS) ECO_SOURCE=$(1) ECO_OUTPUT=$(2) ECO_NAME=$(3) \
	  FRAGILE_OUTPUT=$(TOP)/reports/$(3)_fragile_nets.txt \
	  $(OPENROAD) -exit -no_init -threads $(TOP_ROUTE_THREADS) -log $(TOP)/$(3).log flow/mcw_top/eco.tcl
endef

$(TOP)/eco.key: FORCE $(TOP)/5_2_route.odb $(TOP_ECO_INPUTS)
	$(call content_key,$@,$(filter-out FORCE,$^),$(VT_LIST))

$(TOP)/5_3_eco.odb: $(TOP)/eco.key
	$(call top_eco,5_2_route,5_3_eco,eco)

$(TOP)/eco2.key: FORCE $(TOP)/5_3_eco.odb $(TOP_ECO_INPUTS)
	$(call content_key,$@,$(filter-out FORCE,$^),$(VT_LIST))

$(TOP)/5_4_eco2.odb: $(TOP)/eco2.key
	$(call top_eco,5_3_eco,5_4_eco2,eco2)

$(TOP)/final.key: FORCE $(TOP)/5_4_eco2.odb $(TOP_FLOW_SDC) $(TOP_SCRIPTS) flow/mcw_part/clock.tcl flow/mcw_top/final.tcl
	$(call content_key,$@,$(filter-out FORCE,$^),$(VT_LIST))

$(TOP)/6_final.odb $(TOP)/6_final.def $(TOP)/6_final.spef &: $(TOP)/final.key
	$(TOP_ENV) $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(TOP)/final.log flow/mcw_top/final.tcl

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# As for the partition, with the partition's abstract among the LEFs and its
# GDS merged in for the abstract's cell.
TOP_LEFS := $(PART_LEFS) $(TOP_PART_LEF)
TOP_GDS  := $(PART_GDS) $(TOP_PART_BUILD)/6_final.gds

# KLayout reads every LEF in the DEF's own folder, and the top's folder holds
# the partition's routing abstract, a second mcw_part that stops the stream.
# The DEF is streamed from a folder of its own under a hard link.
TOP_GDS_DIR := $(TOP)/gds

$(TOP_GDS_DIR)/klayout.lyt: $(PLATFORM)/KLayout/asap7.lyt $(TOP_PART_LEF)
	mkdir -p $(TOP_GDS_DIR)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TOP_LEFS) --reference-dir $(TOP_GDS_DIR)

$(TOP)/6_final.gds: $(TOP)/6_final.def $(TOP_GDS_DIR)/klayout.lyt $(TOP_PART_BUILD)/6_final.gds
	ln -f $(TOP)/6_final.def $(TOP_GDS_DIR)/6_final.def
	cd $(TOP_GDS_DIR) && GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=mcw_top -rd in_def=6_final.def \
	  -rd in_files="$(abspath $(TOP_GDS))" -rd seal_file="" -rd out_file=6_final.tmp.gds \
	  -rd tech_file=klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > gds.log 2>&1 || \
	  { tail -3 gds.log; exit 1; }
	mv $(TOP_GDS_DIR)/6_final.tmp.gds $@

# ----------------------------------------------------------------------------
# Floorplan targets
# ----------------------------------------------------------------------------

.PHONY: check-top-floorplan check-top-floorplan-bad
check-top-floorplan: $(TOP)/3_place.odb
	CHECK_ODB=$< CHECK_SETUP=flow/mcw_top/setup.tcl $(OPENROAD) -exit -no_init -log $(TOP)/check_floorplan.log \
	  scripts/check_top_floorplan.tcl

# The check must fail on a database with known faults.
check-top-floorplan-bad: $(TOP)/3_place.odb
	BAD_INPUT=$< BAD_OUTPUT=$(TOP)/bad_floorplan.odb $(OPENROAD) -exit -no_init tests/cases/mcw_top_bad_floorplan.tcl
	if CHECK_ODB=$(TOP)/bad_floorplan.odb CHECK_SETUP=flow/mcw_top/setup.tcl $(OPENROAD) -exit -no_init \
	  -log $(TOP)/check_bad_floorplan.log scripts/check_top_floorplan.tcl; then \
	  echo "check_top_floorplan passed a faulty database"; exit 1; fi
	grep -c '^FAIL' $(TOP)/check_bad_floorplan.log
