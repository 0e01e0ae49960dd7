# CONFIGURATION
# contrail_bht by default. CONFIG=contrail_bht_512 builds the
# derivative with 512-entry single-port memories from its own design
# description, settings (flow/contrail_bht_512_settings.tcl), constraints and
# build folder.
CONFIG ?= contrail_bht
export CONFIG
ifeq ($(CONFIG),contrail_bht)
DESIGN ?= design.json
BUILD ?= build/flow
CONFIG_SETTINGS :=
else
DESIGN ?= designs/$(CONFIG).json
BUILD ?= build/flow_$(patsubst contrail_bht_%,%,$(CONFIG))
CONFIG_SETTINGS := flow/$(CONFIG)_settings.tcl
endif
SIGNOFF_CONFIG ?= signoff/$(CONFIG).toml
SIGNOFF_DIR ?= build/signoff/$(CONFIG)

include tools/tools.mk
include tools/checks.mk

# the included files hold targets of their own, and plain make builds the GDS
.DEFAULT_GOAL := all

# a step that fails leaves no result behind
.DELETE_ON_ERROR:

RUNS ?= runs

# the last value that the settings give a name, the configuration's own first
setting = $(shell sed -n 's/^set $(1) \([^ ;]*\).*/\1/p' flow/settings.tcl $(CONFIG_SETTINGS) | tail -n 1)
ARRANGEMENT := $(call setting,macro_arrangement)
CORE_PREFIX := $(call setting,core_prefix)
MACRO_SCRIPT := $(call setting,macro_script)

# DESIGN
# top and sources come from the design description
design_field = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1]))[sys.argv[2]]; print(" ".join(value) if isinstance(value, list) else value)' $(DESIGN) $(1))
ifneq ($(wildcard $(DESIGN)),)
TOP := $(call design_field,top)
RTL := $(call design_field,files)
INCLUDE := $(call design_field,inc)
SRAMS := $(call design_field,macros)
endif

# KIT
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
LIBERTY := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach sram,$(SRAMS),$(SRAM_KIT)/lib/$(sram)_slow_1p08V_125C.lib)
LEF := $(PLATFORM)/lef/sg13g2_stdcell.lef $(foreach sram,$(SRAMS),$(SRAM_KIT)/lef/$(sram).lef)

# a derivative's constraints source contrail_bht's functional ones
FUNC_SDC := constraints/$(CONFIG)_func.sdc
SDC := $(FUNC_SDC) $(filter-out $(FUNC_SDC),constraints/contrail_bht_func.sdc) constraints/contrail_bht.sdc
# a configuration whose constraints hold two-cycle reads
TWO_CYCLE := $(shell grep -l '^set_multicycle_path' $(FUNC_SDC) 2>/dev/null)
MODE_SDC = constraints/$(CONFIG)_$(1).sdc $(filter-out constraints/$(CONFIG)_$(1).sdc,constraints/contrail_bht_$(1).sdc)
FLOW := flow/settings.tcl flow/libraries.tcl flow/queries.tcl flow/corners.tcl tools/layout_options.tcl \
  flow/arrangement_$(ARRANGEMENT).tcl $(CONFIG_SETTINGS)

.PHONY: all synth floorplan place cts global_route route balance final fill gds timing slew-fixes views signoff \
  equivalence early paths check-floorplan check-test-enable check-timing-cases check-sram-clocks check-topmetal2 antenna-strict density power-sources gate-latencies picture ci clean FORCE

all: gds

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/pdn.odb
place: $(BUILD)/placed.odb

# CONTENT STAMPS
# a stamp changes only when the content of its inputs does, so each step
# reruns only when what it reads has changed
define stamp
@mkdir -p $(BUILD)
@md5sum $(1) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
$(BUILD)/synth.md5: FORCE
	$(call stamp,$(DESIGN) $(RTL) tools/synth.tcl $(SDC))

$(BUILD)/synth.v: $(BUILD)/synth.md5
	$(call synthesize,$(TOP),$(BUILD),$(INCLUDE),$(RTL))
	@cat $(BUILD)/synth_counts.txt

# LAYOUT
# stage output, stage script, input checkpoint
define stage
$(BUILD)/$(1).md5: $(3) FORCE
	$$(call stamp,$(3) flow/$(2).tcl $(FLOW) $(SDC))

$(BUILD)/$(1).odb: $(BUILD)/$(1).md5
	$$(call layout_stage,$(2),$(BUILD))
endef

$(eval $(call stage,floorplan,floorplan,$(BUILD)/synth.v))
$(eval $(call stage,macros,$(MACRO_SCRIPT),$(BUILD)/floorplan.odb))
$(eval $(call stage,pins,pins,$(BUILD)/macros.odb))
$(eval $(call stage,scan,scan_swap,$(BUILD)/pins.odb))
$(eval $(call stage,pdn,pdn,$(BUILD)/scan.odb))
$(eval $(call stage,placed,place,$(BUILD)/pdn.odb))
$(eval $(call stage,cts,cts,$(BUILD)/placed.odb))
$(eval $(call stage,global_route,global_route,$(BUILD)/cts.odb))
$(eval $(call stage,route,detailed_route,$(BUILD)/global_route.odb))

$(eval $(call stage,balanced,clock_balance,$(BUILD)/route.odb))
$(eval $(call stage,repaired,routed_repair,$(BUILD)/balanced.odb))
$(eval $(call stage,final,finish,$(BUILD)/repaired.odb))

cts: $(BUILD)/cts.odb
global_route: $(BUILD)/global_route.odb
route: $(BUILD)/route.odb
balance: $(BUILD)/balanced.odb
final: $(BUILD)/final.odb
fill: $(BUILD)/fill.odb

# FILL
# metal fill in a copy of the final database, Metal1 to TopMetal1, from the
# platform's rules as flow/settings.tcl changes them
$(BUILD)/fill.md5: $(BUILD)/final.odb FORCE
	$(call stamp,$(BUILD)/final.odb flow/fill.tcl scripts/fill_rules.py scripts/gap_fill.py $(PLATFORM)/fill.json $(FLOW))

$(BUILD)/fill.odb: $(BUILD)/fill.md5
	$(call layout_stage,fill,$(BUILD))

# a fill shape in tests/cases that the GDS step can't read must fail it
.PHONY: check-fill
check-fill: $(BUILD)/fill.odb
	@if $(PYTHON_EXE) scripts/fill_gds.py --settings flow/settings.tcl --def tests/cases/fill_gds_polygon.def \
	  --rules $(BUILD)/fill_rules.json --report $(BUILD)/case_fill.txt $(BUILD)/merged.gds $(BUILD)/case_fill.gds > $(BUILD)/case_fill.log \
	  || ! grep -q '^FAIL fill: .*unparsed fill line' $(BUILD)/case_fill.log; then \
	  echo "tests/cases/fill_gds_polygon.def: not caught, $$(tail -n 1 $(BUILD)/case_fill.log)"; exit 1; \
	fi; echo "tests/cases/fill_gds_polygon.def: caught, $$(tail -n 1 $(BUILD)/case_fill.log)"

# GDS
# The cells' and macros' layouts merged under the final DEF. The database's
# metal fill then goes into the top cell as shapes, since the DEF reader would
# put it in a cell of its own, and Activ and GatPoly fill outside the cells.
CELL_GDS := $(PLATFORM)/gds/sg13g2_stdcell.gds $(foreach sram,$(SRAMS),$(SRAM_KIT)/gds/$(sram).gds)
gds: $(BUILD)/final.gds

$(BUILD)/gds.md5: $(BUILD)/fill.odb FORCE
	$(call stamp,$(BUILD)/final.def $(BUILD)/fill.def flow/merge_gds.py scripts/fill_gds.py flow/settings.tcl)

$(BUILD)/final.gds: $(BUILD)/gds.md5
	$(call merge_gds,$(BUILD)/final.def,$(PLATFORM)/sg13g2.lyt,$(PLATFORM)/lef/sg13g2_tech.lef $(LEF),$(CELL_GDS),$(BUILD)/merged.gds)
	$(PYTHON_EXE) scripts/fill_gds.py --settings flow/settings.tcl --def $(BUILD)/fill.def --rules $(BUILD)/fill_rules.json \
	  --report $(BUILD)/fill_gds.txt $(BUILD)/merged.gds $@
	@cat $(BUILD)/fill_gds.txt

# TIMING
# parasitics of the routed and filled layout, then each mode and corner in a
# session of its own; capture is timed here but is no sign-off mode and has no
# views
MODES := func shift
TIMING_MODES := $(MODES) capture
CORNERS := slow fast
TIMING := $(foreach mode,$(TIMING_MODES),$(foreach corner,$(CORNERS),$(BUILD)/timing/$(mode)_$(corner).txt))
timing: $(TIMING)
	python3 scripts/timing_summary.py $(BUILD)
	python3 scripts/path_classes.py $(foreach corner,$(CORNERS),"func, $(corner)=$(BUILD)/timing/func_$(corner).endpoints.csv") \
	  $(if $(TWO_CYCLE),$(foreach corner,$(CORNERS),--two-cycle $(BUILD)/timing/func_$(corner).two_cycle.csv)) \
	  $(if $(CORE_PREFIX),--prefix $(CORE_PREFIX))

