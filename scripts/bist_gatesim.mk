# ----------------------------------------------------------------------------
# bist_gatesim.mk : memory BIST of every partition on final netlists
# ----------------------------------------------------------------------------

BIST_GATESIM        := $(BUILD)/bist_gatesim
BIST_GATESIM_TOP_V  ?= $(BUILD)/mcw_top/6_final.v
BIST_GATESIM_PART_V ?= $(IR_ECO)/6_final.v
BIST_GATESIM_CASE   := tests/cases/bist_gatesim_fault.txt
BIST_GATESIM_BINARY := $(BIST_GATESIM)/obj/bist_gatesim
BIST_GATESIM_RUN    := +verilator+seed+1 +verilator+rand+reset+2

# Verilator uses up to this many threads to build, and one to run.
GATESIM_JOBS          ?= 4
GATESIM_BUILD_SECONDS ?= 3600
GATESIM_RUN_SECONDS   ?= 1800

.PHONY: bist-gatesim

# ----------------------------------------------------------------------------
# Cell and macro models
# ----------------------------------------------------------------------------

# Cell functions come from the typical Liberty of each Vt, read in place, as
# for the scan shift. The clock gate has no Liberty function.
GATESIM_CELLS  := $(BIST_GATESIM)/cells.v
GATESIM_MODELS := scripts/scan_shift_icg.v macros/models/fakeregfile_128x64.v \
                  macros/models/fakeregfile_64x64.v macros/models/fakeram7_256x32.v
GATESIM_FLAGS  := --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN \
                  -Wno-PINMISSING -Wno-TIMESCALEMOD --x-initial unique --x-assign unique -j $(GATESIM_JOBS)

$(GATESIM_CELLS): $(SCAN_SHIFT_LIBS)
	@mkdir -p $(@D)
	@test -n "$(SCAN_SHIFT_LIBS)" || { echo "gatesim: no typical Liberty found in $(SCAN_SHIFT_LIB_DIR)"; exit 1; }
	yosys -q -l $(@D)/cells.log -p "$(foreach lib,$(SCAN_SHIFT_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.tmp"
	mv $@.tmp $@

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# The project's model of the 256x128 macro is renamed so that the fault
# wrapper can take its name, with the model unchanged inside it.
BIST_GATESIM_SOURCES := $(GATESIM_CELLS) $(GATESIM_MODELS) $(BIST_GATESIM)/fakeram_256x128_core.v \
                        tb/gatesim/fakeram_256x128_fault.v $(BIST_GATESIM)/netlists/mcw_part.v \
                        $(BIST_GATESIM)/netlists/mcw_top.v tb/gatesim/bist_gatesim_tb.sv

# Netlists
# The layout flow may rewrite a final netlist during a run, so each target
# works on its own copies, taken once and checked by their digests.
define gatesim_netlist
@test -s $(2) || { echo "GATESIM FAIL: missing netlist $(2)"; exit 1; }
@mkdir -p $(dir $(1))
cp $(2) $(1).tmp
mv $(1).tmp $(1)
@md5sum $(1) > $(1).md5
endef

$(BIST_GATESIM)/netlists/mcw_top.v: $(wildcard $(BIST_GATESIM_TOP_V))
	$(call gatesim_netlist,$@,$(BIST_GATESIM_TOP_V))

$(BIST_GATESIM)/netlists/mcw_part.v: $(wildcard $(BIST_GATESIM_PART_V))
	$(call gatesim_netlist,$@,$(BIST_GATESIM_PART_V))

$(BIST_GATESIM)/fakeram_256x128_core.v: macros/models/fakeram_256x128.v
	@mkdir -p $(@D)
	sed 's/^module fakeram_256x128 /module fakeram_256x128_core /' $< > $@.tmp
	@grep -q '^module fakeram_256x128_core ' $@.tmp || { echo "bist-gatesim: no module fakeram_256x128 in $<"; exit 1; }
	mv $@.tmp $@

$(BIST_GATESIM_BINARY): $(BIST_GATESIM_SOURCES) scripts/bist_gatesim.mk
	rm -rf $(BIST_GATESIM)/obj
	@start=$$(date +%s); \
	timeout $(GATESIM_BUILD_SECONDS) verilator $(GATESIM_FLAGS) --top-module bist_gatesim_tb \
	  -Mdir $(BIST_GATESIM)/obj -o bist_gatesim $(abspath $(BIST_GATESIM_SOURCES)) \
	  > $(BIST_GATESIM)/build.log 2>&1 \
	  || { status=$$?; grep -m 5 '%Error' $(BIST_GATESIM)/build.log; \
	       echo "BIST GATESIM FAIL: build exited with $$status (124 is the $(GATESIM_BUILD_SECONDS) s limit)"; exit 1; }; \
	echo "bist-gatesim: built in $$(( $$(date +%s) - start )) s"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# The clean run must end in BIST GATESIM PASS. The faulty run must plant
