# ----------------------------------------------------------------------------
# ir_eco.mk : partition IR ECO on the closed database
# ----------------------------------------------------------------------------

IR_ECO         := $(BUILD)/mcw_part_ir_eco
IR_ECO_START   := $(BUILD)/mcw_part/6_final.odb
IR_ECO_THREADS ?= 6

.PHONY: mcw_part-ir-eco mcw_part-ir-eco-spef mcw_part-ir-eco-views ir-map-part-ir-eco
mcw_part-ir-eco:       $(IR_ECO)/6_final.gds
mcw_part-ir-eco-spef:  $(IR_ECO)/6_final.spef

# ----------------------------------------------------------------------------
# Straps and reroute
# ----------------------------------------------------------------------------

# The straps' round works in a folder of its own, and its database is
# extracted there for the hold round. It reruns when the closed database or
# its script changes. Two malloc arenas take 0.4 GiB off the detailed
# router's peak, which was 12.0 GiB at 6 threads with one arena a thread.
IR_ECO_STRAPS := $(IR_ECO)/straps

$(IR_ECO_STRAPS)/ir_eco.key: FORCE $(IR_ECO_START) flow/mcw_part/ir_eco.tcl flow/mcw_part/setup.tcl
	$(call content_key,$@,$(filter-out FORCE,$^),$(IR_ECO_THREADS))

$(IR_ECO_STRAPS)/6_final.odb: $(IR_ECO_STRAPS)/ir_eco.key
	@mkdir -p $(IR_ECO_STRAPS)
	$(PART_ENV) THREADS=$(IR_ECO_THREADS) ECO_BUILD=$(IR_ECO_STRAPS) MALLOC_ARENA_MAX=2 $(OPENROAD) -exit -no_init -threads $(IR_ECO_THREADS) \
	  -log $(IR_ECO_STRAPS)/ir_eco.log flow/mcw_part/ir_eco.tcl

$(IR_ECO_STRAPS)/extract.key: FORCE $(IR_ECO_STRAPS)/6_final.odb $(PART_SCRIPTS) flow/mcw_part/extract.tcl
	$(call content_key,$@,$(filter-out FORCE,$^),$(VT_LIST))

$(IR_ECO_STRAPS)/6_final.spef: $(IR_ECO_STRAPS)/extract.key
	$(PART_ENV) PART_BUILD=$(IR_ECO_STRAPS) EXTRACT_STAGE=6_final $(OPENROAD) -exit -no_init -threads $(THREADS) \
	  -log $(IR_ECO_STRAPS)/extract.log flow/mcw_part/extract.tcl

# The hold round reads the straps' extraction and the ECO's hold goal from
# its sign-off configuration, and gives the ECO's database.
$(IR_ECO)/ir_eco_hold.key: FORCE $(IR_ECO_STRAPS)/6_final.odb $(IR_ECO_STRAPS)/6_final.spef $(PART_SDC) $(PART_SCRIPTS) \
                           flow/mcw_part/ir_eco_hold.tcl signoff/mcw_part_ir_eco.toml
	$(call content_key,$@,$(filter-out FORCE,$^),$(IR_ECO_THREADS) $(VT_LIST))

$(IR_ECO)/6_final.odb $(IR_ECO)/6_final.def $(IR_ECO)/6_final.v &: $(IR_ECO)/ir_eco_hold.key
	$(PART_ENV) THREADS=$(IR_ECO_THREADS) STRAPS_BUILD=$(IR_ECO_STRAPS) ECO_BUILD=$(IR_ECO) MALLOC_ARENA_MAX=2 \
	  $(OPENROAD) -exit -no_init -threads $(IR_ECO_THREADS) -log $(IR_ECO)/ir_eco_hold.log flow/mcw_part/ir_eco_hold.tcl

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# Streamed as the partition's GDS is, with the technology file's LEF paths
# counted from this folder.
$(IR_ECO)/klayout.lyt: $(PLATFORM)/KLayout/asap7.lyt
	@mkdir -p $(IR_ECO)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(PART_LEFS) --reference-dir $(IR_ECO)

$(IR_ECO)/6_final.gds: $(IR_ECO)/6_final.def $(IR_ECO)/klayout.lyt
	cd $(IR_ECO) && GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=mcw_part -rd in_def=6_final.def \
	  -rd in_files="$(abspath $(PART_GDS))" -rd seal_file="" -rd out_file=6_final.tmp.gds \
	  -rd tech_file=klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > gds.log 2>&1
	mv $(IR_ECO)/6_final.tmp.gds $@

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The ECO script writes no SPEF. The partition's extraction script reads the
# ECO's database in a session of its own, as the partition's ECO stage runs
# it, and its one extraction serves every corner.
$(IR_ECO)/extract.key: FORCE $(IR_ECO)/6_final.odb $(PART_SCRIPTS) flow/mcw_part/extract.tcl
	$(call content_key,$@,$(filter-out FORCE,$^),$(VT_LIST))

$(IR_ECO)/6_final.spef: $(IR_ECO)/extract.key
	$(PART_ENV) PART_BUILD=$(IR_ECO) EXTRACT_STAGE=6_final $(OPENROAD) -exit -no_init -threads $(THREADS) \
	  -log $(IR_ECO)/extract.log flow/mcw_part/extract.tcl

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The partition's own view rules, pointed at this folder, write the abstract
# and each corner's Liberty in sessions of their own. The top is built on
# these views. Inside that make the view rules themselves serve this folder.
IR_ECO_VIEWS := $(addprefix $(IR_ECO)/views/mcw_part,.lef _slow.lib _typical.lib _fast.lib _slow.clock)

mcw_part-ir-eco-views: $(IR_ECO_VIEWS)

ifneq ($(PART_VIEW_BUILD),$(IR_ECO))
$(IR_ECO_VIEWS) &: $(IR_ECO)/6_final.odb $(IR_ECO)/6_final.spef
	$(MAKE) mcw_part-views PART_VIEW_BUILD=$(IR_ECO) PART_VIEW_SOURCE=6_final
endif

# ----------------------------------------------------------------------------
# Maps after the ECO
# ----------------------------------------------------------------------------

# Same maps as ir-map-part, from the ECO's sign-off run. Give IR_SCALE_PCT
# the value used for the closed database's maps.
ir-map-part-ir-eco: IR_LEVEL = mcw_part_ir_eco

ir-map-part-ir-eco:
	$(IR_MAP) --vdd $(IR_MAP_INPUT)/VDD.voltage.csv --vss $(IR_MAP_INPUT)/VSS.voltage.csv \
	  --level $(IR_LEVEL) --output $(IR_MAP_OUTPUT) $(IR_MAP_ARGS)
