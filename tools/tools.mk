SYNTHESIS_TOOL ?= gatesyn
LAYOUT_TOOL ?= laypnr
SIMULATOR ?= poppy
EQUIVALENCE_TOOL ?= eqcheck
SIGNOFF_TOOL ?= signoff
VIEWER_GDS ?= klayout

# tail of a log after a failed step
failed = { tail -n 20 $(1); exit 1; }

# SYNTHESIS
# $(1) top, $(2) results folder, $(3) include folders, $(4) sources; the
# configuration's SRAMS and FUNC_SDC come from the Makefile
synthesize = SYNTH_MACROS='$(SRAMS)' SYNTH_SDC=$(FUNC_SDC) $(SYNTHESIS_TOOL) tools/synth.tcl $(1) $(2) '$(3)' $(4) > $(2)/synth.log 2>&1 || $(call failed,$(2)/synth.log)

# LAYOUT
# $(1) stage script in flow/, $(2) results folder; a constraint that matches
# nothing fails the stage too
layout_stage = RESULTS=$(2) LAYOUT_OPTIONS=tools/layout_options.tcl $(LAYOUT_TOOL) -exit flow/$(1).tcl > $(2)/$(1).log 2>&1 || $(call failed,$(2)/$(1).log); \
  if grep -E '^\[WARNING STA-[0-9]+\] .* not found' $(2)/$(1).log; then exit 1; fi

# $(1) stage script anywhere, $(2) results folder, $(3) log name, $(4) environment
layout_stage_script = RESULTS=$(2) LAYOUT_OPTIONS=tools/layout_options.tcl $(4) $(LAYOUT_TOOL) -exit $(1) > $(2)/$(3).log 2>&1 || $(call failed,$(2)/$(3).log); \
  if grep -E '^\[WARNING STA-[0-9]+\] .* not found' $(2)/$(3).log; then exit 1; fi

# $(1) script, $(2) results folder, $(3) log name, $(4) environment
layout_script = RESULTS=$(2) LAYOUT_OPTIONS=tools/layout_options.tcl $(4) $(LAYOUT_TOOL) -exit $(1) > $(2)/$(3).log 2>&1 || $(call failed,$(2)/$(3).log)

# $(1) global route stage log, $(2) file with the last route's gcell edges over
# the adjusted capacity
route_overflow = python3 tools/route_overflow.py $(1) > $(2) || { rm -f $(2); exit 1; }

# GDS
# $(1) DEF, $(2) KLayout technology, $(3) LEF files, $(4) cell layouts, $(5) GDS
merge_gds = $(VIEWER_GDS) -zz -rd def_file=$(1) -rd tech_file=$(2) -rd 'lef_files=$(3)' -rd 'gds_files=$(4)' \
  -rd out_file=$(5) -r flow/merge_gds.py > $(5:.gds=_gds.log) 2>&1 || $(call failed,$(5:.gds=_gds.log)); tail -n 1 $(5:.gds=_gds.log)

# $(1) GDS, $(2) full-colour picture, $(3) picture rewritten with a small
# palette to stay small
picture = $(VIEWER_GDS) -zz -rd gds=$(1) -rd layer_properties=$(PLATFORM)/sg13g2.lyp -rd picture=$(2) \
  -rd width=1200 -rd height=801 -r flow/picture.py > $(2:.png=.log) 2>&1 || $(call failed,$(2:.png=.log)); \
  python3 scripts/shrink_png.py $(2) $(3)

# SIGN-OFF
# $(1) configuration, $(2) placed DEF
early = $(SIGNOFF_TOOL) run $(1) --early $(2)

# $(1) configuration
signoff_full = $(SIGNOFF_TOOL) run $(1)

# $(1) configuration, $(2) groups
signoff_groups = $(SIGNOFF_TOOL) run $(1) --only $(2)

# EQUIVALENCE
# The reference is the RTL with its scan outputs removed, the candidate the
# placed netlist without them. Both are held in functional mode: scan_en low,
# and scan_mode low, since the reset bypass mux is a library cell that the
# checker takes as able to pulse the clears when its select moves. The checker
# refuses inputs in its working folder and paths through links, so it runs in
# the real folder.
# $(1) working folder (real path), $(2) top, $(3) sources, $(4) Liberty files,
# $(5) placed netlist, $(6) synthesis stages, $(7) include folders; the job
# alone, which equivalence runs and make equivalence-3-1's bad input too
define equivalence_job
rm -rf $(1)
mkdir -p $(1)/in
$(SYNTHESIS_TOOL) ref --top $(2) $(foreach lib,$(4),--lib $(lib)) $(foreach folder,$(7),-I $(folder)) --remove-port scan_out \
  --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(3) > $(1)/ref.log 2>&1 || $(call failed,$(1)/ref.log)
python3 scripts/remove_port.py $(5) $(1)/in/placed.v --port scan_out
cp -r $(6) $(1)/in/stages
printf '%s\n' \
  "input_paths:" \
  "  - ['in/ref.v', 'in/ref.v.boxes']" \
  "  - ['in/placed.v', 'in/ref.v.boxes']" \
  "verilog_design1_top: '$(2)'" \
  "verilog_design2_top: '$(2)'" \
  "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(4),'$(lib)'))]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: ['clk']" \
  "constants: {scan_en: 0, scan_mode: 0}" \
  "hints: ['in/stages']" \
  "threads: 4" \
  "budget_wall_s: 3600" \
  "report_json: report.json" \
  > $(1)/job.yaml
endef

# the same arguments; only exit 0 passes
define equivalence
$(call equivalence_job,$(1),$(2),$(3),$(4),$(5),$(6),$(7))
cd $(1) && $(EQUIVALENCE_TOOL) --config job.yaml > eqcheck.log 2>&1 || $(call failed,eqcheck.log)
tail -n 3 $(1)/eqcheck.log
endef
comma := ,