# exactly one fault, end in BIST GATESIM FAIL, and show every partition's
# status as the case lists it. Lines that Verilator adds start with "- ".
define bist_gatesim_run
start=$$(date +%s.%N); \
timeout $(GATESIM_RUN_SECONDS) $(BIST_GATESIM_BINARY) $(BIST_GATESIM_RUN) $$run_arguments > $(BIST_GATESIM)/$(1).log 2>&1 \
  || { status=$$?; [ $$status -eq 124 ] && echo "$(1): stopped at the $(GATESIM_RUN_SECONDS) s limit"; }; \
wall=$$(echo "$$(date +%s.%N) - $$start" | bc); \
verdict=$$(grep -v -e '^- ' -e '^ *$$' $(BIST_GATESIM)/$(1).log | tail -n 1); \
simulated=$$(awk '$$1 == "FIGURE" && $$2 == "simulated_ns" {print $$3}' $(BIST_GATESIM)/$(1).log); \
printf '%-6s %-24s simulated %8s ns  wall %5.1f s\n' $(1) "$$verdict" "$${simulated:-?}" $$wall
endef

bist-gatesim: $(BIST_GATESIM_BINARY) $(BIST_GATESIM_CASE)
	@for netlist in $(BIST_GATESIM_TOP_V) $(BIST_GATESIM_PART_V); do \
	  test -s $$netlist || { echo "BIST GATESIM FAIL: missing netlist $$netlist"; exit 1; }; done
	@cmp -s $(BIST_GATESIM_TOP_V) $(BIST_GATESIM)/netlists/mcw_top.v && cmp -s $(BIST_GATESIM_PART_V) \
	  $(BIST_GATESIM)/netlists/mcw_part.v || echo "bist-gatesim: note: a netlist changed after the build"
	@cat $(BIST_GATESIM)/netlists/*.md5
	@failed=0; \
	run_arguments=; \
	$(call bist_gatesim_run,clean); \
	grep '^part ' $(BIST_GATESIM)/clean.log || true; \
	if [ "$$verdict" != "BIST GATESIM PASS" ]; then \
	  grep -m 5 'ERROR' $(BIST_GATESIM)/clean.log; echo "clean run did not pass"; failed=1; fi; \
	if [ "$$(grep -c '^part [0-7] BIST_STATUS 0000000c ' $(BIST_GATESIM)/clean.log)" -ne 8 ]; then \
	  echo "clean run shows fewer than 8 passing partitions"; failed=1; fi; \
	if grep -q '^FAULT ' $(BIST_GATESIM)/clean.log; then echo "clean run planted a fault"; failed=1; fi; \
	plusargs=$$(awk '$$1 == "plusargs" {$$1 = ""; print}' $(BIST_GATESIM_CASE)); \
	expected=$$(awk '$$1 == "status" {print $$2, $$3}' $(BIST_GATESIM_CASE)); \
	if [ -z "$$plusargs" ] || [ "$$(echo "$$expected" | wc -l)" -ne 8 ]; then \
	  echo "$(BIST_GATESIM_CASE): no plusargs or not 8 status lines"; exit 1; fi; \
	run_arguments=$$plusargs; \
	$(call bist_gatesim_run,faulty); \
	grep -e '^FAULT ' -e '^part ' $(BIST_GATESIM)/faulty.log || true; \
	seen=$$(awk '$$1 == "part" && $$3 == "BIST_STATUS" {print $$2, $$4}' $(BIST_GATESIM)/faulty.log); \
	if [ "$$(grep -c '^FAULT ' $(BIST_GATESIM)/faulty.log)" -ne 1 ]; then \
	  echo "faulty run planted $$(grep -c '^FAULT ' $(BIST_GATESIM)/faulty.log) faults, expected 1"; failed=1; fi; \
	case "$$verdict" in "BIST GATESIM FAIL"*) ;; *) echo "faulty run did not fail"; failed=1;; esac; \
	if [ "$$seen" != "$$expected" ]; then \
	  echo "faulty run status differs from $(BIST_GATESIM_CASE):"; \
	  diff <(echo "$$expected") <(echo "$$seen") || true; failed=1; fi; \
	if [ $$failed -ne 0 ]; then echo "BIST GATESIM FAIL"; exit 1; fi; \
	echo "BIST GATESIM PASS: clean run passes on all 8 partitions, faulty run fails on exactly the planted macro"