$(BUILD)/extract.md5: $(BUILD)/fill.odb FORCE
	$(call stamp,$(BUILD)/fill.def flow/extract.tcl scripts/outline.tcl $(FLOW))

$(BUILD)/final.spef: $(BUILD)/extract.md5
	$(call layout_stage,extract,$(BUILD))

# the rules hold one nominal model: the corners scale its capacitance by 12%,
# up at the slow corner and down at the fast one
CAPACITANCE_SCALE := slow=1.12 fast=0.88
.SECONDARY: $(foreach corner,$(CORNERS),$(BUILD)/final_$(corner).spef)
$(BUILD)/final_%.spef: $(BUILD)/final.spef
	grep -q '^\*C_UNIT 1 PF$$' $<
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT $(patsubst $*=%,%,$(filter $*=%,$(CAPACITANCE_SCALE))) PF/' $< > $@

$(BUILD)/timing/%.txt: $(foreach corner,$(CORNERS),$(BUILD)/final_$(corner).spef) flow/timing.tcl scripts/clock_tree.tcl scripts/gate_timing.tcl \
  scripts/two_cycle_reads.tcl scripts/nco_slack.tcl scripts/slew_limits.tcl $(call MODE_SDC,shift) $(call MODE_SDC,capture) $(SDC)
	@mkdir -p $(BUILD)/timing
	$(call layout_script,flow/timing.tcl,$(BUILD),timing/$*,MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)))

# METAL-ONLY FIXES
# Every net with a pin over a slew limit in a mode and corner, from the timing
# session's list, with its driver, wire and slack, and an estimate of whether a
# reroute or the spare buf_4 of its region could mend it
SLEW_FIXES := $(foreach mode,$(TIMING_MODES),$(foreach corner,$(CORNERS),$(BUILD)/timing/$(mode)_$(corner).fixes.csv))
.PHONY: slew-fixes
slew-fixes: $(SLEW_FIXES)
	@for report in $(SLEW_FIXES:.csv=.rpt); do echo $$(cat $$report); done

$(BUILD)/timing/%.fixes.csv: $(BUILD)/timing/%.txt scripts/slew_fixes.tcl
	$(call layout_script,scripts/slew_fixes.tcl,$(BUILD),timing/$*.fixes,MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)))

# POWER WITH FILL
# The bench's workload run on the final netlist at the first clock's period,
# read in at the corner and mode of the sign-off command's power figure with
# the parasitics of the filled layout, and shown by group beside the recorded
# sign-off figure. The report with too few annotated pins in tests/cases must
# fail.
bench_field = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1]))["bench"][sys.argv[2]]; print(" ".join(value) if isinstance(value, list) else value)' $(DESIGN) $(1))
ifneq ($(wildcard $(DESIGN)),)
BENCH_TOP := $(call bench_field,top)
BENCH_FILES := $(call bench_field,files)
BENCH_INCLUDE := $(call bench_field,inc)
BENCH_PLUSARGS := $(call bench_field,plusargs)
BENCH_DEFINES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"].get("defines", [])))' $(DESIGN))
PERIOD := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(DESIGN))
endif
WORKLOAD := +test=workload
POWER := $(BUILD)/power
.PHONY: power-fill

$(POWER)/workload.vcd: $(BUILD)/final.odb
	$(call workload_vcd,$(BUILD)/final.v,$(foreach folder,$(BENCH_INCLUDE),-I $(folder)) $(BENCH_FILES),$(BENCH_TOP),$(WORKLOAD) +period_ns=$(PERIOD),$@,$(BENCH_DEFINES))

power-fill: $(POWER)/workload.vcd $(BUILD)/final.spef flow/power.tcl
	$(call layout_script,flow/power.tcl,$(BUILD),power/power,VCD=$(POWER)/workload.vcd VCD_SCOPE=$(BENCH_TOP)/dut)
	python3 scripts/power_summary.py $(POWER) --signoff $(RUNS)/signoff.csv --block $(CONFIG)
	@for entry in power_unannotated="activity on" power_groups="the groups add up"; do \
	  case=tests/cases/$${entry%%=*}; fault=$${entry#*=}; \
	  if python3 scripts/power_summary.py $$case --signoff $(RUNS)/signoff.csv --block $(CONFIG) > $(POWER)/case.txt \
	    || ! grep -q "^FAIL power: $$fault" $(POWER)/case.txt; then \
	    echo "$$case: not caught"; exit 1; \
	  fi; echo "$$case: caught, $$(grep -m 1 '^FAIL' $(POWER)/case.txt)"; \
	done

# POWER BREAKDOWN
# The sign-off command's power of each instance by group, unit, clock gate,
# free register and clock tree part, with the cost of the repairs, from its
# build folder and the final netlist. Each bad input in tests/cases must fail
# on its fault: a power_breakdown_*.instances.sed or .activity.sed script
# edits a copy of that file, and a folder stands for a whole sign-off folder.
FINAL_NETLIST ?= $(BUILD)/final.v
PLACED_NETLIST ?= $(BUILD)/placed.v
BREAKDOWN := build/power_breakdown
BREAKDOWN_FAULTS := truncated="not in the table" absent="not in the netlist" cell="in the table and" \
  unparsed="unparsed line" column="missing column" sum="groups add up to" gate="no activity for" missing="missing file"
power_breakdown = python3 scripts/power_breakdown.py $(1) --netlist $(FINAL_NETLIST) --placed $(PLACED_NETLIST) \
  --lef $(PLATFORM)/lef/sg13g2_stdcell.lef
.PHONY: power-breakdown
power-breakdown:
	@mkdir -p $(BREAKDOWN)
	@$(call power_breakdown,$(SIGNOFF_DIR)) > $(BREAKDOWN)/breakdown.rst; status=$$?; \
	cat $(BREAKDOWN)/breakdown.rst; exit $$status
	@for case in tests/cases/power_breakdown_*; do \
	  name=$$(basename $$case); fault=$${name#power_breakdown_}; fault=$${fault%%.*}; \
	  folder=$(BREAKDOWN)/$${name%.sed}; rm -rf $$folder; \
	  case $$name in \
	  *.instances.sed) mkdir -p $$folder/power $$folder/activity; \
	    sed -f $$case $(SIGNOFF_DIR)/power/instances.tsv > $$folder/power/instances.tsv; \
	    cmp -s $(SIGNOFF_DIR)/power/instances.tsv $$folder/power/instances.tsv && { echo "$$case: changes nothing"; exit 1; }; \
	    ln -s $(abspath $(SIGNOFF_DIR))/activity/activity.tcl $$folder/activity/activity.tcl;; \
	  *.activity.sed) mkdir -p $$folder/power $$folder/activity; \
	    ln -s $(abspath $(SIGNOFF_DIR))/power/instances.tsv $$folder/power/instances.tsv; \
	    sed -f $$case $(SIGNOFF_DIR)/activity/activity.tcl > $$folder/activity/activity.tcl; \
	    cmp -s $(SIGNOFF_DIR)/activity/activity.tcl $$folder/activity/activity.tcl && { echo "$$case: changes nothing"; exit 1; };; \
	  *.*) echo "$$case: no kind of bad input"; exit 1;; \
	  *) folder=$$case;; \
	  esac; \
	  expected=""; \
	  for entry in $(BREAKDOWN_FAULTS); do \
	    if [ "$${entry%%=*}" = "$$fault" ]; then expected=$${entry#*=}; fi; \
	  done; \
	  if [ -z "$$expected" ]; then echo "$$case: no fault named $$fault"; exit 1; fi; \
	  $(call power_breakdown,$$folder) > $(BREAKDOWN)/case.txt; status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q "^FAIL power breakdown: .*$$expected" $(BREAKDOWN)/case.txt; then \
	    echo "$$case: not caught (exit $$status), $$(tail -n 1 $(BREAKDOWN)/case.txt)"; exit 1; \
	  fi; \
	  echo "$$case: caught, $$(grep -m 1 '^FAIL' $(BREAKDOWN)/case.txt)"; \
	done

# SETUP GAP
# Setup slack at the slow corner by endpoint class: the global route stage's
# estimate and the routed wires' extraction before the routed repair, each
# computed again from its stage's database, since the stages report only the
# worst path of each group, against the sign-off command's extracted slack
# and our own timing with fill. The databases are read, not rebuilt. Each
# tests/cases/setup_gap_*.csv stands for our own table and must fail, and so
# must the power breakdown's sign-off folder without files.
GAP := build/setup_gap
GAP_FAULTS := unparsed="unparsed line" absent="has no setup slack"
setup_gap = python3 scripts/setup_gap.py $(1) --estimate $(GAP)/global_route.csv --routed $(GAP)/balanced.csv --own $(2)
.PHONY: setup-gap
setup-gap:
	@mkdir -p $(GAP)
	$(call layout_script,scripts/setup_endpoints.tcl,$(GAP),global_route,DATABASE=$(BUILD)/global_route.odb NAME=global_route \
	  PARASITICS=global_route)
	$(call layout_script,scripts/setup_endpoints.tcl,$(GAP),balanced,DATABASE=$(BUILD)/balanced.odb NAME=balanced PARASITICS=routed)
	@$(call setup_gap,$(SIGNOFF_DIR),$(BUILD)/timing/func_slow.endpoints.csv) > $(GAP)/gap.rst; status=$$?; \
	cat $(GAP)/gap.rst; exit $$status
	@for entry in $(GAP_FAULTS) missing="missing file"; do \
	  fault=$${entry%%=*}; expected=$${entry#*=}; \
	  if [ $$fault = missing ]; then \
	    case=tests/cases/power_breakdown_missing; $(call setup_gap,$$case,$(BUILD)/timing/func_slow.endpoints.csv) > $(GAP)/case.txt; \
	  else \
	    case=tests/cases/setup_gap_$$fault.csv; $(call setup_gap,$(SIGNOFF_DIR),$$case) > $(GAP)/case.txt; \
	  fi; status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q "^FAIL setup gap: .*$$expected" $(GAP)/case.txt; then \
	    echo "$$case: not caught (exit $$status), $$(tail -n 1 $(GAP)/case.txt)"; exit 1; \
	  fi; \
	  echo "$$case: caught, $$(grep -m 1 '^FAIL' $(GAP)/case.txt)"; \
	done
	@for case in tests/cases/setup_gap_*; do \
	  fault=$$(basename $$case .csv); fault=$${fault#setup_gap_}; \
	  echo " $(GAP_FAULTS) " | grep -q " $$fault=" || { echo "$$case: no fault named $$fault"; exit 1; }; \
	done

# HAND-OFF VIEWS
# abstract, a Liberty view and plain constraints for each mode and corner,
# netlist, parasitics, the soft-bit pin order and the GDS
VIEWS := $(BUILD)/views
VIEW_CASES := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(mode)_$(corner)))
case_mode = $(word 1,$(subst _, ,$(1)))
case_corner = $(word 2,$(subst _, ,$(1)))
VIEW_SDC := $(foreach case,$(VIEW_CASES),$(VIEWS)/$(TOP)_$(case).sdc)
# the func views keep the names of release 1.1
library_name = $(if $(filter func_%,$(1)),$(TOP)_$(call case_corner,$(1)),$(TOP)_$(1))
VIEW_LIBERTY := $(foreach case,$(VIEW_CASES),$(VIEWS)/$(call library_name,$(case)).lib)
VIEW_FILES := $(VIEWS)/$(TOP).lef $(VIEW_LIBERTY) $(foreach corner,$(CORNERS),$(VIEWS)/$(TOP)_$(corner).spef) \
  $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).gds $(VIEWS)/sb_pin_order.csv $(VIEW_SDC)
