# ----------------------------------------------------------------------------
# checks.mk : flat timing, layout figures, pictures and cell count
# ----------------------------------------------------------------------------

# The checks read what the flow has built and never start it: a missing
# input fails the check.

BUILD        ?= build
STA          ?= sta
OPENROAD     ?= openroad
CHECK_PART   ?= $(BUILD)/mcw_part
CHECK_TOP    ?= $(BUILD)/mcw_top

CHECK_KIT_ENV = PLATFORM=$(PLATFORM) THREADS=$(THREADS) VT_LIST="$(VT_LIST)" \
                SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)"

.PHONY: flat-timing layout-metrics-part layout-metrics-top layout-metrics-bad

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# Each mode and corner is a session of its own. FLAT_DESIGN=mcw_part times
# the partition alone, and the top is timed with the partition that it is
# built on.
FLAT_DESIGN       ?= mcw_top
FLAT_MODES        ?= func shift
FLAT_CORNERS      ?= slow fast
FLAT_OUTPUT       ?= $(BUILD)/flat_timing/$(FLAT_DESIGN)
FLAT_TOP_NETLIST  ?= $(CHECK_TOP)/6_final.v
FLAT_TOP_SPEF     ?= $(CHECK_TOP)/6_final.spef
FLAT_PART_BUILD   ?= $(if $(filter mcw_top,$(FLAT_DESIGN)),$(TOP_PART_BUILD),$(CHECK_PART))
FLAT_PART_NETLIST ?= $(FLAT_PART_BUILD)/6_final.v
FLAT_PART_SPEF    ?= $(FLAT_PART_BUILD)/6_final.spef

FLAT_ENV = $(CHECK_KIT_ENV) MACRO_LIBS="$(MACRO_LIBS)" FLAT_DESIGN=$(FLAT_DESIGN) FLAT_OUTPUT=$(FLAT_OUTPUT) \
           FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
           FLAT_PART_NETLIST=$(FLAT_PART_NETLIST) FLAT_PART_SPEF=$(FLAT_PART_SPEF)

