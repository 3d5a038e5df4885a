# ----------------------------------------------------------------------------
# virus_activity.mk : power-virus activity of the final netlists
# ----------------------------------------------------------------------------

VIRUS          := $(BUILD)/virus
VIRUS_TOP_V    ?= $(BIST_GATESIM_TOP_V)
VIRUS_PART_V   ?= $(BIST_GATESIM_PART_V)
VIRUS_BENCH    ?= $(BENCH_FILES)
VIRUS_BINARY   := $(VIRUS)/obj/virus
VIRUS_PERIOD   := $(BENCH_PERIOD)
VIRUS_RUN      := +verilator+seed+1 +verilator+rand+reset+2 +test=workload +period_ns=$(VIRUS_PERIOD)

# The partition's own sign-off bench holds its netlist at dut.u_part0.
VIRUS_PARTITION := u_part0

.PHONY: virus-activity

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

VIRUS_SOURCES := tb/gatesim/virus_trace.vlt $(GATESIM_CELLS) $(GATESIM_MODELS) macros/models/fakeram_256x128.v \
                 $(VIRUS)/netlists/mcw_part.v $(VIRUS)/netlists/mcw_top.v $(VIRUS_BENCH) tb/gatesim/virus_activity_tb.sv

$(VIRUS)/netlists/mcw_top.v: $(wildcard $(VIRUS_TOP_V))
	$(call gatesim_netlist,$@,$(VIRUS_TOP_V))

$(VIRUS)/netlists/mcw_part.v: $(wildcard $(VIRUS_PART_V))
	$(call gatesim_netlist,$@,$(VIRUS_PART_V))

# Verilator 5.046 stops with an internal error in V3Localize at the bench's
# clock fork once design nets are traced. Its gate optimization is turned
# off (-fno-gate) to avoid it, which also keeps every net of the netlists.
# Most net names of the netlists end in a part that starts with an
# underscore, which Verilator leaves out of a trace unless told.
$(VIRUS_BINARY): $(VIRUS_SOURCES) scripts/virus_activity.mk scripts/bist_gatesim.mk
	@mkdir -p $(VIRUS)
	rm -rf $(VIRUS)/obj
	@start=$$(date +%s); \
	timeout $(GATESIM_BUILD_SECONDS) verilator $(GATESIM_FLAGS) -Wno-MODDUP -Wno-ZERODLY --timescale 1ns/1ps -fno-gate \
	  --trace-saif --trace-underscore --trace-max-width 4096 --top-module virus_activity_tb \
	  -Mdir $(VIRUS)/obj -o virus $(abspath $(VIRUS_SOURCES)) > $(VIRUS)/build.log 2>&1 \
	  || { status=$$?; grep -m 5 '%Error' $(VIRUS)/build.log; \
	       echo "VIRUS ACTIVITY FAIL: build exited with $$status (124 is the $(GATESIM_BUILD_SECONDS) s limit)"; exit 1; }; \
	echo "virus-activity: built in $$(( $$(date +%s) - start )) s"

# ----------------------------------------------------------------------------
# Reading the files into OpenSTA
# ----------------------------------------------------------------------------

# Each level's file must annotate at least 99% of its pins. Unconnected
# pins and tie cells make up the rest.
VIRUS_STA = env VIRUS_LIBERTY="$(TYPICAL_LIBS) $(MACRO_LIBS)" VIRUS_PART_V=$(VIRUS)/netlists/mcw_part.v \
            VIRUS_TOP_V=$(VIRUS)/netlists/mcw_top.v \
            timeout $(GATESIM_RUN_SECONDS) sta -no_init -no_splash -exit scripts/virus_activity.tcl

define virus_read
env VIRUS_LEVEL=$(1) VIRUS_SCOPE=$(2) VIRUS_SAIF=$(VIRUS)/$(3) $(VIRUS_STA) > $(VIRUS)/sta_$(1).log 2>&1 \
  || { tail -n 5 $(VIRUS)/sta_$(1).log; echo "VIRUS ACTIVITY FAIL: OpenSTA could not read $(3)"; exit 1; }; \
awk -v level=$(1) -v file=$(3) '$$1 == "saif" {annotated = $$2} $$1 == "unannotated" {missing = $$2} \
  END {total = annotated + missing; share = total ? 100 * annotated / total : 0; \
       printf "virus-activity: OpenSTA read_saif of %s on %s annotates %d of %d pins (%.2f%%)\n", file, level, annotated, total, share; \
       exit share < 99}' $(VIRUS)/sta_$(1).log \
  || { echo "VIRUS ACTIVITY FAIL: $(3) annotates too few pins of $(1)"; exit 1; }
endef

# ----------------------------------------------------------------------------
# Workload run and activity files
# ----------------------------------------------------------------------------

# The run stops at the end of the virus window, so the bench prints no
# verdict. The script fails on any BENCH FAIL line and on a window other
# than the one the bench reports.
virus-activity: $(VIRUS_BINARY) scripts/virus_activity.py scripts/virus_activity.tcl $(TYPICAL_LIBS) $(MACRO_LIBS)
	@for netlist in $(VIRUS_TOP_V) $(VIRUS_PART_V); do \
	  test -s $$netlist || { echo "VIRUS ACTIVITY FAIL: missing netlist $$netlist"; exit 1; }; done
	@cmp -s $(VIRUS_TOP_V) $(VIRUS)/netlists/mcw_top.v && cmp -s $(VIRUS_PART_V) $(VIRUS)/netlists/mcw_part.v \
	  || echo "virus-activity: note: a netlist changed after the build"
	@cat $(VIRUS)/netlists/*.md5
	@rm -f $(VIRUS)/raw.saif $(VIRUS)/virus.saif $(VIRUS)/mcw_part.saif
	@start=$$(date +%s.%N); \
	timeout $(GATESIM_RUN_SECONDS) $(VIRUS_BINARY) $(VIRUS_RUN) +saif=$(VIRUS)/raw.saif > $(VIRUS)/run.log 2>&1 \
	  || { status=$$?; tail -n 5 $(VIRUS)/run.log; echo "VIRUS ACTIVITY FAIL: run exited with $$status"; exit 1; }; \
	printf 'virus-activity: workload run to the window end in %.1f s\n' $$(echo "$$(date +%s.%N) - $$start" | bc)
	$(PYTHON) scripts/virus_activity.py --log $(VIRUS)/run.log --saif $(VIRUS)/raw.saif \
	  --netlist $(VIRUS)/netlists/mcw_top.v --netlist $(VIRUS)/netlists/mcw_part.v --period-ns $(VIRUS_PERIOD) \
	  --partition $(VIRUS_PARTITION) --output $(VIRUS) | tee $(VIRUS)/virus_activity.log
	rm -f $(VIRUS)/raw.saif
	@$(call virus_read,mcw_top,mcw_tb/dut,virus.saif)
	@$(call virus_read,mcw_part,mcw_tb/dut/$(VIRUS_PARTITION),mcw_part.saif)