# contrail_bht's views, and with no configuration named the derivative's too
views: $(VIEW_FILES)
ifeq ($(origin CONFIG),file)
	$(MAKE) CONFIG=$(DERIVATIVE) views
endif

$(VIEWS)/$(TOP).lef: $(BUILD)/final.odb flow/abstract.tcl
	@mkdir -p $(VIEWS)
	$(call layout_script,flow/abstract.tcl,$(BUILD),views/abstract)

$(VIEWS)/$(TOP)_undriven.sdc: constraints/contrail_bht.sdc
	@mkdir -p $(VIEWS)
	sed '/^set_driving_cell/d' $< > $@

# a derivative's mode constraints take contrail_bht's in place of the line
# that sources them
$(foreach mode,$(MODES),$(VIEWS)/$(TOP)_$(mode)_undriven.sdc): $(VIEWS)/$(TOP)_%_undriven.sdc: \
  constraints/$(CONFIG)_%.sdc constraints/contrail_bht_%.sdc
	@mkdir -p $(VIEWS)
	sed -e '/^source constraints\/contrail_bht_$*.sdc$$/{r constraints/contrail_bht_$*.sdc' -e 'd}' $< \
	  | sed 's|constraints/contrail_bht.sdc|$(VIEWS)/$(TOP)_undriven.sdc|' > $@

# one view a session, named by mode and corner
define liberty_view
$(VIEWS)/$(call library_name,$(1)).lib: $(BUILD)/final_$(call case_corner,$(1)).spef flow/timing_view.tcl \
  $(VIEWS)/$(TOP)_$(call case_mode,$(1))_undriven.sdc $(VIEWS)/$(TOP)_undriven.sdc
	$$(call layout_script,flow/timing_view.tcl,$(BUILD),views/timing_$(1),MODE=$(call case_mode,$(1)) \
	  CORNER=$(call case_corner,$(1)) LIBRARY=$(call library_name,$(1)))
endef
$(foreach case,$(VIEW_CASES),$(eval $(call liberty_view,$(case))))

$(VIEWS)/$(TOP)_%.spef: $(BUILD)/final_%.spef
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(TOP).v: $(BUILD)/final.odb
	@mkdir -p $(VIEWS)
	cp $(BUILD)/final.v $@

$(VIEWS)/$(TOP).gds: $(BUILD)/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/sb_pin_order.csv: $(BUILD)/final.odb
	@mkdir -p $(VIEWS)
	cp $(BUILD)/sb_pin_order.csv $@

# The flow's constraints source the sign-off command's own Tcl library and place the port budgets
# at a register's clock arrival, which the chip's timer can't read. Each mode is
# timed on the final layout at one corner and written out again as plain SDC,
# every port delay a number against clk.
VIEW_TIMING := $(BUILD)/view_constraints
$(VIEW_SDC): $(VIEWS)/$(TOP)_%.sdc: $(foreach corner,$(CORNERS),$(BUILD)/final_$(corner).spef) flow/view_constraints.tcl \
  flow/plain_sdc.py scripts/port_table.tcl $(call MODE_SDC,shift) $(SDC)
	@mkdir -p $(VIEWS) $(VIEW_TIMING)
	$(call layout_script,flow/view_constraints.tcl,$(BUILD),view_constraints/$*,MODE=$(call case_mode,$*) CORNER=$(call case_corner,$*))
	python3 flow/plain_sdc.py --raw $(VIEW_TIMING)/$*.raw.sdc --reference $(VIEW_TIMING)/$*.reference.txt \
	  --ports $(VIEW_TIMING)/$*.ports.txt $(foreach file,$(call MODE_SDC,$(call case_mode,$*)) constraints/contrail_bht.sdc,--source $(file)) \
	  --mode $(call case_mode,$*) --corner $(call case_corner,$*) --output $@

# DELIVERED CONSTRAINTS CHECK
# Each delivered SDC is read in a fresh session on the delivered netlist and
# parasitics with the kit's Liberty. Worst setup and hold must match the flow's
# timing, and every port's slack the flow's session, within the tolerance in ns.
# A name that matches nothing fails too. The SDC with its clock left ideal in
# tests/cases must fail.
VIEW_SDC_TOLERANCE := 0.001
check_view_sdc = $(call layout_stage_script,flow/view_constraints_check.tcl,$(BUILD),view_constraints/$(2),MODE=$(call case_mode,$(1)) \
  CORNER=$(call case_corner,$(1)) VIEW_SDC=$(3) TABLE=$(VIEW_TIMING)/$(2).txt)
.PHONY: check-views check-view-constraints check-view-liberty
check-views: check-view-constraints check-view-liberty

check-view-constraints: $(VIEW_FILES) $(TIMING)
	$(foreach case,$(VIEW_CASES),$(call check_view_sdc,$(case),$(case).check,$(VIEWS)/$(TOP)_$(case).sdc);)
	python3 scripts/compare_view_constraints.py --build $(BUILD) --tolerance $(VIEW_SDC_TOLERANCE) $(VIEW_CASES)
	sed -f tests/cases/view_constraints_ideal_clock.sed $(VIEWS)/$(TOP)_func_slow.sdc > $(VIEW_TIMING)/case_ideal_clock.sdc
	$(call check_view_sdc,func_slow,case_ideal_clock,$(VIEW_TIMING)/case_ideal_clock.sdc)
	@if python3 scripts/compare_view_constraints.py --build $(BUILD) --tolerance $(VIEW_SDC_TOLERANCE) \
	  --delivered $(VIEW_TIMING)/case_ideal_clock.txt func_slow > $(VIEW_TIMING)/case_ideal_clock.compare.txt; then \
	  echo "tests/cases/view_constraints_ideal_clock.sed: not caught"; exit 1; \
	fi; echo "tests/cases/view_constraints_ideal_clock.sed: caught, $$(grep -m 1 '^FAIL' $(VIEW_TIMING)/case_ideal_clock.compare.txt)"

# LIBERTY VIEWS AGAINST THE FLAT BLOCK
# Setup and hold at every input and clock-to-output at every output, with the
# chip's clock edge at clk, from the delivered netlist and parasitics and from
# each view on a top of its own, one view a session. The flat block is held in
# the view's mode by case analysis, and the view must show the same ports
# untimed. The func views give no hold arc for rst_n, whose hold the
# constraints set false. Each view changed by a sed script in tests/cases must
# fail: one arc changed, or a shift view without the arcs of scan_en.
LIBERTY_TOLERANCE := 0.005
LIBERTY_CHECK := $(BUILD)/view_liberty
LIBERTY_EXEMPT_func := --absent rst_n:hold --untimed scan_en --untimed scan_mode
LIBERTY_EXEMPT_shift := --untimed scan_mode --untimed rst_n
LIBERTY_CASES := tests/cases/view_liberty_arc.sed=func_slow tests/cases/view_liberty_shift_arc.sed=shift_fast \
  tests/cases/view_liberty_shift_scan_enable.sed=shift_slow
