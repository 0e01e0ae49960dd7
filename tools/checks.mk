BUILD ?= build/flow
CHECKS ?= build/checks
CHECK_SEED ?= 1

# SIMULATOR
# Both checks run on poppy. It takes the kit's own cell and SRAM models,
# runs the placed netlist (about 45,000 cells) in under a second, and keeps a
# flip-flop's old value behind a buffered clock at zero delay: with three
# clock buffers between two kit flip-flops it shifted one bit, where Icarus
# shifted two. Verilator would need cell models written from the Liberty and
# a model of the clock gate, so it is not used here.
SIMULATOR ?= poppy
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# kit models, SRAMs in their functional form, the derivative's 512x64 too;
# every level runs from X without specify blocks
MODEL_OPTIONS := +define+FUNCTIONAL -nospecify \
  -v $(CELL_MODELS)/sg13g2_udp.v \
  -v $(CELL_MODELS)/sg13g2_stdcell.v \
  -v $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  -v $(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  -v $(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  -v $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  -v $(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v
# the bench runs take the configuration's macros and defines from its design
# description as well
DESIGN_MACROS := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' $(DESIGN))
BENCH_DEFINES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"].get("defines", [])))' $(DESIGN))
BENCH_OPTIONS := $(MODEL_OPTIONS) \
  $(foreach macro,$(DESIGN_MACROS),$(if $(findstring /$(macro).v,$(MODEL_OPTIONS)),,-v $(SRAM_MODELS)/$(macro).v)) \
  $(addprefix +define+,$(BENCH_DEFINES))

# a derivative keeps its logs apart and its own cases in tests/cases/CONFIG
CONFIG_SUFFIX := $(patsubst contrail_bht%,%,$(CONFIG))
CONFIG_CASES := $(if $(CONFIG_SUFFIX),tests/cases/$(CONFIG))

XCHECK_BENCH := tests/xcheck/ram_port_probe.sv tests/xcheck/contrail_bht_xcheck_tb.sv
SCAN_BENCH := tests/scan/contrail_bht_scan_tb.sv

.PHONY: xcheck xcheck-rtl xcheck-synth xcheck-placed xcheck-bad scan-check scan-check-bad

# $(1) options files, $(2) top, $(3) log; leaves the exit code in status
define simulate
echo "$(SIMULATOR) sim $(foreach file,$(1),-f $(file)) --top $(2) --seed $(CHECK_SEED) --threads 4 --build-threads 4"; \
start=$$(date +%s%N); \
$(SIMULATOR) sim $(foreach file,$(1),-f $(file)) --top $(2) --seed $(CHECK_SEED) --threads 4 --build-threads 4 > $(3) 2>&1; \
status=$$?; \
echo "$(3): exit $$status after $$(( ($$(date +%s%N) - start) / 1000000 )) ms"
endef

# $(1) log; a run passes only on exit 0 with a PASS line last, and a bad
# input is caught only by a FAIL line last
passed = [ $$status -eq 0 ] && tail -n 1 $(1) | grep -q '^PASS '
caught = [ $$status -ne 0 ] && tail -n 1 $(1) | grep -q '^FAIL '

# a log without the record lines and the simulator's warnings
show = grep -v -e ': record ' -e ': warning: ' $(1)

# FOUR-STATE RESET SIMULATION
# $(1) level, $(2) design files and options
define xcheck_level
( mkdir -p $(CHECKS)/xcheck$(CONFIG_SUFFIX); \
  echo "== four-state reset check, $(1)"; \
  printf '%s\n' $(BENCH_OPTIONS) $(2) $(XCHECK_BENCH) > $(CHECKS)/xcheck$(CONFIG_SUFFIX)/$(1).f; \
  $(call simulate,$(CHECKS)/xcheck$(CONFIG_SUFFIX)/$(1).f,contrail_bht_xcheck_tb,$(CHECKS)/xcheck$(CONFIG_SUFFIX)/$(1).log); \
  $(call show,$(CHECKS)/xcheck$(CONFIG_SUFFIX)/$(1).log); \
  $(call passed,$(CHECKS)/xcheck$(CONFIG_SUFFIX)/$(1).log) )
endef

xcheck-rtl:
	@$(call xcheck_level,rtl,$(foreach folder,$(INCLUDE),-I $(folder)) $(RTL))

xcheck-synth: $(BUILD)/synth.v
	@$(call xcheck_level,synth,$(BUILD)/synth.v)

xcheck-placed: $(BUILD)/placed.odb
	@$(call xcheck_level,placed,$(BUILD)/placed.v)

# every level runs, and any failure fails the whole
xcheck: $(BUILD)/synth.v $(BUILD)/placed.odb
	@status=0; \
	$(call xcheck_level,rtl,$(foreach folder,$(INCLUDE),-I $(folder)) $(RTL)) || status=1; \
	$(call xcheck_level,synth,$(BUILD)/synth.v) || status=1; \
	$(call xcheck_level,placed,$(BUILD)/placed.v) || status=1; \
	if [ $$status -ne 0 ]; then echo "xcheck: FAIL, see $(CHECKS)/xcheck$(CONFIG_SUFFIX)"; fi; \
	exit $$status

# each patch is applied to a copy of the RTL, which must fail the check
xcheck-bad:
	@mkdir -p $(CHECKS)/xcheck$(CONFIG_SUFFIX)
	@for case in tests/cases/xcheck_*.patch; do \
	  if [ ! -e "$$case" ]; then echo "xcheck-bad: no case in tests/cases"; exit 1; fi; \
	  name=$$(basename $$case .patch); \
	  copy=$(CHECKS)/xcheck$(CONFIG_SUFFIX)/$$name; \
	  rm -rf $$copy; \
	  mkdir -p $$copy; \
	  cp -r --parents $(INCLUDE) $(RTL) $$copy/; \
	  patch -s -p1 -d $$copy < $$case || { echo "$$case: does not apply"; exit 1; }; \
	  echo "== four-state reset check, $$case"; \
	  printf '%s\n' $(BENCH_OPTIONS) $(foreach folder,$(INCLUDE),-I $$copy/$(folder)) $(addprefix $$copy/,$(RTL)) \
	    $(XCHECK_BENCH) > $$copy.f; \
	  $(call simulate,$$copy.f,contrail_bht_xcheck_tb,$$copy.log); \
	  grep -E '^cycle [0-9]+: ' $$copy.log | grep -v ': record ' | head -n 5; \
	  if $(call caught,$$copy.log); then \
	    echo "$$case: caught, $$(tail -n 1 $$copy.log)"; \
	  else \
	    echo "$$case: not caught (exit $$status, last line: $$(tail -n 1 $$copy.log))"; exit 1; \
	  fi; \
	done

# SCAN SHIFT SIMULATION
# Chain lengths come from tracing the netlist, and the simulation must see
# each chain's pattern after exactly that many shifts. CI runs it on the placed
# netlist, make signoff with SCAN_STAGE=final on the final one.
SCAN_STAGE ?= placed
scan-check: $(BUILD)/$(SCAN_STAGE).odb
	@mkdir -p $(CHECKS)/scan$(CONFIG_SUFFIX)
	python3 scripts/trace_scan_chains.py $(BUILD)/$(SCAN_STAGE).v --arguments $(CHECKS)/scan$(CONFIG_SUFFIX)/chains.f --list $(CHECKS)/scan$(CONFIG_SUFFIX)/chains.txt
	@printf '%s\n' $(BENCH_OPTIONS) $(BUILD)/$(SCAN_STAGE).v $(SCAN_BENCH) > $(CHECKS)/scan$(CONFIG_SUFFIX)/$(SCAN_STAGE).f
	@$(call simulate,$(CHECKS)/scan$(CONFIG_SUFFIX)/$(SCAN_STAGE).f $(CHECKS)/scan$(CONFIG_SUFFIX)/chains.f,contrail_bht_scan_tb,$(CHECKS)/scan$(CONFIG_SUFFIX)/$(SCAN_STAGE).log); \
	$(call show,$(CHECKS)/scan$(CONFIG_SUFFIX)/$(SCAN_STAGE).log); \
	$(call passed,$(CHECKS)/scan$(CONFIG_SUFFIX)/$(SCAN_STAGE).log)

# Each case is a copy of the same netlist with chain links swapped or cut.
# Both the trace and the simulation, which keeps the good netlist's lengths,
# must fail on it.
scan-check-bad: $(BUILD)/$(SCAN_STAGE).odb
	@mkdir -p $(CHECKS)/scan$(CONFIG_SUFFIX)
	@python3 scripts/trace_scan_chains.py $(BUILD)/$(SCAN_STAGE).v --arguments $(CHECKS)/scan$(CONFIG_SUFFIX)/chains.f > $(CHECKS)/scan$(CONFIG_SUFFIX)/trace.log \
	  || { cat $(CHECKS)/scan$(CONFIG_SUFFIX)/trace.log; echo "scan-check-bad: the good netlist does not trace"; exit 1; }
	@for case in tests/cases/scan_*.txt; do \
	  if [ ! -e "$$case" ]; then echo "scan-check-bad: no case in tests/cases"; exit 1; fi; \
	  name=$$(basename $$case .txt); \
	  copy=$(CHECKS)/scan$(CONFIG_SUFFIX)/$$name; \
	  echo "== scan check, $$case: $$(cat $$case)"; \
	  python3 scripts/mutate_scan_chains.py $(BUILD)/$(SCAN_STAGE).v $$case $$copy.v || exit 1; \
	  python3 scripts/trace_scan_chains.py $$copy.v > $$copy.trace.log; \
	  status=$$?; \
	  grep '^FAIL ' $$copy.trace.log; \
	  if [ $$status -ne 1 ] || ! grep -q '^FAIL scan trace' $$copy.trace.log; then \
	    echo "$$case: not caught by the trace (exit $$status)"; exit 1; \
	  fi; \
	  printf '%s\n' $(BENCH_OPTIONS) $$copy.v $(SCAN_BENCH) > $$copy.f; \
	  $(call simulate,$$copy.f $(CHECKS)/scan$(CONFIG_SUFFIX)/chains.f,contrail_bht_scan_tb,$$copy.log); \
	  grep -E '^ +[0-9]+ ' $$copy.log; \
	  if $(call caught,$$copy.log); then \
	    echo "$$case: caught by the trace and by the simulation, $$(tail -n 1 $$copy.log)"; \
	  else \
	    echo "$$case: not caught by the simulation (exit $$status, last line: $$(tail -n 1 $$copy.log))"; exit 1; \
	  fi; \
	done

# BOUND CHECKERS
# The extra bench binds checkers into the clock gate cells, the units and the
# RAM wrappers. Its reset test must pass on the RTL and fail on each copy of
# the RTL that a patch in tests/cases leaves with a register out of reset, a
# register group's clock gate open in an idle cycle, or a gated stage's
# registers stale while its valid flag is high. The derivative runs these
# cases too, and its own in tests/cases/contrail_bht_512, which access a
# 512x64 macro between a read and its capture or capture a read at the wrong
# edge. A case whose fault the reset test does not reach names another test
# in a "Test:" line, which must then pass on the RTL as well.
CHECKER_BENCH := model/contrail_bht_model_pkg.sv tb/contrail_bht_tb.sv tb/contrail_bht_checkers.sv
CHECKER_LOGS := $(CHECKS)/checkers$(CONFIG_SUFFIX)

# $(1) RTL folder, $(2) log, $(3) test; leaves the exit code in status
define checker_run
printf '%s\n' $(BENCH_OPTIONS) -I $(1)/rtl -I tb -I model $(addprefix $(1)/,$(RTL)) $(CHECKER_BENCH) > $(2:.log=.f); \
$(SIMULATOR) sim -f $(2:.log=.f) --top contrail_bht_tb +test=$(3) +gate_checks --threads 4 --build-threads 4 > $(2) 2>&1; \
status=$$?
endef

# $(1) log; the bench's last line, before the summaries that follow it
bench_passed = [ $$status -eq 0 ] && [ "$$(grep -v '^RESULT ' $(1) | tail -n 1)" = "BENCH PASS" ]

.PHONY: checker-cases
checker-cases:
	@mkdir -p $(CHECKER_LOGS)
	@echo "checker-cases: $(CONFIG)"
	@$(call checker_run,.,$(CHECKER_LOGS)/rtl.log,reset); \
	if ! $(call bench_passed,$(CHECKER_LOGS)/rtl.log); then \
	  echo "checker-cases: the reset test with the checkers fails on the RTL, see $(CHECKER_LOGS)/rtl.log"; exit 1; \
	fi; echo "rtl: $$(grep -m 1 '^RESULT reset' $(CHECKER_LOGS)/rtl.log)"; \
	echo "rtl: $$(grep -m 1 '^RESULT reset: .* register group gates' $(CHECKER_LOGS)/rtl.log)"; \
	echo "rtl: $$(grep -m 1 '^RESULT reset: .* gated stages' $(CHECKER_LOGS)/rtl.log)"; \
	echo "rtl: $$(grep -m 1 '^RESULT reset: reads and captures' $(CHECKER_LOGS)/rtl.log)"
	@$(call checker_cases,tests/cases/reset,not cleared in reset)
	@$(call checker_cases,tests/cases/gate,open in an idle cycle)
	@$(call checker_cases,tests/cases/stale,gated register stale)
ifneq ($(CONFIG_CASES),)
	@$(call checker_cases,$(CONFIG_CASES)/access,between a read and its capture)
	@$(call checker_cases,$(CONFIG_CASES)/capture,loaded at an edge that is not)
endif

# $(1) case path and prefix, $(2) the message that catches a case
define checker_cases
for case in $(1)_*.patch; do \
  if [ ! -e "$$case" ]; then echo "checker-cases: no case $(1)_*.patch"; exit 1; fi; \
  run=$$(sed -n 's/^Test: //p' $$case); \
  if [ -z "$$run" ]; then run=reset; fi; \
  if [ $$run != reset ]; then \
    $(call checker_run,.,$(CHECKER_LOGS)/rtl_$$run.log,$$run); \
    if ! $(call bench_passed,$(CHECKER_LOGS)/rtl_$$run.log); then \
      echo "checker-cases: $$run with the checkers fails on the RTL, see $(CHECKER_LOGS)/rtl_$$run.log"; exit 1; \
    fi; \
  fi; \
  copy=$(CHECKER_LOGS)/$$(basename $$case .patch); \
  rm -rf $$copy; \
  mkdir -p $$copy; \
  cp -r --parents $(INCLUDE) $(RTL) $$copy/; \
  patch -s -p1 -d $$copy < $$case || { echo "$$case: does not apply"; exit 1; }; \
  $(call checker_run,$$copy,$$copy.log,$$run); \
  if [ $$status -ne 0 ] && grep -q '$(2)' $$copy.log; then \
    echo "$$case: caught by $$run, $$(grep -m 1 '$(2)' $$copy.log)"; \
  else \
    echo "$$case: not caught by $$run (exit $$status, last line: $$(tail -n 1 $$copy.log))"; exit 1; \
  fi; \
	done
endef

# WORKLOAD ACTIVITY
# The bench's workload run on a netlist with the kit's models, dumped as VCD
# for the power figure. The simulator dumps every level, the bench's too, and
# the dump of the final netlist is about 1.2 GB.
# $(1) netlist, $(2) bench files and options, $(3) bench top, $(4) plusargs,
# $(5) VCD, $(6) the bench's macro names to define, if any
define workload_vcd
mkdir -p $(dir $(5))
printf '%s\n' $(MODEL_OPTIONS) $(addprefix +define+,$(6)) $(1) $(2) > $(5:.vcd=.f)
$(SIMULATOR) sim -f $(5:.vcd=.f) --top $(3) $(4) -vcd $(5) --threads 4 --build-threads 4 > $(5:.vcd=.log) 2>&1 \
  || $(call failed,$(5:.vcd=.log))
tail -n 1 $(5:.vcd=.log) | grep -q '^BENCH PASS$$' || $(call failed,$(5:.vcd=.log))
endef

# BENCH BAD INPUTS
# The design's own bench, as the sign-off command builds it but on the
# simulator, must pass on the RTL and fail on each copy of the RTL that a
# tests/cases/bench_*.patch makes, in either configuration. The patch's
# "Test:" line names the run. The collision_*.patch cases name
# read_collisions and run as make collision-cases.
BENCH_FILES := model/contrail_bht_model_pkg.sv tb/contrail_bht_tb.sv
BENCH_LOGS := $(CHECKS)/bench$(CONFIG_SUFFIX)

# $(1) RTL folder, $(2) run, $(3) log; leaves the exit code in status
define bench_run
printf '%s\n' $(BENCH_OPTIONS) -I $(1)/rtl -I tb -I model $(addprefix $(1)/,$(RTL)) $(BENCH_FILES) > $(3:.log=.f); \
$(SIMULATOR) sim -f $(3:.log=.f) --top contrail_bht_tb +test=$(2) --threads 4 --build-threads 4 > $(3) 2>&1; \
status=$$?
endef

.PHONY: bench-cases collision-cases
bench-cases:
	@echo "bench-cases: $(CONFIG)"
	@$(call bench_cases,tests/cases/bench)

collision-cases:
	@echo "collision-cases: $(CONFIG)"
	@$(call bench_cases,tests/cases/collision)

# $(1) case path and prefix
define bench_cases
mkdir -p $(BENCH_LOGS); \
for case in $(1)_*.patch; do \
  if [ ! -e "$$case" ]; then echo "no case $(1)_*.patch"; exit 1; fi; \
  run=$$(sed -n 's/^Test: //p' $$case); \
  if [ -z "$$run" ]; then echo "$$case: no Test: line"; exit 1; fi; \
  $(call bench_run,.,$$run,$(BENCH_LOGS)/rtl_$$run.log); \
  if [ $$status -ne 0 ] || [ "$$(grep -v '^RESULT ' $(BENCH_LOGS)/rtl_$$run.log | tail -n 1)" != "BENCH PASS" ]; then \
    echo "$$run fails on the $(CONFIG) RTL, so $$case cannot be judged, see $(BENCH_LOGS)/rtl_$$run.log"; exit 1; \
  fi; \
  copy=$(BENCH_LOGS)/$$(basename $$case .patch); \
  rm -rf $$copy; \
  mkdir -p $$copy; \
  cp -r --parents $(INCLUDE) $(RTL) $$copy/; \
  patch -s -p1 -d $$copy < $$case || { echo "$$case: does not apply"; exit 1; }; \
  $(call bench_run,$$copy,$$run,$$copy.log); \
  if [ $$status -ne 0 ] && grep -q '^MISMATCH ' $$copy.log && grep -q '^BENCH FAIL ' $$copy.log; then \
    echo "$$case: caught by $$run, $$(grep -m 1 '^MISMATCH ' $$copy.log)"; \
  else \
    echo "$$case: not caught by $$run (exit $$status, last line: $$(tail -n 1 $$copy.log))"; exit 1; \
  fi; \
done
endef

# LOCKSTEP AGAINST RELEASE 3.1
# Release 3.1's configuration contrail_bht must keep its exact cycle behaviour
# at every output port while the RTL grows a derivative. The wrapper in
# tests/lockstep stands in for the design under the design's own bench and
# drives two copies with the same inputs: the working tree's RTL, its top
# renamed contrail_bht_work, and release 3.1's RTL from git archive of commit
# 0ca3839, built from that commit's own design.json with every module renamed
# with the prefix release_3_1_. The kit's models of
# the clock gate cell and the SRAMs serve both. The wrapper compares every
# output port of the two at every clock edge once the bench's first reset is
# applied. Every run of the bench's list runs, at most three side by side on 4
# threads each, and each must end in BENCH PASS with cycles compared and no
# mismatch. The release's commit must be in the history: a clone without it
# fails here and is never skipped.
LOCKSTEP_RELEASE := 0ca3839
LOCKSTEP_NAME := release 3.1
LOCKSTEP_PREFIX := release_3_1_
LOCKSTEP_WRAPPER := tests/lockstep/contrail_bht_lockstep.sv
LOCKSTEP_JOBS := 3
LOCKSTEP := $(CHECKS)/lockstep

# $(1) folder, $(2) a patch on the working tree's copy or nothing; writes
# $(1)/lockstep.f
define lockstep_sources
git cat-file -e $(LOCKSTEP_RELEASE)^{commit} 2>/dev/null || { \
  echo "lockstep: FAIL, commit $(LOCKSTEP_RELEASE) ($(LOCKSTEP_NAME)) is not in this clone's history; fetch the whole history (git fetch --unshallow) and run again"; exit 1; }; \
rm -rf $(1); \
mkdir -p $(1)/work $(1)/release; \
cp -r --parents $(INCLUDE) $(RTL) $(1)/work/; \
$(if $(2),patch -s -p1 -d $(1)/work < $(2) || { echo "$(2): does not apply"; exit 1; };) \
git archive $(LOCKSTEP_RELEASE) rtl design.json | tar -x -C $(1)/release \
  || { echo "lockstep: FAIL, git archive $(LOCKSTEP_RELEASE) rtl design.json"; exit 1; }; \
release_files=$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' $(1)/release/design.json files); \
release_include=$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' $(1)/release/design.json inc); \
echo "lockstep: $(LOCKSTEP_NAME) is $$(git rev-parse $(LOCKSTEP_RELEASE)^{commit}) with $$(echo $$release_files | wc -w) files;" \
  "the working tree's copy$(if $(2), with $(2),) has $(words $(RTL)), and its rtl folder differs from the release's in $$(diff -rq $(1)/release/rtl $(1)/work/rtl | wc -l) files"; \
sed -i -E 's/^(\s*module\s+)$(TOP)\b/\1$(TOP)_work/' $(addprefix $(1)/work/,$(RTL)); \
[ "$$(cat $(addprefix $(1)/work/,$(RTL)) | grep -cE '^\s*module\s+$(TOP)_work\b')" -eq 1 ] \
  || { echo "lockstep: FAIL, the working tree's RTL has no single module $(TOP)"; exit 1; }; \
modules=$$(cd $(1)/release && sed -n -E 's/^\s*module\s+(\w+).*/\1/p' $$release_files | sort -u | paste -s -d '|'); \
[ -n "$$modules" ] || { echo "lockstep: FAIL, no module in $(LOCKSTEP_NAME)'s RTL"; exit 1; }; \
(cd $(1)/release && sed -i -E "s/\b($$modules)\b/$(LOCKSTEP_PREFIX)\1/g" $$release_files); \
if (cd $(1)/release && grep -hE '^\s*module\s+' $$release_files | grep -vE '^\s*module\s+$(LOCKSTEP_PREFIX)'); then \
  echo "lockstep: FAIL, modules of $(LOCKSTEP_NAME) left without the prefix"; exit 1; fi; \
printf '%s\n' $(MODEL_OPTIONS) \
  $(foreach folder,$(INCLUDE),-I $(1)/work/$(folder)) $(addprefix $(1)/work/,$(RTL)) \
  $$(for folder in $$release_include; do echo "-I $(1)/release/$$folder"; done) \
  $$(for file in $$release_files; do echo "$(1)/release/$$file"; done) \
  $(LOCKSTEP_WRAPPER) $(foreach folder,$(BENCH_INCLUDE),-I $(folder)) $(BENCH_FILES) > $(1)/lockstep.f
endef

# $(1) folder with lockstep.f, $(2) plusargs, one run each; at most
# $(LOCKSTEP_JOBS) runs side by side, each leaves RUN.log and RUN.exit
define lockstep_runs
printf '%s\n' $(2) | xargs -P $(LOCKSTEP_JOBS) -I {} sh -c ' \
  name=$$(echo "$$2" | sed "s/^+test=//; s/[^A-Za-z0-9_]/_/g"); \
  start=$$(date +%s%N); \
  $(SIMULATOR) sim -f $$1/lockstep.f --top $(BENCH_TOP) "$$2" --threads 4 --build-threads 4 > $$1/$$name.log 2>&1; \
  status=$$?; \
  echo $$status > $$1/$$name.exit; \
  echo "$(SIMULATOR) sim -f $$1/lockstep.f --top $(BENCH_TOP) $$2 --threads 4 --build-threads 4: exit $$status after $$(( ($$(date +%s%N) - start) / 1000000 )) ms"' \
  sh $(1) {}
endef

# the first line of a run's summary, and its count of compared cycles
lockstep_summary = grep -m 1 '^LOCKSTEP [^ ]*: [0-9]* cycles compared' $(1)
lockstep_cycles = $(call lockstep_summary,$(1)) | sed 's/^LOCKSTEP [^ ]*: \([0-9]*\) cycles compared.*/\1/'

# $(1) plusargs of the runs; every run must exit 0, end in BENCH PASS and
# compare at least one cycle without a mismatch. A run that tb/pending lists
# as a miss of the bench may end in its BENCH FAIL verdict instead, and must
# still compare every cycle without a mismatch.
define lockstep
mkdir -p $(LOCKSTEP); \
$(call lockstep_sources,$(LOCKSTEP)/rtl,); \
$(call lockstep_runs,$(LOCKSTEP)/rtl,$(1)); \
failed=0; \
for run in $(1); do \
  name=$$(echo "$$run" | sed 's/^+test=//; s/[^A-Za-z0-9_]/_/g'); \
  log=$(LOCKSTEP)/rtl/$$name.log; \
  status=$$(cat $(LOCKSTEP)/rtl/$$name.exit 2>/dev/null || echo none); \
  last=$$(grep -v -e '^RESULT ' -e '^LOCKSTEP ' $$log | tail -n 1); \
  cycles=$$($(call lockstep_cycles,$$log)); \
  listed=$$(grep -s -c "^$(TOP):bench:run/test=$$name " tb/pending); \
  equal=no; \
  if [ "$${cycles:-0}" -gt 0 ] && $(call lockstep_summary,$$log) | grep -q ', 0 mismatches$$' \
    && ! grep -q 'LOCKSTEP MISMATCH' $$log; then equal=yes; fi; \
  if [ "$$status" = 0 ] && [ "$$last" = "BENCH PASS" ] && [ $$equal = yes ]; then \
    echo "$$name: BENCH PASS, $$($(call lockstep_summary,$$log) | sed 's/^LOCKSTEP [^ ]*: //')"; \
  elif [ "$${listed:-0}" -gt 0 ] && [ "$$status" = 1 ] && grep '^BENCH ' $$log | tail -n 1 | grep -q '^BENCH FAIL ' \
    && [ $$equal = yes ]; then \
    echo "$$name: $$(grep '^BENCH ' $$log | tail -n 1) (listed on tb/pending), $$($(call lockstep_summary,$$log) | sed 's/^LOCKSTEP [^ ]*: //')"; \
  else \
    failed=$$((failed + 1)); \
    echo "$$name: FAIL (exit $$status, $$(grep -m 1 '^BENCH ' $$log || echo no BENCH line)), $$($(call lockstep_summary,$$log) | sed 's/^LOCKSTEP [^ ]*: //')"; \
    grep -m 3 'LOCKSTEP' $$log | grep -v '^LOCKSTEP [^ ]*: [0-9]* cycles'; \
  fi; \
done; \
if [ $$failed -ne 0 ]; then echo "lockstep: FAIL, $$failed of $(words $(1)) runs, see $(LOCKSTEP)/rtl"; exit 1; fi; \
echo "lockstep: PASS, $(words $(1)) runs equal to $(LOCKSTEP_NAME) at every output port"
endef

# each tests/cases/lockstep_*.patch changes a copy of the working tree's RTL,
# which must fail the run that its "Test:" line names with a mismatch
define lockstep_cases
mkdir -p $(LOCKSTEP); \
for case in tests/cases/lockstep_*.patch; do \
  if [ ! -e "$$case" ]; then echo "lockstep-bad: no case in tests/cases"; exit 1; fi; \
  run=$$(sed -n 's/^Test: //p' $$case); \
  if [ -z "$$run" ]; then echo "$$case: no Test: line"; exit 1; fi; \
  copy=$(LOCKSTEP)/$$(basename $$case .patch); \
  $(call lockstep_sources,$$copy,$$case); \
  $(call lockstep_runs,$$copy,+test=$$run); \
  log=$$copy/$$run.log; \
  status=$$(cat $$copy/$$run.exit 2>/dev/null || echo none); \
  if [ "$$status" != 0 ] && grep -q 'LOCKSTEP MISMATCH' $$log \
    && $(call lockstep_summary,$$log) | grep -qv ', 0 mismatches$$'; then \
    echo "$$case: caught by $$run, $$(grep -m 1 'LOCKSTEP MISMATCH' $$log | sed 's/^.*LOCKSTEP MISMATCH [^ ]*: //')"; \
    grep '^LOCKSTEP ' $$log | sed 's/^LOCKSTEP [^ ]*: /  /'; \
    echo "  bench: $$(grep -v -e '^RESULT ' -e '^LOCKSTEP ' -e '^ERROR: ' -e '^ *Time: ' $$log | grep -m 1 -e '^MISMATCH ' -e '^BENCH ')"; \
  else \
    echo "$$case: not caught by $$run (exit $$status, $$($(call lockstep_summary,$$log)))"; exit 1; \
  fi; \
done
endef

# MUTANT EQUIVALENCE
# Each tests/cases/mutant_*.patch is a survivor of the mutant check written as
# a change of the RTL. gatesyn synthesizes the changed copy, and eqcheck must
# prove that netlist equal to the unchanged RTL at the ports, held in
# functional mode as for the placed netlist. Only eqcheck's exit 0 passes; its
# exit 2 (no answer) fails the target.
MUTANTS := $(CHECKS)/mutants

.PHONY: mutant-equivalence
mutant-equivalence:
	@mkdir -p $(MUTANTS)
	@for case in tests/cases/mutant_*.patch; do \
	  if [ ! -e "$$case" ]; then echo "mutant-equivalence: no case in tests/cases"; exit 1; fi; \
	  name=$$(basename $$case .patch); \
	  copy=$(MUTANTS)/$$name; \
	  rm -rf $$copy; \
	  mkdir -p $$copy/out; \
	  cp -r --parents $(INCLUDE) $(RTL) $$copy/; \
	  patch -s -p1 -d $$copy < $$case || { echo "$$case: does not apply"; exit 1; }; \
	  SYNTH_THREADS=4 $(call synthesize,$(TOP),$$copy/out,$(INCLUDE),$(addprefix $$copy/,$(RTL))); \
	  proof=$$(realpath -m $$copy/proof); \
	  mkdir -p $$proof/in; \
	  $(SYNTHESIS_TOOL) ref --top $(TOP) $(foreach lib,$(LIBERTY),--lib $(lib)) $(foreach folder,$(INCLUDE),-I $(abspath $(folder))) \
	    --findings $$proof/in/findings.txt -o $$proof/in/ref.v $(abspath $(RTL)) > $$proof/ref.log 2>&1 || $(call failed,$$proof/ref.log); \
	  cp $$copy/out/synth.v $$proof/in/mutant.v; \
	  cp -r $$copy/out/stages $$proof/in/stages; \
	  printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/mutant.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$(TOP)'" \
	    "verilog_design2_top: '$(TOP)'" \
	    "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(LIBERTY),'$(lib)'))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['clk']" \
	    "constants: {scan_en: 0, scan_mode: 0}" \
	    "hints: ['in/stages']" \
	    "threads: 4" \
	    "budget_wall_s: 1800" \
	    "report_json: report.json" \
	    > $$proof/job.yaml; \
	  (cd $$proof && $(EQUIVALENCE_TOOL) --config job.yaml > eqcheck.log 2>&1); \
	  status=$$?; \
	  echo "$$case: eqcheck exit $$status, $$(grep -m 1 'Verdict' $$proof/eqcheck.log | sed 's/.*Verdict: //' | cut -c 1-160)"; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# EQUIVALENCE WITH RELEASE 3.1, BAD INPUT
# A copy of the working tree's RTL with the patch $(2) is the reference of the
# equivalence job (tools.mk) against the netlist $(3) with its stages $(4),
# and eqcheck must end with exit 1, not equivalent; no answer (exit 2) is not
# caught. $(1) working folder (real path)
define equivalence_case
rm -rf $(1)
mkdir -p $(1)/rtl_copy
cp -r --parents $(INCLUDE) $(RTL) $(1)/rtl_copy/
patch -s -p1 -d $(1)/rtl_copy < $(2)
$(call equivalence_job,$(1)/proof,$(TOP),$(addprefix $(1)/rtl_copy/,$(RTL)),$(LIBERTY),$(3),$(4),$(addprefix $(1)/rtl_copy/,$(INCLUDE)))
@start=$$(date +%s); cd $(1)/proof && $(EQUIVALENCE_TOOL) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
if [ $$status -ne 1 ]; then echo "$(2): not caught (eqcheck exit $$status), $$(tail -n 1 eqcheck.log)"; exit 1; fi; \
echo "$(2): caught, eqcheck exit 1 after $$(( $$(date +%s) - start )) s, $$(grep -m 1 'Found difference for PO' eqcheck.log | sed 's/.*\[eqcheck\] //')"
endef

# RELEASE 3.1'S BENCH
# Release 3.1's bench, model and design.json, written by git archive of
# commit 0ca3839, run unchanged on the working tree's RTL and on a netlist:
# every run of that design.json's plusargs list, with +period_ns of its first
# clock added last as the sign-off command adds it, and the release's tree as
# the working folder. The RTL runs in Verilator with the options of the
# sign-off command's bench build (Verilator's own --binary in place of its
# make step) and the kit's models of the clock gate cell and the SRAMs, where
# the sign-off command writes its clock gate model from the Liberty; each run
# takes +verilator+seed+1 first, as there. A netlist runs in poppy with the
# kit's cell models, as the workload activity does: Verilator on the kit's
# flip-flop models put sb_out a cycle early on the synthesized netlist, and
# the sign-off command's own gate-level runs take cells written from the
# Liberty. A run passes on exit 0 with BENCH PASS as the bench's last line and
# no BENCH FAIL or %Error. The release's commit must be in the history.
RELEASE_BENCH_COMMIT := 0ca3839
RELEASE_BENCH_NAME := release 3.1
RELEASE_BENCH := $(CHECKS)/release_3_1_bench
RELEASE_BENCH_JOBS := 4
VERILATOR ?= verilator
VERILATOR_BENCH := $(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -j 4
VERILATOR_MODELS := $(filter-out +define+FUNCTIONAL -nospecify,$(MODEL_OPTIONS))

# $(1) design.json, $(2) keys: the entry, a list one item a line
release_field = python3 -c 'import functools, json, sys; value = functools.reduce(lambda value, key: value[int(key)] if isinstance(value, list) else value[key], sys.argv[2:], json.load(open(sys.argv[1]))); print("\n".join(value) if isinstance(value, list) else value)' $(1) $(2)

# $(1) folder (real path); writes $(1)/release with release 3.1's bench, model
# and design.json, and $(1)/plusargs.txt with its runs, one a line
define release_bench_sources
git cat-file -e $(RELEASE_BENCH_COMMIT)^{commit} 2>/dev/null || { \
  echo "release bench: FAIL, commit $(RELEASE_BENCH_COMMIT) ($(RELEASE_BENCH_NAME)) is not in this clone's history; fetch the whole history (git fetch --unshallow) and run again"; exit 1; }; \
rm -rf $(1); \
mkdir -p $(1)/release; \
git archive $(RELEASE_BENCH_COMMIT) tb model design.json | tar -x -C $(1)/release \
  || { echo "release bench: FAIL, git archive $(RELEASE_BENCH_COMMIT) tb model design.json"; exit 1; }; \
$(call release_field,$(1)/release/design.json,bench plusargs) > $(1)/plusargs.txt \
  || { echo "release bench: FAIL, no bench plusargs in $(RELEASE_BENCH_NAME)'s design.json"; exit 1; }
endef

# $(1) folder with the release's tree, $(2) RTL files, $(3) include folders
# (real paths); builds $(1)/rtl/obj/bench
define release_bench_verilate
mkdir -p $(1)/rtl; \
(cd $(1)/release && $(VERILATOR_BENCH) --Mdir $(1)/rtl/obj -o bench \
  --top-module $$($(call release_field,design.json,bench top)) $(VERILATOR_MODELS) \
  $$(for bench_inc in $$($(call release_field,design.json,bench inc)); do echo "-I$(1)/release/$$bench_inc"; done) \
  $(foreach folder,$(3),-I$(folder)) $(2) $$($(call release_field,design.json,bench files))) > $(1)/rtl/build.log 2>&1 \
  || { echo "release bench: FAIL, Verilator does not build $(RELEASE_BENCH_NAME)'s bench on $(1), see $(1)/rtl/build.log"; \
    grep -m 3 '%Error' $(1)/rtl/build.log; exit 1; }
endef

# $(1) folder with the release's tree, $(2) netlist (real path); writes
# $(1)/netlist/run.f with the kit's models, the netlist and the release's bench
define release_bench_netlist
mkdir -p $(1)/netlist; \
printf '%s\n' $(MODEL_OPTIONS) $(2) \
  $$(for bench_inc in $$($(call release_field,$(1)/release/design.json,bench inc)); do echo "-I $(1)/release/$$bench_inc"; done) \
  $$(for bench_file in $$($(call release_field,$(1)/release/design.json,bench files)); do echo "$(1)/release/$$bench_file"; done) \
  > $(1)/netlist/run.f
endef

# $(1) folder with the release's tree, $(2) rtl or netlist, $(3) plusargs file,
# $(4) runs side by side; each run leaves NAME.log and NAME.exit (exit code
# and milliseconds) in $(1)/$(2), named as the sign-off command names it
define release_bench_runs
period=$$($(call release_field,$(1)/release/design.json,clocks 0 period_ns)); \
top=$$($(call release_field,$(1)/release/design.json,bench top)); \
case $(2) in \
rtl) command="$(1)/rtl/obj/bench +verilator+seed+1";; \
*) command="$(SIMULATOR) sim -f $(1)/netlist/run.f --top $$top --threads 4 --build-threads 4";; \
esac; \
xargs -d '\n' -P $(4) -I {} sh -c ' \
  name=$$(echo "$$3" | sed "s/^+//; s/ +/,/g"); \
  start=$$(date +%s%N); \
  (cd "$$1/release" && $$2 $$3 +period_ns=$$4) > "$$1/$$5/$$name.log" 2>&1; \
  echo "$$? $$(( ($$(date +%s%N) - start) / 1000000 ))" > "$$1/$$5/$$name.exit"' \
  sh $(1) "$$command" {} $$period $(2) < $(3)
endef

# the bench's last line, without the summaries and the simulator's report
release_bench_last = grep -v -E '^(RESULT |FIGURE |- (Verilator|S i m u l a t i o n|.*: Verilog ))' $(1) | tail -n 1

# $(1) folder, $(2) rtl or netlist; a line a run; fails unless every run
# passed
define release_bench_verdicts
failed=0; \
while IFS= read -r entry; do \
  name=$$(echo "$$entry" | sed 's/^+//; s/ +/,/g'); \
  log=$(1)/$(2)/$$name.log; \
  read -r status ms 2>/dev/null < $(1)/$(2)/$$name.exit || status=none; \
  last=$$($(call release_bench_last,$$log)); \
  if [ "$$status" = 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e '^BENCH FAIL' -e '%Error' $$log; then \
    echo "$(2) $$name: BENCH PASS in $$ms ms"; \
  else \
    failed=$$((failed + 1)); \
    echo "$(2) $$name: FAIL (exit $$status, $$(grep -m 1 -e '^BENCH FAIL' -e '%Error' $$log || echo "last line $$last"))"; \
    grep -m 3 '^MISMATCH ' $$log; \
  fi; \
done < $(1)/plusargs.txt; \
if [ $$failed -ne 0 ]; then echo "release bench: FAIL, $$failed of $$(wc -l < $(1)/plusargs.txt) runs on the $(2), see $(1)/$(2)"; exit 1; fi; \
echo "release bench: PASS, $$(wc -l < $(1)/plusargs.txt) runs of $(RELEASE_BENCH_NAME)'s bench on the $(2)"
endef

# $(1) netlist or nothing; every run of the release's list on the working
# tree's RTL and, when named, on the netlist
define release_bench
folder=$$(realpath -m $(RELEASE_BENCH))/working_tree; \
$(call release_bench_sources,$$folder); \
echo "release bench: $(RELEASE_BENCH_NAME) is $$(git rev-parse $(RELEASE_BENCH_COMMIT)^{commit}), $$(wc -l < $$folder/plusargs.txt) runs at" \
  "$$($(call release_field,$$folder/release/design.json,clocks 0 period_ns)) ns; its tb and model differ from the working tree's in" \
  "$$(diff -rq $$folder/release/tb tb | wc -l) and $$(diff -rq $$folder/release/model model | wc -l) files"; \
start=$$(date +%s); \
$(call release_bench_verilate,$$folder,$(abspath $(RTL)),$(abspath $(INCLUDE))); \
echo "release bench: Verilator built the bench on the working tree's RTL in $$(( $$(date +%s) - start )) s"; \
$(call release_bench_runs,$$folder,rtl,$$folder/plusargs.txt,$(RELEASE_BENCH_JOBS)); \
status=0; \
( $(call release_bench_verdicts,$$folder,rtl) ) || status=1; \
$(if $(1),$(call release_bench_netlist,$$folder,$(abspath $(1))); \
$(call release_bench_runs,$$folder,netlist,$$folder/plusargs.txt,1); \
( $(call release_bench_verdicts,$$folder,netlist) ) || status=1;) \
exit $$status
endef

# each tests/cases/release_bench_*.patch changes a copy of the working tree's
# RTL, on which the run that its "Test:" line names must fail with the bench's
# own MISMATCH and BENCH FAIL
define release_bench_cases
for case in tests/cases/release_bench_*.patch; do \
  if [ ! -e "$$case" ]; then echo "release-3-1-bench: no case in tests/cases"; exit 1; fi; \
  run=$$(sed -n 's/^Test: //p' $$case); \
  if [ -z "$$run" ]; then echo "$$case: no Test: line"; exit 1; fi; \
  folder=$$(realpath -m $(RELEASE_BENCH))/$$(basename $$case .patch); \
  $(call release_bench_sources,$$folder); \
  grep -qx -- "+test=$$run" $$folder/plusargs.txt || { echo "$$case: $$run is no run of $(RELEASE_BENCH_NAME)'s bench"; exit 1; }; \
  echo "+test=$$run" > $$folder/case.txt; \
  mkdir -p $$folder/copy; \
  cp -r --parents $(INCLUDE) $(RTL) $$folder/copy/; \
  patch -s -p1 -d $$folder/copy < $$case || { echo "$$case: does not apply"; exit 1; }; \
  $(call release_bench_verilate,$$folder,$(addprefix $$folder/copy/,$(RTL)),$(addprefix $$folder/copy/,$(INCLUDE))); \
  $(call release_bench_runs,$$folder,rtl,$$folder/case.txt,1); \
  log=$$folder/rtl/test=$$run.log; \
  read -r status ms 2>/dev/null < $$folder/rtl/test=$$run.exit || status=none; \
  if [ "$$status" != 0 ] && grep -q '^MISMATCH ' $$log && grep -q '^BENCH FAIL' $$log; then \
    echo "$$case: caught by $$run on the RTL, $$(grep -m 1 '^MISMATCH ' $$log), $$(grep -m 1 '^BENCH FAIL' $$log)"; \
  else \
    echo "$$case: not caught by $$run (exit $$status, last line $$($(call release_bench_last,$$log)))"; exit 1; \
  fi; \
done
endef