flat-timing:
	@mkdir -p $(FLAT_OUTPUT)
	rm -f $(FLAT_OUTPUT)/*.figures
	@status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    session=$${mode}_$${corner}; \
	    if $(FLAT_ENV) FLAT_MODE=$$mode FLAT_CORNER=$$corner $(STA) -no_init -exit scripts/flat_timing.tcl \
	      > $(FLAT_OUTPUT)/$$session.log 2>&1; then result=pass; else result=fail; status=1; fi; \
	    echo "flat-timing: $(FLAT_DESIGN) $$mode $$corner $$result, see $(FLAT_OUTPUT)/$$session.log"; \
	    grep -h '^FAIL\|^Error' $(FLAT_OUTPUT)/$$session.log || true; \
	    echo "session $$session $$result" >> $(FLAT_OUTPUT)/flat_timing.figures; \
	    if [ -f $(FLAT_OUTPUT)/$$session.figures ]; then cat $(FLAT_OUTPUT)/$$session.figures >> $(FLAT_OUTPUT)/flat_timing.figures; fi; \
	  done; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Layout figures
# ----------------------------------------------------------------------------

METRICS_PART_ENV = $(CHECK_KIT_ENV) MACRO_LIBS="$(MACRO_LIBS)" METRICS_DESIGN=mcw_part
# The top is read with the views of the partition that it is built on.
METRICS_TOP_ENV  = $(CHECK_KIT_ENV) MACRO_LIBS="" METRICS_DESIGN=mcw_top METRICS_BUMPS=$(CHECK_TOP)/bumps.toml \
                   PART_LEF=$(TOP_PART_LEF) PART_LIB_SLOW=$(TOP_PART_SLOW) PART_LIB_FAST=$(TOP_PART_FAST)

layout-metrics-part:
	$(METRICS_PART_ENV) METRICS_ODB=$(CHECK_PART)/6_final.odb METRICS_SPEF=$(CHECK_PART)/6_final.spef \
	  METRICS_FIGURES=$(CHECK_PART)/layout_metrics.figures \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(CHECK_PART)/layout_metrics.log scripts/layout_metrics.tcl

layout-metrics-top:
	$(METRICS_TOP_ENV) METRICS_ODB=$(CHECK_TOP)/6_final.odb METRICS_SPEF=$(CHECK_TOP)/6_final.spef \
	  METRICS_FIGURES=$(CHECK_TOP)/layout_metrics.figures \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(CHECK_TOP)/layout_metrics.log scripts/layout_metrics.tcl

# The check must fail on a copy of the top with known faults, and name
# each of them.
METRICS_BAD_SOURCE ?= $(CHECK_TOP)/6_final.odb
METRICS_BAD_SPEF   ?= $(CHECK_TOP)/6_final.spef
METRICS_BAD_KEYS   := slvt_pct channel_north_1_um channel_north_2_um keepout_instances \
                      keepout_supply_shapes keepout_signal_wires

layout-metrics-bad:
	rm -f $(CHECK_TOP)/bad_layout.odb $(CHECK_TOP)/bad_layout_metrics.figures
	BAD_INPUT=$(METRICS_BAD_SOURCE) BAD_OUTPUT=$(CHECK_TOP)/bad_layout.odb \
	  $(OPENROAD) -exit -no_init -log $(CHECK_TOP)/bad_layout.log tests/cases/mcw_top_bad_layout.tcl
	if $(METRICS_TOP_ENV) METRICS_ODB=$(CHECK_TOP)/bad_layout.odb METRICS_SPEF=$(METRICS_BAD_SPEF) \
	  METRICS_FIGURES=$(CHECK_TOP)/bad_layout_metrics.figures \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(CHECK_TOP)/bad_layout_metrics.log scripts/layout_metrics.tcl; then \
	  echo "layout_metrics passed a faulty database"; exit 1; fi
	for key in $(METRICS_BAD_KEYS); do \
	  grep -q "^$$key .*FAIL$$" $(CHECK_TOP)/bad_layout_metrics.figures || { echo "layout_metrics missed the fault in $$key"; exit 1; }; \
	done
	grep -c 'FAIL$$' $(CHECK_TOP)/bad_layout_metrics.figures

# ----------------------------------------------------------------------------
# Layout pictures
# ----------------------------------------------------------------------------

# The pictures in doc/images are drawn from the final databases by this
# target and committed with it. The power grid is left out of them.
PICTURE_WIDTH ?= 1600
PICTURES      ?= doc/images
PICTURE_TOP   ?= mcw_top, final database of run T33
PICTURE_PART  ?= mcw_part, final database of run P9, signed off in PS11r

.PHONY: layout-pictures
layout-pictures:
	$(OPENROAD) -python -exit scripts/layout_picture.py --odb $(CHECK_TOP)/6_final.odb --width $(PICTURE_WIDTH) \
	  --title "$(PICTURE_TOP)" --units $(PICTURES)/mcw_top_routed.png --clock $(PICTURES)/mcw_top_clock_tree.png --routes M7
	$(OPENROAD) -python -exit scripts/layout_picture.py --odb $(CHECK_PART)/6_final.odb --width $(PICTURE_WIDTH) \
	  --title "$(PICTURE_PART)" --units $(PICTURES)/mcw_part_routed.png --clock $(PICTURES)/mcw_part_clock_tree.png

# ----------------------------------------------------------------------------
# Cell count of the top by unit
# ----------------------------------------------------------------------------

# The flow's netlist keeps each unit's name on its cells. A second synthesis
# of the same RTL keeps every module of the top, to split the crossbar and
# the watermark tree, and is counted on its own.
COUNT_UNITS_BUILD ?= $(BUILD)/mcw_top_units
COUNT_UNITS_KEEP  := $(TOP_KEEP) mcw_top_skid mcw_top_arbiter mcw_top_max4 mcw_sync mcw_reset_sync

.PHONY: top-cell-count top-cell-count-units top-cell-count-bad
top-cell-count:
	$(PYTHON) scripts/cell_count.py $(CHECK_TOP)/1_synth.v --stat $(CHECK_TOP)/reports/synth_stat.txt

top-cell-count-units:
	$(MAKE) TOP=$(COUNT_UNITS_BUILD) TOP_KEEP="$(COUNT_UNITS_KEEP)" $(COUNT_UNITS_BUILD)/1_synth.v
	$(PYTHON) scripts/cell_count.py $(COUNT_UNITS_BUILD)/1_synth.v --stat $(COUNT_UNITS_BUILD)/reports/synth_stat.txt

# The count must fail on a netlist with a cell outside every unit
top-cell-count-bad:
	if $(PYTHON) scripts/cell_count.py tests/cases/mcw_top_bad_cell_count.v; then \
	  echo "cell_count passed a faulty netlist"; exit 1; fi

# ----------------------------------------------------------------------------
# Shift timing behind clock gates
# ----------------------------------------------------------------------------

# One register behind each clock gate of a partition database, timed with
# the shift SDC: the closed database and the IR ECO's, each with its SPEF.
SHIFT_GATE_OUTPUT ?= $(BUILD)/shift_gate
SHIFT_GATE_SDC    ?= constraints/mcw_part_shift.sdc

.PHONY: shift-gate-report
shift-gate-report:
	@mkdir -p $(SHIFT_GATE_OUTPUT)
	for level in mcw_part mcw_part_ir_eco; do \
	  $(CHECK_KIT_ENV) MACRO_LIBS="$(MACRO_LIBS)" GATE_ODB=$(BUILD)/$$level/6_final.odb GATE_SPEF=$(BUILD)/$$level/6_final.spef \
	    GATE_SDC=$(SHIFT_GATE_SDC) GATE_OUTPUT=$(SHIFT_GATE_OUTPUT)/$$level.rpt \
	    $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(SHIFT_GATE_OUTPUT)/$$level.log scripts/shift_gate_report.tcl || exit 1; \
	done