# $(1) views by mode and corner, all of one mode, $(2) more options
compare_liberty = python3 scripts/compare_liberty_views.py --folder $(LIBERTY_CHECK) --tolerance $(LIBERTY_TOLERANCE) \
  $(LIBERTY_EXEMPT_$(call case_mode,$(firstword $(1)))) $(2) $(1)
# $(1) mode and corner, $(2) table name, $(3) flat or view, $(4) derate 1 or 0, $(5) view
port_timing = $(call layout_script,scripts/liberty_port_timing.tcl,$(BUILD),view_liberty/$(2),MODE=$(call case_mode,$(1)) \
  CORNER=$(call case_corner,$(1)) SIDE=$(3) DERATE=$(4) VIEW_LIBERTY=$(5) WRAPPER=$(LIBERTY_CHECK)/chip.v TABLE=$(LIBERTY_CHECK)/$(2).txt)

# $(1) sed script in tests/cases, $(2) mode and corner of the view it changes
define liberty_case
sed -f $(1) $(VIEWS)/$(call library_name,$(2)).lib > $(LIBERTY_CHECK)/$(basename $(notdir $(1))).lib
@if cmp -s $(VIEWS)/$(call library_name,$(2)).lib $(LIBERTY_CHECK)/$(basename $(notdir $(1))).lib; then \
  echo "$(1): changes nothing"; exit 1; \
fi
$(call port_timing,$(2),$(basename $(notdir $(1))),view,1,$(LIBERTY_CHECK)/$(basename $(notdir $(1))).lib)
@if $(call compare_liberty,$(2),--view $(2)=$(LIBERTY_CHECK)/$(basename $(notdir $(1))).txt) \
  > $(LIBERTY_CHECK)/$(basename $(notdir $(1))).compare.txt; then \
  echo "$(1): not caught"; exit 1; \
fi; echo "$(1): caught, $$(grep -m 1 '^FAIL' $(LIBERTY_CHECK)/$(basename $(notdir $(1))).compare.txt)"

endef

check-view-liberty: $(VIEW_FILES) scripts/liberty_port_timing.tcl scripts/port_table.tcl scripts/compare_liberty_views.py
	@mkdir -p $(LIBERTY_CHECK)
	python3 scripts/view_wrapper.py $(VIEWS)/$(TOP).v --module $(TOP) --top $(TOP)_chip --output $(LIBERTY_CHECK)/chip.v
	$(foreach case,$(VIEW_CASES),$(call port_timing,$(case),$(case)_flat,flat,1,none); \
	  $(call port_timing,$(case),$(case)_view,view,1,$(VIEWS)/$(call library_name,$(case)).lib); \
	  $(call port_timing,$(case),$(case)_view_as_written,view,0,$(VIEWS)/$(call library_name,$(case)).lib);)
	@status=0; $(foreach mode,$(MODES),$(call compare_liberty,$(filter $(mode)_%,$(VIEW_CASES))) || status=1; echo;) exit $$status
	$(foreach entry,$(LIBERTY_CASES),$(call liberty_case,$(firstword $(subst =, ,$(entry))),$(lastword $(subst =, ,$(entry)))))

# CHECKS
# the placed netlist in CI, the final one with EQUIVALENCE_STAGE=final in make signoff
EQUIVALENCE_STAGE ?= placed
equivalence: $(BUILD)/$(EQUIVALENCE_STAGE).odb
	$(call equivalence,$(shell realpath -m $(BUILD))/equivalence_$(EQUIVALENCE_STAGE),$(TOP),$(abspath $(RTL)),$(LIBERTY),$(BUILD)/$(EQUIVALENCE_STAGE).v,$(BUILD)/stages,$(abspath $(INCLUDE)))

early: $(BUILD)/placed.odb
	$(call early,$(SIGNOFF_CONFIG),$(BUILD)/placed.def)

# each bad input in tests/cases must fail the check named in its file name:
# a .start.sed script edits the DEF right after the floorplan, another .sed
# script the placed DEF, and a .tcl file overrides the flow settings. A
# derivative's own cases stand in tests/cases/CONFIG, for the rules of its
# arrangement; a check that it shares with contrail_bht keeps the bad input
# that contrail_bht's check runs.
FLOORPLAN_SETTINGS := --settings flow/settings.tcl $(foreach file,$(CONFIG_SETTINGS),--settings $(file))
FLOORPLAN_CASES := $(if $(CONFIG_SETTINGS),tests/cases/$(CONFIG),tests/cases)
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py $(foreach lef,$(LEF),--lef $(lef)) \
  --pins-reference tests/cases/release_2_0_pins.csv
check-floorplan: $(BUILD)/placed.odb
	@$(CHECK_FLOORPLAN) $(FLOORPLAN_SETTINGS) --floorplan $(BUILD)/floorplan.def --placed $(BUILD)/placed.def \
	  > $(BUILD)/floorplan_check.txt; status=$$?; cat $(BUILD)/floorplan_check.txt; exit $$status
	@for name in $$(sed -n 's/^PASS \([a-z_]*\):.*/\1/p' $(BUILD)/floorplan_check.txt); do \
	  [ -n "$$(ls $(FLOORPLAN_CASES)/floorplan_$$name.* tests/cases/floorplan_$$name.* 2>/dev/null)" ] \
	    || { echo "the $$name check has no bad input in $(FLOORPLAN_CASES)"; exit 1; }; \
	done
	@for case in $(FLOORPLAN_CASES)/floorplan_*; do \
	  check=$$(basename $$case | sed 's/^floorplan_//; s/\..*$$//'); \
	  case $$case in \
	  *.start.sed) \
	    sed -f $$case $(BUILD)/floorplan.def > $(BUILD)/case_start.def; \
	    $(CHECK_FLOORPLAN) $(FLOORPLAN_SETTINGS) --floorplan $(BUILD)/case_start.def --placed $(BUILD)/placed.def > $(BUILD)/case.txt;; \
	  *.sed) \
	    sed -f $$case $(BUILD)/placed.def > $(BUILD)/case.def; \
	    $(CHECK_FLOORPLAN) $(FLOORPLAN_SETTINGS) --floorplan $(BUILD)/floorplan.def --placed $(BUILD)/case.def > $(BUILD)/case.txt;; \
	  *.tcl) \
	    $(CHECK_FLOORPLAN) $(FLOORPLAN_SETTINGS) --settings $$case --floorplan $(BUILD)/floorplan.def --placed $(BUILD)/placed.def > $(BUILD)/case.txt;; \
	  *) echo "$$case: no kind of bad input"; exit 1;; \
	  esac; \
	  status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q "^FAIL $$check:" $(BUILD)/case.txt; then \
	    echo "$$case: not caught by the $$check check (exit $$status)"; exit 1; \
	  fi; \
	  echo "$$case: caught, $$(grep "^FAIL $$check:" $(BUILD)/case.txt)"; \
	done

# TEST ENABLE OF THE CLOCK GATES
# every clock gate's SCE comes from scan_en through buffers and inverter pairs,
# in the placed netlist or, with TEST_ENABLE_STAGE=final, the final one; the
# copy with one SCE moved by the sed script in tests/cases must fail
TEST_ENABLE_STAGE ?= placed
TEST_ENABLE_CASE := tests/cases/test_enable_scan_mode.sed
check-test-enable: $(BUILD)/$(TEST_ENABLE_STAGE).odb
	python3 scripts/check_test_enable.py $(BUILD)/$(TEST_ENABLE_STAGE).v
	sed -f $(TEST_ENABLE_CASE) $(BUILD)/$(TEST_ENABLE_STAGE).v > $(BUILD)/case_test_enable.v
	@if cmp -s $(BUILD)/$(TEST_ENABLE_STAGE).v $(BUILD)/case_test_enable.v; then \
	  echo "$(TEST_ENABLE_CASE): changes nothing"; exit 1; \
	fi
	@python3 scripts/check_test_enable.py $(BUILD)/case_test_enable.v > $(BUILD)/case_test_enable.txt; \
	status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL test enable: ' $(BUILD)/case_test_enable.txt; then \
	  echo "$(TEST_ENABLE_CASE): not caught (exit $$status)"; exit 1; \
	fi; echo "$(TEST_ENABLE_CASE): caught, $$(head -n 1 $(BUILD)/case_test_enable.txt)"

# the five worst setup paths of func at the slow corner and hold paths at the
# fast one, as tables for the run records; the cut report in tests/cases must fail
PATH_REPORTS := "setup, func, slow=$(BUILD)/timing/func_slow.paths_setup.rpt" "hold, func, fast=$(BUILD)/timing/func_fast.paths_hold.rpt"
paths: $(BUILD)/timing/func_slow.txt $(BUILD)/timing/func_fast.txt
	python3 scripts/path_table.py $(PATH_REPORTS) > $(BUILD)/paths.rst
	@cat $(BUILD)/paths.rst
	@if python3 scripts/path_table.py "cut=tests/cases/path_table_truncated.rpt" > $(BUILD)/case_paths.txt; then \
	  echo "tests/cases/path_table_truncated.rpt: not caught"; exit 1; \
	fi; echo "tests/cases/path_table_truncated.rpt: caught, $$(tail -n 1 $(BUILD)/case_paths.txt)"

