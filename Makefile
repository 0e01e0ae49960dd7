include tools/tools.mk

DESIGN ?= design.json
BUILD ?= build/flow
RUNS ?= runs
SIGNOFF_CONFIG ?= signoff/contrail_bht.toml

# KIT
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
LIBERTY := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach sram,$(SRAMS),$(SRAM_KIT)/lib/$(sram)_slow_1p08V_125C.lib)
LEF := $(PLATFORM)/lef/sg13g2_stdcell.lef $(foreach sram,$(SRAMS),$(SRAM_KIT)/lef/$(sram).lef)

# DESIGN
# top and sources come from the design description
design_field = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1]))[sys.argv[2]]; print(" ".join(value) if isinstance(value, list) else value)' $(DESIGN) $(1))
ifneq ($(wildcard $(DESIGN)),)
TOP := $(call design_field,top)
RTL := $(call design_field,files)
INCLUDE := $(call design_field,inc)
endif

SDC := constraints/contrail_bht_func.sdc constraints/contrail_bht.sdc
FLOW := flow/settings.tcl flow/libraries.tcl flow/queries.tcl

.PHONY: synth floorplan place equivalence early check-floorplan picture ci clean FORCE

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
$(eval $(call stage,macros,macros,$(BUILD)/floorplan.odb))
$(eval $(call stage,pins,pins,$(BUILD)/macros.odb))
$(eval $(call stage,scan,scan_swap,$(BUILD)/pins.odb))
$(eval $(call stage,pdn,pdn,$(BUILD)/scan.odb))
$(eval $(call stage,placed,place,$(BUILD)/pdn.odb))

# CHECKS
equivalence: $(BUILD)/placed.odb
	$(call equivalence,$(shell realpath -m $(BUILD))/equivalence,$(TOP),$(abspath $(RTL)),$(LIBERTY),$(BUILD)/placed.v,$(BUILD)/stages,$(abspath $(INCLUDE)))

early: $(BUILD)/placed.odb
	$(call early,$(SIGNOFF_CONFIG),$(BUILD)/placed.def)

# each bad input in tests/cases must fail the check named in its file name
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py $(foreach lef,$(LEF),--lef $(lef)) --floorplan $(BUILD)/floorplan.def
check-floorplan: $(BUILD)/placed.odb
	$(CHECK_FLOORPLAN) --settings flow/settings.tcl --placed $(BUILD)/placed.def
	@for case in tests/cases/floorplan_*; do \
	  check=$$(basename $$case | sed 's/^floorplan_//; s/\..*$$//'); \
	  if [ "$${case##*.}" = sed ]; then \
	    sed -f $$case $(BUILD)/placed.def > $(BUILD)/case.def; \
	    $(CHECK_FLOORPLAN) --settings flow/settings.tcl --placed $(BUILD)/case.def > $(BUILD)/case.txt; \
	  else \
	    $(CHECK_FLOORPLAN) --settings flow/settings.tcl --settings $$case --placed $(BUILD)/placed.def > $(BUILD)/case.txt; \
	  fi; \
	  status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q "^FAIL $$check:" $(BUILD)/case.txt; then \
	    echo "$$case: not caught by the $$check check (exit $$status)"; exit 1; \
	  fi; \
	  echo "$$case: caught, $$(grep "^FAIL $$check:" $(BUILD)/case.txt)"; \
	done

picture: $(BUILD)/placed.odb
	@mkdir -p $(RUNS)
	$(call picture,$(BUILD),$(RUNS)/contrail_bht_placed.png)
	@size=$$(stat -c %s $(RUNS)/contrail_bht_placed.png); \
	if [ $$size -ge 204800 ]; then echo "picture of $$size bytes is over 200 KB"; exit 1; fi

# CONTINUOUS INTEGRATION
# sources and bench, then the flow through placement and its checks; every
# part runs and any failure fails the whole
ci:
	@status=0; \
	$(call signoff_groups,$(SIGNOFF_CONFIG),lock$(comma)design$(comma)bench) || status=1; \
	$(MAKE) -k check-floorplan equivalence early || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)