# RELEASE 1.2 AT THE NEW CLOCK
# Release 1.2's layout, rebuilt from its commit with its own scripts (which
# rebuild release 1.1 from commit 7c2382f first), timed by the present
# constraints and timing script, and its setup endpoints sorted by path class.
# The checkout's history must hold both commits.
RELEASE_1_2_COMMIT := db0061f
RELEASE_1_2 := build/release_1_2
RELEASE_1_2_FLOW := $(RELEASE_1_2)/build/flow
.PHONY: baseline-classes
$(RELEASE_1_2_FLOW)/final_slow.spef:
	rm -rf $(RELEASE_1_2)
	mkdir -p $(RELEASE_1_2)
	git archive $(RELEASE_1_2_COMMIT) | tar -x -C $(RELEASE_1_2)
	GIT_DIR=$(abspath .git) $(MAKE) -C $(RELEASE_1_2) BUILD=build/flow DESIGN=design.json gds build/flow/final_slow.spef build/flow/final_fast.spef

baseline-classes: $(RELEASE_1_2_FLOW)/final_slow.spef flow/timing.tcl scripts/path_classes.py $(SDC)
	@mkdir -p $(RELEASE_1_2_FLOW)/timing
	$(foreach corner,$(CORNERS),$(call layout_script,flow/timing.tcl,$(RELEASE_1_2_FLOW),timing/func_$(corner),MODE=func CORNER=$(corner));)
	python3 scripts/path_classes.py "release 1.2 at $(PERIOD) ns=$(RELEASE_1_2_FLOW)/timing/func_slow.endpoints.csv"
	@cat $(RELEASE_1_2_FLOW)/timing/func_slow.txt

# SRAM CLOCK WIRES
# Every SRAM clock pin of the final DEF must take its clock from a buffer fed
# from clk through buffers alone, over at most 300 um of routed wire from that
# buffer. Release 3.0's layout, rebuilt from its commit, must fail on its
# predictor pair's clock wires round the stack, and the final DEF with the
# state RAM's clock pin moved onto a clock gate's output by the sed script in
# tests/cases must fail on its driver. The checkout's history must hold the
# commit. A derivative takes its own sed script from tests/cases/CONFIG, for
# its macro names, and has no release 3.0 layout, whose macros it lacks.
RELEASE_3_0_COMMIT := adc7723
RELEASE_3_0 := build/release_3_0
RELEASE_3_0_FLOW := $(RELEASE_3_0)/build/flow
SRAM_CLOCK_WIRE := 300
SRAM_CLOCK_CASE := $(firstword $(wildcard tests/cases/$(CONFIG)/sram_clocks_gated.sed) tests/cases/sram_clocks_gated.sed)
SRAM_CLOCK_RELEASE_3_0 := $(if $(CONFIG_SETTINGS),,$(RELEASE_3_0_FLOW)/final.def)
CHECK_SRAM_CLOCKS = python3 scripts/check_sram_clocks.py --lef $(PLATFORM)/lef/sg13g2_tech.lef $(foreach lef,$(LEF),--lef $(lef)) \
  --clock clk --limit $(SRAM_CLOCK_WIRE)

$(RELEASE_3_0_FLOW)/final.def:
	rm -rf $(RELEASE_3_0)
	mkdir -p $(RELEASE_3_0)
	git archive $(RELEASE_3_0_COMMIT) | tar -x -C $(RELEASE_3_0)
	$(MAKE) -C $(RELEASE_3_0) BUILD=build/flow DESIGN=design.json build/flow/final.odb

$(BUILD)/final.def: $(BUILD)/final.odb ;

check-sram-clocks: $(BUILD)/final.def $(SRAM_CLOCK_RELEASE_3_0) scripts/check_sram_clocks.py
	@$(CHECK_SRAM_CLOCKS) $(BUILD)/final.def > $(BUILD)/sram_clocks.txt; status=$$?; cat $(BUILD)/sram_clocks.txt; exit $$status
	@if [ -z "$(SRAM_CLOCK_RELEASE_3_0)" ]; then echo "release 3.0's layout: not a case of $(CONFIG)"; \
	elif $(CHECK_SRAM_CLOCKS) $(RELEASE_3_0_FLOW)/final.def > $(BUILD)/case_sram_clocks_3_0.txt \
	  || ! grep -q '^FAIL sram clocks: .* over $(SRAM_CLOCK_WIRE) um$$' $(BUILD)/case_sram_clocks_3_0.txt; then \
	  echo "release 3.0, $(RELEASE_3_0_FLOW)/final.def: not caught"; cat $(BUILD)/case_sram_clocks_3_0.txt; exit 1; \
	else grep '^FAIL' $(BUILD)/case_sram_clocks_3_0.txt | sed 's/^/release 3.0: caught, /'; fi
	sed -f $(SRAM_CLOCK_CASE) $(BUILD)/final.def > $(BUILD)/case_sram_clocks.def
	@if cmp -s $(BUILD)/final.def $(BUILD)/case_sram_clocks.def; then \
	  echo "$(SRAM_CLOCK_CASE): changes nothing"; exit 1; \
	fi
	@if $(CHECK_SRAM_CLOCKS) $(BUILD)/case_sram_clocks.def > $(BUILD)/case_sram_clocks.txt \
	  || ! grep -q '^FAIL sram clocks: .* not a clock buffer' $(BUILD)/case_sram_clocks.txt; then \
	  echo "$(SRAM_CLOCK_CASE): not caught"; exit 1; \
	fi; echo "$(SRAM_CLOCK_CASE): caught, $$(grep -m 1 'not a clock buffer' $(BUILD)/case_sram_clocks.txt)"

# each bad input in tests/cases must fail the timing summary on its figure:
# the NCO loop's setup in timing_nco, removal in capture mode in timing_capture,
# clock tree pins over the clock slew limit in timing_clock_slew, pins over the
# data limit in timing_data_slew, a clock slew over the limit that no pin
# count shows in timing_slew_count, SRAM inputs over their limit in
# timing_macro_slew, and an SRAM clock pin missing from one mode and corner
# in timing_macro_clock_pin, a two-cycle exception that misses a capture
# register in timing_two_cycle, and one that reaches another endpoint in
# timing_two_cycle_outside
TIMING_CASES := timing_nco=nco_loop_setup_slack_ns timing_nco_hold=nco_loop_hold_slack_ns timing_capture=removal_wns_ns \
  timing_capture_setup=setup_wns_ns timing_capture_hold=hold_wns_ns timing_capture_recovery=recovery_wns_ns timing_clock_slew=clock_slew_over \
  timing_data_slew=data_slew_over timing_slew_count=clock_slew_over timing_macro_slew=macro_slew_over \
  timing_macro_clock_pin=macro_clock_pin timing_two_cycle=two_cycle_setup_endpoints timing_two_cycle_outside=two_cycle_outside
check-timing-cases:
	@mkdir -p $(BUILD)
	@for entry in $(TIMING_CASES); do \
	  case=tests/cases/$${entry%%=*}; figure=$${entry#*=}; \
	  if python3 scripts/timing_summary.py $$case > $(BUILD)/case_timing.txt \
	    || ! grep -q "^FAIL $$figure " $(BUILD)/case_timing.txt; then \
	    echo "$$case: not caught on $$figure"; exit 1; \
	  fi; \
	  echo "$$case: caught, $$(grep "^FAIL $$figure " $(BUILD)/case_timing.txt)"; \
	done

# RELEASE TARGETS
# clock skew and power by sign-off, logic cells at synthesis, the global
# route's overflow and the die area against their targets; a miss listed in
# signoff/pending is open, not failed. Each bad input in tests/cases, named
# targets_FIGURE, replaces one input and must fail that figure, with no
# pending row to hold it open: a .sed script
# edits the sign-off report, and a .outline, .synth or .route file stands for
# the outline report, the synthesis counts or the global route's figure. A
# derivative's own case of the same name in tests/cases/CONFIG replaces it.
SIGNOFF_REPORT ?= $(SIGNOFF_DIR)/report.json
release_targets = python3 scripts/release_targets.py --signoff-report $(1) --outline $(2) --synth-counts $(3) \
  --route-overflow $(4) --block $(CONFIG) $(5)
$(BUILD)/route_overflow.txt: $(BUILD)/global_route.odb
	$(call route_overflow,$(BUILD)/global_route.log,$@)
# a last route that is incremental over an overflow gives no count, and run
# 38's log excerpt must fail so
ROUTE_OVERFLOW_CASE := tools/excerpts/global_route_incremental.txt
.PHONY: check-targets
check-targets: $(BUILD)/route_overflow.txt
	@$(call release_targets,$(SIGNOFF_REPORT),$(BUILD)/outline.txt,$(BUILD)/synth_counts.txt,$<) \
	  > $(BUILD)/targets.txt; status=$$?; cat $(BUILD)/targets.txt; exit $$status
	@for case in tests/cases/targets_*; do \
	  if [ -n "$(CONFIG_CASES)" ] && [ -e $(CONFIG_CASES)/$$(basename $$case) ]; then case=$(CONFIG_CASES)/$$(basename $$case); fi; \
	  figure=$$(basename $$case | sed 's/^targets_//; s/\..*$$//'); \
	  report=$(SIGNOFF_REPORT); outline=$(BUILD)/outline.txt; synth=$(BUILD)/synth_counts.txt; route=$<; \
	  case $$case in \
	  *.sed) sed -f $$case $(SIGNOFF_REPORT) > $(BUILD)/case_targets_report.json; report=$(BUILD)/case_targets_report.json;; \
	  *.outline) outline=$$case;; \
	  *.synth) synth=$$case;; \
	  *.route) route=$$case;; \
	  *) echo "$$case: no kind of bad input"; exit 1;; \
	  esac; \
	  if $(call release_targets,$$report,$$outline,$$synth,$$route,--pending /dev/null) > $(BUILD)/case_targets.txt \
	    || ! grep -q "^FAIL $$figure:" $(BUILD)/case_targets.txt; then \
	    echo "$$case: not caught on $$figure"; exit 1; \
	  fi; \
	  echo "$$case: caught, $$(grep -m 1 "^FAIL $$figure:" $(BUILD)/case_targets.txt)"; \
	done
	@for name in $$(sed -n 's/^PASS \([a-z_]*\):.*/\1/p' $(BUILD)/targets.txt); do \
	  ls tests/cases/targets_$$name.* > /dev/null 2>&1 || { echo "the $$name target has no bad input in tests/cases"; exit 1; }; \
	done
	@if python3 tools/route_overflow.py $(ROUTE_OVERFLOW_CASE) > $(BUILD)/case_route_overflow.txt 2>&1 \
	  || ! grep -q 'incremental over an overflow' $(BUILD)/case_route_overflow.txt; then \
	  echo "$(ROUTE_OVERFLOW_CASE): not caught, $$(cat $(BUILD)/case_route_overflow.txt)"; exit 1; \
	fi; echo "$(ROUTE_OVERFLOW_CASE): caught, $$(cat $(BUILD)/case_route_overflow.txt)"

# TopMetal2 spacing (TM2.bR) with the chip's supply pairs drawn over the final
# GDS; the bad pair geometry in tests/cases must fail
CHIP_STRAPS := --pitch 100 --first 50 --width 10 --gap 6
check-topmetal2: $(BUILD)/final.gds
	$(PYTHON_EXE) scripts/check_topmetal2.py $(CHIP_STRAPS) $<
	@if $(PYTHON_EXE) scripts/check_topmetal2.py $(CHIP_STRAPS) $$(cat tests/cases/topmetal2_pairs.txt) $< > $(BUILD)/case_topmetal2.txt; then \
	  echo "tests/cases/topmetal2_pairs.txt: not caught"; exit 1; \
	fi; echo "tests/cases/topmetal2_pairs.txt: caught, $$(tail -n 1 $(BUILD)/case_topmetal2.txt)"

# the kit's antenna deck with each diode counted only from the layer that joins
# it, on the final GDS; the inverter with a long input wire in tests/cases must
# fail
ANTENNA_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
# KLayout takes a relative report path from the input file's folder
ANTENNA := $(abspath build/checks/antenna)
antenna-strict: $(BUILD)/final.gds
	@mkdir -p $(ANTENNA)
	python3 scripts/strict_antenna_deck.py $(ANTENNA_DECK) $(ANTENNA)/strict.drc
	rm -f $(ANTENNA)/final.lyrdb $(ANTENNA)/case.lyrdb
	klayout -b -r $(ANTENNA)/strict.drc -rd input=$(abspath $<) -rd topcell=$(TOP) -rd report=$(ANTENNA)/final.lyrdb > $(ANTENNA)/final.log 2>&1
	$(PYTHON_EXE) scripts/antenna_markers.py $(ANTENNA)/final.lyrdb
	$(PYTHON_EXE) tests/cases/antenna_long_wire.py $(PLATFORM)/gds/sg13g2_stdcell.gds $(ANTENNA)/case.gds
	klayout -b -r $(ANTENNA)/strict.drc -rd input=$(ANTENNA)/case.gds -rd topcell=antenna_case -rd report=$(ANTENNA)/case.lyrdb > $(ANTENNA)/case.log 2>&1
	@if $(PYTHON_EXE) scripts/antenna_markers.py $(ANTENNA)/case.lyrdb > $(ANTENNA)/case.txt \
	  || ! grep -q '^FAIL antenna: [0-9]* markers' $(ANTENNA)/case.txt; then \
	  echo "tests/cases/antenna_long_wire.py: not caught, $$(cat $(ANTENNA)/case.txt)"; exit 1; \
	fi; echo "tests/cases/antenna_long_wire.py: caught, $$(cat $(ANTENNA)/case.txt)"

# the kit's density deck on the final GDS and, as the bad input, on the GDS
# before fill, side by side; TopMetal2 is the chip's layer and carries nothing
# of the block's, so its figure and its global rule are listed, not judged
DENSITY_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/density.drc
DENSITY := $(abspath build/checks/density)
DENSITY_CHIP := --chip-layer TopMetal2 --chip-rule TM2.c --chip-rule Slt.i_TM2
density: $(BUILD)/final.gds
	@mkdir -p $(DENSITY)
	rm -f $(DENSITY)/final.lyrdb $(DENSITY)/case.lyrdb
	klayout -b -r $(DENSITY_DECK) -rd input=$(abspath $<) -rd topcell=$(TOP) -rd report=$(DENSITY)/final.lyrdb \
	  -rd threads=4 > $(DENSITY)/final.log 2>&1 & \
	klayout -b -r $(DENSITY_DECK) -rd input=$(abspath $(BUILD)/merged.gds) -rd topcell=$(TOP) -rd report=$(DENSITY)/case.lyrdb \
	  -rd threads=4 > $(DENSITY)/case.log 2>&1 & \
	wait
	python3 scripts/density_report.py $(DENSITY)/final.log $(DENSITY)/final.lyrdb $(DENSITY_CHIP)
	@if python3 scripts/density_report.py $(DENSITY)/case.log $(DENSITY)/case.lyrdb $(DENSITY_CHIP) > $(DENSITY)/case.txt; then \
	  echo "$(BUILD)/merged.gds, before fill: not caught"; exit 1; \
	fi; echo "$(BUILD)/merged.gds, before fill: caught, $$(tail -n 1 $(DENSITY)/case.txt | cut -c 1-120)"

# the [power] sources at the end of the sign-off configuration, where the
# chip's pairs cross the block's TopMetal1 straps
power-sources: $(BUILD)/final.odb
	sed -i '/^\[power\]/,$$d' $(SIGNOFF_CONFIG)
	python3 scripts/power_sources.py $(CHIP_STRAPS) $(BUILD)/final.def >> $(SIGNOFF_CONFIG)

picture: $(BUILD)/final.gds
	@mkdir -p $(RUNS)
	$(call picture,$<,$(BUILD)/picture.png,$(RUNS)/$(TOP).png)
	@size=$$(stat -c %s $(RUNS)/$(TOP).png); \
	if [ $$size -ge 204800 ]; then echo "picture of $$size bytes is over 200 KB"; exit 1; fi

# NETLIST FINGERPRINT
# The synthesized netlist's cell counts by type and a structural hash of its
# connectivity that reads no net name and no instance name that the
# synthesizer invents (scripts/netlist_fingerprint.py), against release 4.1's
# in tests/netlist/contrail_bht.fingerprint; any difference fails, and the
# changed cell counts are printed. The md5 of the netlist is shown, not
# compared. The same netlist with every invented name renumbered by
# tests/netlist/renumbered.sed must pass, and each tests/cases/fingerprint_*.sed
# copy must fail on what its name says: fingerprint_cell on cell counts,
# fingerprint_structure on the structure.
FINGERPRINT := tests/netlist/contrail_bht.fingerprint
FINGERPRINT_CHECK := $(CHECKS)/fingerprint
netlist_fingerprint = python3 scripts/netlist_fingerprint.py $(1) --reference $(FINGERPRINT)
.PHONY: check-fingerprint
check-fingerprint: $(BUILD)/synth.v
	@mkdir -p $(FINGERPRINT_CHECK)
	@$(call netlist_fingerprint,$(BUILD)/synth.v) --output $(FINGERPRINT_CHECK)/synth.fingerprint > $(FINGERPRINT_CHECK)/synth.txt; \
	status=$$?; cat $(FINGERPRINT_CHECK)/synth.txt; exit $$status
	@sed -f tests/netlist/renumbered.sed $(BUILD)/synth.v > $(FINGERPRINT_CHECK)/renumbered.v
	@if cmp -s $(BUILD)/synth.v $(FINGERPRINT_CHECK)/renumbered.v; then echo "tests/netlist/renumbered.sed: changes nothing"; exit 1; fi
	@$(call netlist_fingerprint,$(FINGERPRINT_CHECK)/renumbered.v) > $(FINGERPRINT_CHECK)/renumbered.txt \
	  || { cat $(FINGERPRINT_CHECK)/renumbered.txt; echo "tests/netlist/renumbered.sed: the renumbered netlist fails"; exit 1; }; \
	echo "tests/netlist/renumbered.sed: passes, $$(tail -n 1 $(FINGERPRINT_CHECK)/renumbered.txt | sed 's/^PASS fingerprint: //; s/ equal .*//')"
	@for case in tests/cases/fingerprint_*.sed; do \
	  if [ ! -e "$$case" ]; then echo "check-fingerprint: no case in tests/cases"; exit 1; fi; \
	  fault=$$(basename $$case .sed); fault=$${fault#fingerprint_}; \
	  copy=$(FINGERPRINT_CHECK)/$$(basename $$case .sed); \
	  sed -f $$case $(BUILD)/synth.v > $$copy.v; \
	  if cmp -s $(BUILD)/synth.v $$copy.v; then echo "$$case: changes nothing"; exit 1; fi; \
	  $(call netlist_fingerprint,$$copy.v) > $$copy.txt; status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q "^FAIL fingerprint: $$fault " $$copy.txt; then \
	    echo "$$case: not caught on $$fault (exit $$status), $$(tail -n 1 $$copy.txt)"; exit 1; \
	  fi; \
	  echo "$$case: caught, $$(grep '^FAIL fingerprint: ' $$copy.txt | sed '$$d; s/^FAIL fingerprint: //' | paste -s -d ';' | sed 's/;/; /g')"; \
	done

# LOCKSTEP
# The working tree's RTL beside release 3.1's (commit 0ca3839) under the
# design's own bench, on every run of its list, with every output port
# compared at every clock edge after the first reset (tools/checks.mk); each
# planted difference in tests/cases must fail it. Both need release 3.1's
# commit in the history. They held release 4.0's contrail_bht to release 3.1
# and pass at commit 617ac78; release 4.1 changes contrail_bht's function, so
# neither make signoff nor make ci runs them, nor the three release 3.1
# checks below.
.PHONY: lockstep lockstep-bad
lockstep:
	@$(call lockstep,$(BENCH_PLUSARGS))

lockstep-bad:
	@$(call lockstep_cases)

# RELEASE 3.1
# Release 3.1's tree, from git archive of commit 0ca3839, synthesized by its
# own make synth with the stages, and taken on to its final GDS by its own
# make; the checkout's history must hold the commit.
RELEASE_3_1_COMMIT := 0ca3839
RELEASE_3_1 := build/release_3_1
RELEASE_3_1_FLOW := $(RELEASE_3_1)/build/flow
$(RELEASE_3_1_FLOW)/synth.v:
	@git cat-file -e $(RELEASE_3_1_COMMIT)^{commit} 2>/dev/null || { \
	  echo "release 3.1: commit $(RELEASE_3_1_COMMIT) is not in this clone's history; fetch the whole history and run again"; exit 1; }
	rm -rf $(RELEASE_3_1)
	mkdir -p $(RELEASE_3_1)
	git archive $(RELEASE_3_1_COMMIT) | tar -x -C $(RELEASE_3_1)
	SYNTH_THREADS=4 $(MAKE) -C $(RELEASE_3_1) BUILD=build/flow DESIGN=design.json build/flow/synth.v

$(RELEASE_3_1_FLOW)/final.gds: $(RELEASE_3_1_FLOW)/synth.v
	SYNTH_THREADS=4 $(MAKE) -C $(RELEASE_3_1) BUILD=build/flow DESIGN=design.json build/flow/final.gds

$(RELEASE_3_1_FLOW)/final.def: $(RELEASE_3_1_FLOW)/final.gds ;

# EQUIVALENCE WITH RELEASE 3.1
# the equivalence checker proves release 3.1's synthesized netlist equal to the working tree's
# RTL as reference, with the job of the placed netlist's check (tools/tools.mk:
# scan_out off both, scan_en and scan_mode held low, the netlist's synthesis
# stages as hints); only exit 0 passes. With the working tree's RTL changed by
# one lockstep patch as reference, the equivalence checker must end in exit 1, not
# equivalent. Not in make ci, since it needs the history.
# Release 3.1's four single-port macros take the names that the wrapper's
# generate branch gives them now (u_state_ram.g_256.u_macro), so that the
# checker pairs every macro by name; the map must meet exactly four.
EQUIVALENCE_3_1 := $(shell realpath -m $(CHECKS))/equivalence_3_1
EQUIVALENCE_3_1_CASE := tests/cases/lockstep_first_sample_lsb.patch
EQUIVALENCE_3_1_NETLIST := $(EQUIVALENCE_3_1)/release_3_1_synth.v
.PHONY: equivalence-3-1
equivalence-3-1: $(RELEASE_3_1_FLOW)/synth.v
	@mkdir -p $(EQUIVALENCE_3_1)
	sed -E 's/^(  RM_IHPSG13_1P_256x64_c2_bm_bist \\u_[a-z_]+_ram)\.u_macro /\1.g_256.u_macro /' $< > $(EQUIVALENCE_3_1_NETLIST)
	@[ "$$(grep -c '^  RM_IHPSG13_1P_256x64_c2_bm_bist .*\.g_256\.u_macro ' $(EQUIVALENCE_3_1_NETLIST))" -eq 4 ] \
	  || { echo "equivalence-3-1: FAIL, the macro name map does not meet exactly four macros"; exit 1; }
	$(call equivalence,$(EQUIVALENCE_3_1)/rtl,$(TOP),$(abspath $(RTL)),$(LIBERTY),$(EQUIVALENCE_3_1_NETLIST),$(RELEASE_3_1_FLOW)/stages,$(abspath $(INCLUDE)))
	$(call equivalence_case,$(EQUIVALENCE_3_1)/case,$(EQUIVALENCE_3_1_CASE),$(EQUIVALENCE_3_1_NETLIST),$(RELEASE_3_1_FLOW)/stages)

# RELEASE 3.1'S BENCH
# Release 3.1's bench, model and design.json (git archive of commit 0ca3839)
# run unchanged, every run of that design.json's list, on the working tree's
# RTL in Verilator as the sign-off command's bench runs, and on the final
# netlist with the kit's cell models (tools/checks.mk); each must end in BENCH
# PASS. Each tests/cases/release_bench_*.patch copy of the RTL must fail the
# run that its "Test:" line names. Not in make ci: it needs the history and
# the final netlist.
.PHONY: release-3-1-bench
release-3-1-bench: $(BUILD)/final.odb
	@$(call release_bench,$(BUILD)/final.v)
	@$(call release_bench_cases)

# RELEASE 3.1'S LAYOUT
# Release 3.1's final GDS and DEF, built in its own tree, against the working
# tree's. Every layer's XOR must be empty, with the same layers, texts and top
# cell in both, and the final DEFs must be equal line for line once the four
# single-port macros lose the wrapper's generate branch from their names. The
# copy of the working GDS with one TopMetal1 strap moved by the script in
# tests/cases must fail on that layer, and the DEF with one cell flipped by the
# sed script there on that cell's line. Not in make ci, since it needs the
# history. The bad inputs run when the comparison fails too.
RELEASE_3_1_LAYOUT := $(CHECKS)/release_3_1_layout
RELEASE_3_1_NAMES := .g_256.u_macro=.u_macro
RELEASE_3_1_MACROS := 4
LAYOUT_CASE := tests/cases/release_layout_moved_strap.py
LAYOUT_DEF_CASE := tests/cases/release_layout_flipped_cell.sed
compare_gds = $(PYTHON_EXE) scripts/compare_gds.py --layers $(PLATFORM)/sg13g2.lyp --threads 4 \
  "release 3.1=$(RELEASE_3_1_FLOW)/final.gds" "$(1)"
compare_def = python3 scripts/compare_def.py --map $(RELEASE_3_1_NAMES) --mapped $(RELEASE_3_1_MACROS) $(RELEASE_3_1_FLOW)/final.def $(1)
.PHONY: check-release-3-1-layout
check-release-3-1-layout: $(RELEASE_3_1_FLOW)/final.def $(BUILD)/final.gds $(BUILD)/final.def scripts/compare_gds.py scripts/compare_def.py
	@[ "$(CONFIG)" = contrail_bht ] || { echo "check-release-3-1-layout: release 3.1's layout is contrail_bht's, not $(CONFIG)'s"; exit 1; }
	@mkdir -p $(RELEASE_3_1_LAYOUT)
	@rm -f $(RELEASE_3_1_LAYOUT)/status
	@status=0; \
	$(call compare_gds,working tree=$(BUILD)/final.gds) > $(RELEASE_3_1_LAYOUT)/gds.txt || status=1; \
	cat $(RELEASE_3_1_LAYOUT)/gds.txt; echo; \
	$(call compare_def,$(BUILD)/final.def) > $(RELEASE_3_1_LAYOUT)/def.txt || status=1; \
	cat $(RELEASE_3_1_LAYOUT)/def.txt; echo; echo $$status > $(RELEASE_3_1_LAYOUT)/status
	$(PYTHON_EXE) $(LAYOUT_CASE) $(BUILD)/final.gds $(RELEASE_3_1_LAYOUT)/case.gds
	@if $(call compare_gds,moved strap=$(RELEASE_3_1_LAYOUT)/case.gds) > $(RELEASE_3_1_LAYOUT)/case_gds.txt \
	  || ! grep -q '^FAIL layout: TopMetal1[.a-z]* (126/0): the XOR holds [0-9]* polygon' $(RELEASE_3_1_LAYOUT)/case_gds.txt; then \
	  echo "$(LAYOUT_CASE): not caught, $$(tail -n 1 $(RELEASE_3_1_LAYOUT)/case_gds.txt)"; exit 1; \
	fi; echo "$(LAYOUT_CASE): caught, $$(grep -m 1 '^FAIL layout: TopMetal1' $(RELEASE_3_1_LAYOUT)/case_gds.txt)"
	sed -f $(LAYOUT_DEF_CASE) $(BUILD)/final.def > $(RELEASE_3_1_LAYOUT)/case.def
	@line=$$(cmp $(BUILD)/final.def $(RELEASE_3_1_LAYOUT)/case.def | sed -n 's/.*, line \([0-9]*\)$$/\1/p'); \
	if [ -z "$$line" ]; then echo "$(LAYOUT_DEF_CASE): changes nothing"; exit 1; fi; \
	if $(call compare_def,$(RELEASE_3_1_LAYOUT)/case.def) > $(RELEASE_3_1_LAYOUT)/case_def.txt \
	  || ! grep -q "^FAIL def: first difference at line $$line, under 'COMPONENTS " $(RELEASE_3_1_LAYOUT)/case_def.txt; then \
	  echo "$(LAYOUT_DEF_CASE): not caught, $$(tail -n 1 $(RELEASE_3_1_LAYOUT)/case_def.txt)"; exit 1; \
	fi; echo "$(LAYOUT_DEF_CASE): caught, $$(grep -m 1 '^FAIL def: first' $(RELEASE_3_1_LAYOUT)/case_def.txt)"
	@[ "$$(cat $(RELEASE_3_1_LAYOUT)/status)" = 0 ] || { echo "check-release-3-1-layout: FAIL, see $(RELEASE_3_1_LAYOUT)"; exit 1; }

# SIGN-OFF
# a clean rebuild to GDS, the sign-off command, then the flow's own figures
# (timing of the three modes at both corners, the clock tree and the slew
# limits, the NCO loop, the outline, power with fill, the worst paths), the
# views checks and the other own checks, with the netlist fingerprint and the
# derivative's bad inputs of the bound checkers and the bench; every part runs
# and any failure fails the whole
signoff:
	rm -rf build/*
	$(MAKE) all synth views
	@status=0; \
	$(call signoff_full,$(SIGNOFF_CONFIG)) || status=1; \
	$(MAKE) timing power-fill power-breakdown || status=1; \
	$(MAKE) paths setup-gap check-views || status=1; \
	$(MAKE) check-floorplan check-timing-cases check-sram-clocks check-targets check-topmetal2 antenna-strict check-fill density || status=1; \
	$(MAKE) xcheck xcheck-bad scan-check scan-check-bad SCAN_STAGE=final checker-cases bench-cases collision-cases mutant-proofs || status=1; \
	$(MAKE) CONFIG=$(DERIVATIVE) checker-cases bench-cases collision-cases || status=1; \
	$(MAKE) check-fingerprint || status=1; \
	$(MAKE) check-test-enable TEST_ENABLE_STAGE=final || status=1; \
	$(MAKE) equivalence EQUIVALENCE_STAGE=final || status=1; \
	$(MAKE) gate-latencies || status=1; \
	$(MAKE) signoff-derivative || status=1; \
	exit $$status

# The derivative after contrail_bht, never beside it: its GDS and views, the
# sign-off command on its own configuration, then its own timing, power,
# layout, release target, reset, scan and latency checks and the equivalence
# of its final netlist.
DERIVATIVE := contrail_bht_512
.PHONY: signoff-derivative
signoff-derivative:
	$(MAKE) CONFIG=$(DERIVATIVE) all synth views
	@status=0; \
	$(call signoff_full,signoff/$(DERIVATIVE).toml) || status=1; \
	$(MAKE) CONFIG=$(DERIVATIVE) timing power-fill power-breakdown paths || status=1; \
	$(MAKE) CONFIG=$(DERIVATIVE) check-views check-floorplan check-sram-clocks check-targets check-topmetal2 antenna-strict check-fill density || status=1; \
	$(MAKE) CONFIG=$(DERIVATIVE) xcheck xcheck-bad scan-check scan-check-bad SCAN_STAGE=final || status=1; \
	$(MAKE) CONFIG=$(DERIVATIVE) check-test-enable TEST_ENABLE_STAGE=final || status=1; \
	$(MAKE) CONFIG=$(DERIVATIVE) equivalence EQUIVALENCE_STAGE=final || status=1; \
	$(MAKE) CONFIG=$(DERIVATIVE) gate-latencies || status=1; \
	exit $$status

# pilot and pass-through latencies of the bench on the final netlist, read
# from the sign-off run's gate simulations; each bad case must fail its latency
GATE_LOGS ?= $(SIGNOFF_DIR)/gatesim/final
gate-latencies:
	python3 scripts/gate_latencies.py $(GATE_LOGS)
	@for entry in gate_latencies_pilot=pilot gate_latencies_passthrough=pass-through; do \
	  case=tests/cases/$${entry%%=*}; figure=$${entry#*=}; \
	  if python3 scripts/gate_latencies.py $$case > $(BUILD)/gate_latencies_case.txt \
	    || ! grep -q "^FAIL $$figure latency" $(BUILD)/gate_latencies_case.txt; then \
	    echo "$$case: not caught on the $$figure latency"; exit 1; \
	  fi; echo "$$case: caught, $$(grep -m 1 "^FAIL $$figure latency" $(BUILD)/gate_latencies_case.txt)"; \
	done

# MUTANT PROOFS
# A survivor of the mutant check that no port can show is proved here: each
# .sby job in tests/formal runs on a copy of the RTL and must pass, and each
# tests/cases/proof_*.patch copy must fail the job that its "Proof:" line
# names with a counterexample.
FORMAL := $(CHECKS)/formal

# $(1) job name, $(2) work folder; leaves the exit code in status
define formal_run
cp tests/formal/* $(2)/; \
(cd $(2) && sby -f $(1).sby > $(1).log 2>&1); \
status=$$?
endef

.PHONY: mutant-proofs
mutant-proofs:
	@mkdir -p $(FORMAL)
	@for job in tests/formal/*.sby; do \
	  name=$$(basename $$job .sby); \
	  work=$(FORMAL)/$$name; \
	  rm -rf $$work; mkdir -p $$work; \
	  cp -r --parents $(INCLUDE) $(RTL) $$work/; \
	  $(call formal_run,$$name,$$work); \
	  if [ $$status -ne 0 ] || ! grep -q 'DONE (PASS' $$work/$$name.log; then \
	    echo "$$job: not proved (exit $$status), see $$work/$$name.log"; exit 1; \
	  fi; echo "$$job: $$(grep -m 1 'summary: successful proof' $$work/$$name.log | sed 's/.*summary: //')"; \
	done
	@for case in tests/cases/proof_*.patch; do \
	  if [ ! -e "$$case" ]; then echo "mutant-proofs: no case in tests/cases"; exit 1; fi; \
	  name=$$(sed -n 's/^Proof: //p' $$case); \
	  work=$(FORMAL)/$$(basename $$case .patch); \
	  rm -rf $$work; mkdir -p $$work; \
	  cp -r --parents $(INCLUDE) $(RTL) $$work/; \
	  patch -s -p1 -d $$work < $$case || { echo "$$case: does not apply"; exit 1; }; \
	  $(call formal_run,$$name,$$work); \
	  if [ $$status -ne 0 ] && grep -q 'DONE (FAIL' $$work/$$name.log; then \
	    echo "$$case: caught, $$(grep -m 1 'failed assertion' $$work/$$name.log | sed 's/.*summary: *//')"; \
	  else \
	    echo "$$case: not caught (exit $$status, last line: $$(tail -n 1 $$work/$$name.log))"; exit 1; \
	  fi; \
	done

# CONTINUOUS INTEGRATION
# sources, bench, coverage and mutants of both configurations, the netlist
# fingerprint against release 4.1's, then the flow through placement and its
# checks, the reset and scan simulations, the bad inputs of the bound checkers
# and the bench in both configurations, the mutant proofs, and the derivative
# through placement with its floorplan, equivalence, test enable, early
# sign-off, reset and scan simulations; every part runs and any failure fails
# the whole
ci:
	@passed=0; failed=0; \
	count() { if [ $$1 -eq 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; }; \
	$(call signoff_groups,$(SIGNOFF_CONFIG),lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants); count $$?; \
	$(call signoff_groups,signoff/$(DERIVATIVE).toml,lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants); count $$?; \
	$(MAKE) check-fingerprint; count $$?; \
	$(MAKE) check-floorplan; count $$?; \
	$(MAKE) equivalence; count $$?; \
	$(MAKE) check-test-enable; count $$?; \
	$(MAKE) early; count $$?; \
	$(MAKE) xcheck xcheck-bad; count $$?; \
	$(MAKE) scan-check scan-check-bad; count $$?; \
	$(MAKE) checker-cases; count $$?; \
	$(MAKE) bench-cases collision-cases; count $$?; \
	$(MAKE) CONFIG=$(DERIVATIVE) checker-cases; count $$?; \
	$(MAKE) CONFIG=$(DERIVATIVE) bench-cases collision-cases; count $$?; \
	$(MAKE) mutant-proofs; count $$?; \
	$(MAKE) CONFIG=$(DERIVATIVE) check-floorplan; count $$?; \
	$(MAKE) CONFIG=$(DERIVATIVE) equivalence; count $$?; \
	$(MAKE) CONFIG=$(DERIVATIVE) check-test-enable; count $$?; \
	$(MAKE) CONFIG=$(DERIVATIVE) early; count $$?; \
	$(MAKE) CONFIG=$(DERIVATIVE) xcheck xcheck-bad; count $$?; \
	$(MAKE) CONFIG=$(DERIVATIVE) scan-check scan-check-bad; count $$?; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf $(BUILD)
