SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD := build
PYTHON_EXE ?= python3
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(KIT)/lib/NLDM
SLICE := hsb_slice
TOP := hsb_top

comma := ,
empty :=
space := $(empty) $(empty)

include tools/tools.mk

level_sdc = $(wildcard constraints/$(1).*.sdc) constraints/derates.sdc /opt/signoff/sdc.tcl

.PHONY: pictures bumps integrity-slice cases-integrity fourstate fourstate-netlist cases targets targets-slice ir-estimate signoff-function
.PHONY: all synth-slice synth-top equiv-slice equiv-slice-placed place-slice place-top route-slice route-top views-slice sim early ci clean FORCE
.PHONY: cts-slice cts-top finish-slice finish-top views-slice-placed handoff signoff
all: synth-slice synth-top

# RTL OF EACH LEVEL
# A level reads its top's file and every rtl/ file of a module that these instantiate. The top stops at
# the slice, which it reads as a black box.
instance_pattern := ^\s*[A-Za-z_][A-Za-z0-9_]*\s+(\#|[A-Za-z_][A-Za-z0-9_]*\s*[(])
rtl_uses = $(sort $(foreach name,$(shell grep -hoE '$(instance_pattern)' $(1) /dev/null | awk '{print $$1}'),$(wildcard rtl/$(name).v)))
rtl_step = $(sort $(1) $(call rtl_uses,$(filter-out $(2),$(1))))
rtl_closure = $(if $(filter-out $(1),$(call rtl_step,$(1),$(2))),$(call rtl_closure,$(call rtl_step,$(1),$(2)),$(2)),$(1))
SLICE_RTL := $(call rtl_closure,$(wildcard rtl/$(SLICE).v))
TOP_RTL := $(call rtl_closure,$(wildcard rtl/$(TOP).v),rtl/$(SLICE).v)

# CONTENT STAMPS
# A stage depends on a stamp that holds the hashes of its input files and the words of its command. The
# stamp is rewritten only when that text changes, so a stage is redone on a change of content, never of
# dates alone. The new text goes to a file of the shell's own, since make signoff runs makes side by side.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) /dev/null; printf '%s\n' '$(subst ','\'',$(2))'; } > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; echo "$@: inputs changed"; fi
endef

# SLICE SYNTHESIS
SLICE_SYNTH := $(BUILD)/$(SLICE)/synth
SLICE_SDC := constraints/$(SLICE).func.sdc
SLICE_SDC_ALL := $(call level_sdc,$(SLICE))
# SLICE_PARAMETERS (such as LANES=2) overrides the slice's parameters, for trials in a BUILD of their own.
SLICE_PARAMETERS ?=
SLICE_SYNTH_WORDS = $(call synthesize,$(SLICE),$(SLICE_SYNTH),$(SLICE_SDC),$(SLICE_RTL),$(if $(SLICE_PARAMETERS),"parameters=$(SLICE_PARAMETERS)"))

$(SLICE_SYNTH)/inputs.sha: FORCE | tools-versions
	$(call stamp,$(SLICE_RTL) $(SLICE_SDC_ALL) tools/synth.tcl,$(SLICE_SYNTH_WORDS))

$(SLICE_SYNTH)/$(SLICE).v: $(SLICE_SYNTH)/inputs.sha
	@test -n "$(SLICE_RTL)" || { echo "rtl/$(SLICE).v is missing"; exit 1; }
	@echo "synthesis of $(SLICE): $(SLICE_SYNTH)/synth.log"
	@$(SLICE_SYNTH_WORDS)

synth-slice: $(SLICE_SYNTH)/$(SLICE).v

# SLICE EQUIVALENCE
SLICE_EQUIV := $(BUILD)/$(SLICE)/equiv
SLICE_EQUIV_WORDS = $(call equivalence,$(SLICE),$(SLICE_EQUIV),$(SLICE_SYNTH)/$(SLICE).v,$(SLICE_SYNTH)/hints,$(SLICE_RTL),clk,$(equiv_liberty),$(addprefix -G ,$(SLICE_PARAMETERS)))

$(SLICE_EQUIV).sha: $(SLICE_SYNTH)/$(SLICE).v FORCE | tools-versions
	$(call stamp,$(SLICE_SYNTH)/$(SLICE).v $(SLICE_SYNTH)/inputs.sha,$(SLICE_EQUIV_WORDS))

$(SLICE_EQUIV).pass: $(SLICE_EQUIV).sha
	@echo "equivalence of $(SLICE): $(SLICE_EQUIV)"
	@$(SLICE_EQUIV_WORDS)
	@touch $@

equiv-slice: $(SLICE_EQUIV).pass

# The placed slice, with its scan flops and chains, against the RTL
SLICE_PLACED := $(BUILD)/$(SLICE)/pnr/$(SLICE).v
SLICE_PLACED_EQUIV := $(BUILD)/$(SLICE)/equiv_placed
SLICE_PLACED_EQUIV_WORDS = $(call equivalence,$(SLICE),$(SLICE_PLACED_EQUIV),$(SLICE_PLACED),$(SLICE_SYNTH)/hints,$(SLICE_RTL),clk,$(equiv_liberty),$(addprefix -G ,$(SLICE_PARAMETERS)))

$(SLICE_PLACED): $(BUILD)/$(SLICE)/pnr/6_place.odb
	@$(call placed_netlist,$<,$@)

$(SLICE_PLACED_EQUIV).sha: $(SLICE_PLACED) FORCE | tools-versions
	$(call stamp,$(SLICE_PLACED) $(SLICE_SYNTH)/inputs.sha,$(SLICE_PLACED_EQUIV_WORDS))

$(SLICE_PLACED_EQUIV).pass: $(SLICE_PLACED_EQUIV).sha
	@echo "equivalence of the placed $(SLICE): $(SLICE_PLACED_EQUIV)"
	@$(SLICE_PLACED_EQUIV_WORDS)
	@touch $@

equiv-slice-placed: $(SLICE_PLACED_EQUIV).pass

# TOP SYNTHESIS
# The slice is a black box until its timing views exist; SLICE_VIEW names one.
TOP_SYNTH := $(BUILD)/$(TOP)/synth
TOP_SDC := constraints/$(TOP).func.sdc
TOP_SDC_ALL := $(call level_sdc,$(TOP))
SLICE_VIEW ?=
TOP_SYNTH_MORE = blackbox=$(SLICE) $(if $(SLICE_VIEW),views=$(SLICE_VIEW))
TOP_SYNTH_WORDS = $(call synthesize,$(TOP),$(TOP_SYNTH),$(TOP_SDC),$(TOP_RTL),$(TOP_SYNTH_MORE))

$(TOP_SYNTH)/inputs.sha: FORCE | tools-versions
	$(call stamp,$(TOP_RTL) $(TOP_SDC_ALL) $(SLICE_VIEW) tools/synth.tcl,$(TOP_SYNTH_WORDS))

$(TOP_SYNTH)/$(TOP).v: $(TOP_SYNTH)/inputs.sha
	@test -n "$(TOP_RTL)" || { echo "rtl/$(TOP).v is missing"; exit 1; }
	@echo "synthesis of $(TOP): $(TOP_SYNTH)/synth.log"
	@$(TOP_SYNTH_WORDS)

synth-top: $(TOP_SYNTH)/$(TOP).v

# LAYOUT
# One script a stage under flow/, each going on from the checkpoint of the stage before. A stage is redone
# when its script, the shared flow files, the constraints or what it reads change.
# 7_global_route judges the placement with ideal clocks; the clock tree goes on from 6_place.
LAYOUT_STAGES := 1_floorplan 2_grid 3_scan_swap 4_global_place 5_scan_stitch 6_place 7_global_route 8_cts 9_route_global 10_route 11_eco
LAYOUT_BEFORE := netlist 1_floorplan 2_grid 3_scan_swap 4_global_place 5_scan_stitch 6_place 6_place 8_cts 9_route_global 10_route
LAYOUT_NUMBERS := 1 2 3 4 5 6 7 8 9 10 11
layout_script = flow/$(word $(2),floorplan_$(1:hsb_%=%) grid_$(1:hsb_%=%) scan_swap place_global scan_stitch place global_route cts route_global route eco).tcl
FLOW_COMMON := flow/stage.tcl flow/libraries.tcl flow/scan_reorder.tcl flow/clock_advance.tcl tools/hooks.tcl \
  scripts/clock_report.tcl

SLICE_LAYOUT := $(BUILD)/$(SLICE)/pnr
TOP_LAYOUT := $(BUILD)/$(TOP)/pnr
SLICE_VIEWS := $(SLICE_LAYOUT)/$(SLICE).lef $(SLICE_LAYOUT)/$(SLICE).lib
SLICE_ROUTED_VIEWS := $(BUILD)/$(SLICE)/views
SLICE_CORNERS := ss tt ff
SLICE_HANDOFF_VIEWS := $(SLICE_ROUTED_VIEWS)/$(SLICE).lef $(foreach corner,$(SLICE_CORNERS),$(SLICE_ROUTED_VIEWS)/$(SLICE)_$(corner).lib)

# $(1) level, $(2) folder, $(3) netlist, $(4) stage number, $(5) more variables, $(6) more inputs
define layout_rule
$(2)/$(word $(4),$(LAYOUT_STAGES)).sha: $(if $(filter 1,$(4)),$(3),$(2)/$(word $(4),$(LAYOUT_BEFORE)).odb) $(6) FORCE | tools-versions
	$$(call stamp,$(if $(filter 1,$(4)),$(3),$(2)/$(word $(4),$(LAYOUT_BEFORE)).odb) $(call layout_script,$(1),$(4)) $(FLOW_COMMON) flow/settings_$(1).tcl $(call level_sdc,$(1)) $(6),$$(call layout_stage,$(1),$(2),$(3),$(call layout_script,$(1),$(4)),$(5)))

$(2)/$(word $(4),$(LAYOUT_STAGES)).odb: $(2)/$(word $(4),$(LAYOUT_STAGES)).sha
	@echo "layout of $(1), $(word $(4),$(LAYOUT_STAGES)): $(2)/$(notdir $(basename $(call layout_script,$(1),$(4)))).log"
	@$$(call layout_stage,$(1),$(2),$(3),$(call layout_script,$(1),$(4)),$(5))
endef

# The top places the routed slice by its routed views.
TOP_LAYOUT_MORE := SLICE_LEF=$(SLICE_ROUTED_VIEWS)/$(SLICE).lef SLICE_VIEW_DIR=$(SLICE_ROUTED_VIEWS)
$(foreach number,$(LAYOUT_NUMBERS),$(eval $(call layout_rule,$(SLICE),$(SLICE_LAYOUT),$(SLICE_SYNTH)/$(SLICE).v,$(number),,)))
$(foreach number,$(LAYOUT_NUMBERS),$(eval $(call layout_rule,$(TOP),$(TOP_LAYOUT),$(TOP_SYNTH)/$(TOP).v,$(number),$(TOP_LAYOUT_MORE),$(SLICE_HANDOFF_VIEWS))))

# Slice views for the top, from the placed slice
SLICE_VIEW_WORDS = $(call layout_stage,$(SLICE),$(SLICE_LAYOUT),$(SLICE_SYNTH)/$(SLICE).v,flow/abstract.tcl,VIEWS_SDC=constraints/$(SLICE).views.sdc)

$(SLICE_LAYOUT)/views.sha: $(SLICE_LAYOUT)/6_place.odb FORCE | tools-versions
	$(call stamp,$(SLICE_LAYOUT)/6_place.odb flow/abstract.tcl $(FLOW_COMMON) $(call level_sdc,$(SLICE)),$(SLICE_VIEW_WORDS))

$(SLICE_VIEWS) &: $(SLICE_LAYOUT)/views.sha
	@echo "views of $(SLICE): $(SLICE_LAYOUT)/abstract.log"
	@$(SLICE_VIEW_WORDS)

# FINAL LAYOUT
# The routed and repaired database gives the DEF, netlist, parasitics and constraints, then the GDS with
# the kit's cells and, at the top, the slice's own GDS. The SRAMs have no layout in the kit.
KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach flavor,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
KIT_GDS := $(foreach flavor,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
final_files = $(foreach suffix,def v spef sdc,$(BUILD)/$(1)/final/$(1).$(suffix))

# $(1) level, $(2) folder, $(3) netlist, $(4) more variables, $(5) macro LEFs, $(6) block GDS files,
# $(7) final folder if not the level's own
define final_rule
$(or $(7),$(BUILD)/$(1)/final)/finish.sha: $(2)/11_eco.odb FORCE | tools-versions
	$$(call stamp,$(2)/11_eco.odb flow/finish.tcl scripts/clock_report.tcl $(FLOW_COMMON) flow/settings_$(1).tcl $(call level_sdc,$(1)),$$(call layout_stage,$(1),$(2),$(3),flow/finish.tcl,FINAL_DIR=$(or $(7),$(BUILD)/$(1)/final) $(4)))

$(foreach suffix,def v spef sdc,$(or $(7),$(BUILD)/$(1)/final)/$(1).$(suffix)) &: $(or $(7),$(BUILD)/$(1)/final)/finish.sha
	@echo "final layout of $(1): $(2)/finish.log"
	@$$(call layout_stage,$(1),$(2),$(3),flow/finish.tcl,FINAL_DIR=$(or $(7),$(BUILD)/$(1)/final) $(4))

$(or $(7),$(BUILD)/$(1)/final)/$(1).gds: $(or $(7),$(BUILD)/$(1)/final)/$(1).def flow/gds.py $(6)
	@echo "GDS of $(1): $$@"
	@$(PYTHON_EXE) flow/gds.py $$< $$@.partial --top $(1) --tech $(KIT)/KLayout/asap7.lyt \
	  --lef $(KIT_LEFS) $(5) --cells $(KIT_GDS) $(if $(6),--blocks $(6)) > $(or $(7),$(BUILD)/$(1)/final)/gds.log 2>&1 \
	  || { tail -5 $(or $(7),$(BUILD)/$(1)/final)/gds.log; exit 1; }
	@mv $$@.partial $$@
endef

$(eval $(call final_rule,$(SLICE),$(SLICE_LAYOUT),$(SLICE_SYNTH)/$(SLICE).v,,$(KIT)/lef/fakeram_256x128.lef,))
$(eval $(call final_rule,$(TOP),$(TOP_LAYOUT),$(TOP_SYNTH)/$(TOP).v,$(TOP_LAYOUT_MORE),$(foreach name,fakeram_256x128 fakeram7_128x64 fakeram7_64x256,$(KIT)/lef/$(name).lef) $(SLICE_ROUTED_VIEWS)/$(SLICE).lef,$(BUILD)/$(SLICE)/final/$(SLICE).gds))

# ROUTED SLICE VIEWS
# The abstract and one timing view a corner, each in a session of its own, from the repaired slice and
# its extracted wires, with the views SDC (no driving cell).
slice_view_words = $(call layout_stage,$(SLICE),$(SLICE_LAYOUT),$(SLICE_SYNTH)/$(SLICE).v,flow/views.tcl,VIEW=$(1) VIEWS_DIR=$(SLICE_ROUTED_VIEWS) VIEWS_SDC=constraints/$(SLICE).views.sdc)

.SECONDARY: $(foreach view,lef $(SLICE_CORNERS),$(SLICE_ROUTED_VIEWS)/$(view).sha)
$(SLICE_ROUTED_VIEWS)/%.sha: $(SLICE_LAYOUT)/11_eco.odb FORCE | tools-versions
	$(call stamp,$(SLICE_LAYOUT)/11_eco.odb flow/views.tcl $(FLOW_COMMON) $(call level_sdc,$(SLICE)),$(call slice_view_words,$*))

$(SLICE_ROUTED_VIEWS)/$(SLICE).lef: $(SLICE_ROUTED_VIEWS)/lef.sha
	@echo "abstract of $(SLICE): $(SLICE_LAYOUT)/views.log"
	@$(call slice_view_words,lef)

$(SLICE_ROUTED_VIEWS)/$(SLICE)_%.lib: $(SLICE_ROUTED_VIEWS)/%.sha
	@echo "timing view of $(SLICE) at $*: $(SLICE_LAYOUT)/views.log"
	@$(call slice_view_words,$*)

# RELEASE
# The hand-off and the top's own checks keep their results in a folder named by the release.
RELEASE := 1.5
RELEASE_LAYOUT := $(TOP_LAYOUT)
RELEASE_FINAL := $(BUILD)/$(TOP)/final
RELEASE_SYNTH := $(TOP_SYNTH)/$(TOP).v
RELEASE_SIGNOFF := $(BUILD)/signoff/$(TOP)
RELEASE_PLACED := $(TOP_LAYOUT)/6_place.def
RELEASE_BUILD := $(BUILD)/release-$(RELEASE)
# Both levels' final files, which flat timing and the abstract check read
FLAT_FINALS := $(call final_files,$(SLICE)) $(foreach suffix,def v spef sdc,$(RELEASE_FINAL)/$(TOP).$(suffix))

# HAND-OFF
# Everything that chip integration takes, in one folder with a manifest. Each view comes from an OpenROAD
# session of its own, in a folder of its own. The abstract and each mode's constraints as timed come from
# the routed top's database, which the folder links to. One timing view for each corner and mode (one
# corner loaded) is characterized from the final netlists and parasitics that the hand-off carries, with
# each slice as its netlist, as flat timing sees it. The timing views are handed over once a corner where
# both modes give the same arcs, else once a corner and mode. The IR reports come last, from make
# ir-estimate and from the top's whole sign-off run. Those runs are not started here, and the hand-off
# fails without their reports.
HANDOFF := $(RELEASE_BUILD)/handoff
HANDOFF_WORK := $(RELEASE_BUILD)/handoff_work
HANDOFF_VIEWS_DIR := $(HANDOFF_WORK)/views
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_VIEWS_DIR)/$(TOP)_$(corner)_$(mode).lib))
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(TOP).$(mode).sdc)
HANDOFF_VIEWS_SDC := constraints/$(TOP)_views.func.sdc constraints/$(TOP)_views.shift.sdc
HANDOFF_ROUTED := $(RELEASE_LAYOUT)/11_eco.odb $(FLOW_COMMON) flow/settings_$(TOP).tcl $(TOP_SDC_ALL) $(SLICE_HANDOFF_VIEWS)
HANDOFF_TIMED := $(foreach suffix,v spef,$(RELEASE_FINAL)/$(TOP).$(suffix) $(BUILD)/$(SLICE)/final/$(SLICE).$(suffix))
HANDOFF_COPIES := $(foreach suffix,gds v spef,$(RELEASE_FINAL)/$(TOP).$(suffix)) $(foreach suffix,v spef,$(BUILD)/$(SLICE)/final/$(SLICE).$(suffix))
IR_ROUTED := $(RELEASE_SIGNOFF)
IR_PICTURE := runs/pictures/$(TOP)_ir.png

# $(1) session folder under HANDOFF_WORK, $(2) script, $(3) more variables
handoff_session = mkdir -p $(HANDOFF_WORK)/$(1)/reports \
	&& ln -sf $(abspath $(RELEASE_LAYOUT))/11_eco.odb $(abspath $(RELEASE_LAYOUT))/11_eco.spef $(HANDOFF_WORK)/$(1)/ \
	&& ln -sf $(abspath $(TOP_LAYOUT))/reports/bumps.txt $(HANDOFF_WORK)/$(1)/reports/ \
	&& $(call layout_stage,$(TOP),$(HANDOFF_WORK)/$(1),$(RELEASE_SYNTH),$(2),$(TOP_LAYOUT_MORE) $(3))

.PHONY: handoff-views abstract-check cases-abstract
handoff_lef_words = $(call handoff_session,lef,flow/handoff_lef.tcl,HANDOFF_DIR=$(HANDOFF))
handoff_lib_words = $(call layout_stage,$(TOP),$(HANDOFF_WORK)/$(1),$(RELEASE_FINAL)/$(TOP).v,flow/handoff_lib.tcl,\
	HANDOFF_DIR=$(HANDOFF_VIEWS_DIR) CORNER=$(firstword $(subst _, ,$(1))) MODE=$(lastword $(subst _, ,$(1))) \
	VIEWS_SDC=constraints/$(TOP)_views.$(lastword $(subst _, ,$(1))).sdc SLICE_NETLIST=$(BUILD)/$(SLICE)/final/$(SLICE).v \
	TOP_SPEF=$(RELEASE_FINAL)/$(TOP).spef SLICE_SPEF=$(BUILD)/$(SLICE)/final/$(SLICE).spef)
handoff_sdc_words = $(call handoff_session,sdc_$(1),flow/handoff_sdc.tcl,HANDOFF_DIR=$(HANDOFF) MODE=$(1) \
	MODE_SDC=constraints/$(TOP).$(1).sdc)

.SECONDARY: $(HANDOFF_WORK)/lef.sha $(foreach run,$(notdir $(HANDOFF_LIBS:.lib=)),$(HANDOFF_WORK)/$(run:$(TOP)_%=lib_%).sha) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/sdc_$(mode).sha)
$(HANDOFF_WORK)/lef.sha: $(RELEASE_LAYOUT)/11_eco.odb FORCE | tools-versions
	$(call stamp,$(HANDOFF_ROUTED) flow/handoff_lef.tcl,$(handoff_lef_words))

$(HANDOFF_WORK)/lib_%.sha: $(HANDOFF_TIMED) FORCE | tools-versions
	$(call stamp,$(HANDOFF_TIMED) flow/handoff_lib.tcl flow/libraries.tcl $(TOP_SDC_ALL) $(HANDOFF_VIEWS_SDC),$(call handoff_lib_words,$*))

$(HANDOFF_WORK)/sdc_%.sha: $(RELEASE_LAYOUT)/11_eco.odb FORCE | tools-versions
	$(call stamp,$(HANDOFF_ROUTED) flow/handoff_sdc.tcl,$(call handoff_sdc_words,$*))

$(HANDOFF)/$(TOP).lef: $(HANDOFF_WORK)/lef.sha
	@echo "abstract of $(TOP): $(HANDOFF_WORK)/lef/handoff_lef.log"
	@$(handoff_lef_words)

$(HANDOFF_VIEWS_DIR)/$(TOP)_%.lib: $(HANDOFF_WORK)/lib_%.sha
	@echo "timing view of $(TOP), $*: $(HANDOFF_WORK)/$*/handoff_lib.log"
	@$(call handoff_lib_words,$*)
	@test -s $@ -a $@ -nt $< || { echo "$@ was not written"; exit 1; }

$(HANDOFF)/$(TOP).%.sdc: $(HANDOFF_WORK)/sdc_%.sha
	@echo "constraints of $(TOP), $*: $(HANDOFF_WORK)/sdc_$*/handoff_sdc.log"
	@$(call handoff_sdc_words,$*)

# The plan is read from the routed DEF, and the IR runs' feed points must lie on its straps.
$(HANDOFF)/$(TOP).bump_plan.rst: $(RELEASE_FINAL)/$(TOP).def signoff/$(TOP).bumps.toml scripts/bump_plan.py scripts/bump_sources.py
	@mkdir -p $(HANDOFF)
	python3 scripts/bump_plan.py --def $< --sources signoff/$(TOP).bumps.toml \
	  --csv $(HANDOFF)/$(TOP).bump_plan.csv --rst $@

handoff-views: $(HANDOFF)/$(TOP).lef $(HANDOFF_LIBS) $(HANDOFF_SDCS) $(HANDOFF)/$(TOP).bump_plan.rst $(HANDOFF_COPIES)

handoff: handoff-views
	@test -f $(IR_REPORTS)/$(TOP).txt -a -f $(IR_REPORTS)/$(SLICE).txt \
	  || { echo "handoff: no floorplan IR reports in $(IR_REPORTS)/: run make ir-estimate first"; exit 1; }
	@test -f $(IR_ROUTED)/report.json -a -d $(IR_ROUTED)/ir \
	  || { echo "handoff: no routed IR in $(IR_ROUTED)/: run the top's whole sign-off first"; exit 1; }
	cp $(HANDOFF_COPIES) signoff/$(TOP).bumps.toml $(HANDOFF)/
	cp $(IR_REPORTS)/$(TOP).txt $(HANDOFF)/$(TOP).ir_estimate.txt
	cp $(IR_REPORTS)/$(SLICE).txt $(HANDOFF)/$(SLICE).ir_estimate.txt
	python3 scripts/handoff_manifest.py --folder $(HANDOFF) --views $(HANDOFF_VIEWS_DIR) --routed-ir $(IR_ROUTED) \
	  --picture $(IR_PICTURE)

# ABSTRACT CHECK
# The top's timing views at SS and FF in both modes against the flat design, characterized in the same
# way from both levels' final netlists and parasitics, and the abstract against the routed DEF.
ABSTRACT_CHECK := $(RELEASE_BUILD)/abstract_check
ABSTRACT_RUNS := ss_func ss_shift ff_func ff_shift

# $(1) corner, $(2) mode
abstract_flat = $(call flat_view,$(1),$(2),$(ABSTRACT_CHECK),\
	VIEWS_SDC=constraints/$(TOP)_views.$(2).sdc FLAT_LIB=$(ABSTRACT_CHECK)/flat_$(1)_$(2).lib \
	TOP_NETLIST=$(RELEASE_FINAL)/$(TOP).v SLICE_NETLIST=$(BUILD)/$(SLICE)/final/$(SLICE).v \
	TOP_SPEF=$(RELEASE_FINAL)/$(TOP).spef SLICE_SPEF=$(BUILD)/$(SLICE)/final/$(SLICE).spef)

$(ABSTRACT_CHECK)/flat_%.lib: $(FLAT_FINALS) scripts/abstract_check.tcl flow/libraries.tcl $(HANDOFF_VIEWS_SDC) $(TOP_SDC_ALL)
	@echo "flat view, $*: $(ABSTRACT_CHECK)/flat_$*.log"
	@$(call abstract_flat,$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*)))

abstract-check: $(foreach run,$(ABSTRACT_RUNS),$(ABSTRACT_CHECK)/flat_$(run).lib $(HANDOFF_VIEWS_DIR)/$(TOP)_$(run).lib) \
  $(HANDOFF)/$(TOP).lef $(RELEASE_FINAL)/$(TOP).def
	@status=0; \
	for run in $(ABSTRACT_RUNS); do \
	  python3 scripts/abstract_check.py timing --view $(HANDOFF_VIEWS_DIR)/$(TOP)_$$run.lib --flat $(ABSTRACT_CHECK)/flat_$$run.lib \
	    --report $(ABSTRACT_CHECK)/$$run.txt > /dev/null || status=1; \
	  tail -1 $(ABSTRACT_CHECK)/$$run.txt; \
	done; \
	python3 scripts/abstract_check.py lef --lef $(HANDOFF)/$(TOP).lef --def $(RELEASE_FINAL)/$(TOP).def \
	  --report $(ABSTRACT_CHECK)/lef.txt > /dev/null || status=1; \
	tail -1 $(ABSTRACT_CHECK)/lef.txt; \
	exit $$status

# The comparisons must fail on a view with one arc changed, on an abstract with one pin moved and on
# feed points with one off its strap.
ABSTRACT_CASES := $(BUILD)/cases/abstract_check
cases-abstract: $(ABSTRACT_CHECK)/flat_ss_func.lib $(HANDOFF_VIEWS_DIR)/$(TOP)_ss_func.lib $(HANDOFF)/$(TOP).lef \
  $(RELEASE_FINAL)/$(TOP).def
	tests/cases/abstract_check/bad_inputs.sh $(ABSTRACT_CASES) $(HANDOFF_VIEWS_DIR)/$(TOP)_ss_func.lib $(HANDOFF)/$(TOP).lef \
	  signoff/$(TOP).bumps.toml
	python3 scripts/abstract_check.py timing --view $(ABSTRACT_CASES)/one_arc.lib --flat $(ABSTRACT_CHECK)/flat_ss_func.lib \
	  > $(ABSTRACT_CASES)/one_arc.txt; test $$? -eq 1
	grep "^FAIL input setup to clk: rx_axis_tdata\[0\] differs by -" $(ABSTRACT_CASES)/one_arc.txt
	python3 scripts/abstract_check.py lef --lef $(ABSTRACT_CASES)/one_pin.lef --def $(RELEASE_FINAL)/$(TOP).def \
	  > $(ABSTRACT_CASES)/one_pin.txt; test $$? -eq 1
	grep "^FAIL pin place: 1 pins differ, md_valid (moved 0.192 um)" $(ABSTRACT_CASES)/one_pin.txt
	python3 scripts/bump_plan.py --def $(RELEASE_FINAL)/$(TOP).def --sources $(ABSTRACT_CASES)/one_point.toml \
	  --csv $(ABSTRACT_CASES)/one_point.csv --rst $(ABSTRACT_CASES)/one_point.rst > $(ABSTRACT_CASES)/one_point.txt; test $$? -eq 1
	grep "^bump plan: VDD: 1 points of .* are not on this layout's straps" $(ABSTRACT_CASES)/one_point.txt

.PRECIOUS: $(BUILD)/%.odb $(BUILD)/%.sha
place-slice: $(SLICE_LAYOUT)/6_place.odb
place-top: $(TOP_LAYOUT)/6_place.odb
cts-slice: $(SLICE_LAYOUT)/8_cts.odb
cts-top: $(TOP_LAYOUT)/8_cts.odb
route-slice: $(SLICE_LAYOUT)/11_eco.odb
route-top: $(TOP_LAYOUT)/11_eco.odb
finish-slice: $(BUILD)/$(SLICE)/final/$(SLICE).gds
finish-top: $(BUILD)/$(TOP)/final/$(TOP).gds
views-slice: $(SLICE_HANDOFF_VIEWS)
views-slice-placed: $(SLICE_VIEWS)

# SIMULATION
sim:
	tb/run.sh

# FOUR-STATE RESET SIMULATION
# Both levels from an all-unknown start on the RTL, and on the synthesized netlists
FOURSTATE := $(BUILD)/fourstate
SLICE_FINAL := $(BUILD)/$(SLICE)/final/$(SLICE).v
TOP_FINAL := $(RELEASE_FINAL)/$(TOP).v
.PHONY: fourstate-final scan-flush cases-scan
fourstate:
	scripts/fourstate.sh rtl $(FOURSTATE)/rtl -- $(call four_state,$(FOURSTATE)/rtl/files.f,hsb_reset_x_tb,1,)

fourstate-netlist: synth-slice synth-top
	scripts/fourstate.sh netlist $(FOURSTATE)/netlist $(SLICE_SYNTH)/$(SLICE).v $(TOP_SYNTH)/$(TOP).v -- \
	  $(call four_state_netlist,$(FOURSTATE)/netlist/files.f,hsb_reset_x_tb,1)

# The same on the final netlists, with their clock trees, scan chains and physical-only cells
fourstate-final: $(SLICE_FINAL) $(TOP_FINAL)
	scripts/fourstate.sh netlist $(RELEASE_BUILD)/fourstate $(SLICE_FINAL) $(TOP_FINAL) -- \
	  $(call four_state_final,$(RELEASE_BUILD)/fourstate/files.f,hsb_reset_x_tb,1)

# SCAN FLUSH
# A pattern through every chain of each final netlist in shift mode. The chain counts are the
# plan's, and the stitch reports give each chain's length and order.
SCAN_FLUSH := $(RELEASE_BUILD)/scan_flush
SLICE_CHAINS := 18
TOP_CHAINS := 92
SLICE_STITCH := $(SLICE_LAYOUT)/reports/scan_chains.txt
TOP_STITCH := $(RELEASE_LAYOUT)/reports/scan_chains.txt

scan-flush: $(SLICE_FINAL) $(TOP_FINAL)
	scripts/scan_flush.sh slice $(SCAN_FLUSH)/slice $(SLICE_CHAINS) $(SLICE_FINAL) $(SLICE_STITCH) -- \
	  $(call scan_flush_sim,$(SCAN_FLUSH)/slice/files.f)
	scripts/scan_flush.sh top $(SCAN_FLUSH)/top $(TOP_CHAINS) $(TOP_FINAL) $(TOP_STITCH) $(SLICE_FINAL) $(SLICE_STITCH) -- \
	  $(call scan_flush_sim,$(SCAN_FLUSH)/top/files.f)

# The scan flush and the four-state simulation of the final netlists must fail on the broken
# copies that tests/cases/scan_flush/ makes of them.
cases-scan: $(SLICE_FINAL) $(TOP_FINAL)
	scripts/run_scan_cases.sh $(BUILD)/cases/scan_flush $(SLICE_FINAL) $(SLICE_STITCH) $(TOP_FINAL) $(TOP_STITCH) \
	  -- $(call scan_flush_sim,@FILES@) -- $(call four_state_final,@FILES@,hsb_reset_x_tb,1)

# CELL CENSUS
# The final netlists' cells by the step that added them, the block's total with its four slices, and
# the hold buffers behind the slice's input pins, against the targets of release 1.2.
.PHONY: census
census: $(SLICE_FINAL) $(TOP_FINAL)
	python3 scripts/buffer_census.py --level $(SLICE)=$(SLICE_FINAL):4 --level $(TOP)=$(TOP_FINAL) \
	  --max-block-cells 154000 --max-input-hold $(SLICE)=80

# OWN CHECKS ON BAD INPUTS
# Each own check must fail on its bad input under tests/cases/.
cases:
	scripts/run_cases.sh $(BUILD)/cases -- $(call four_state,@FILES@,hsb_reset_x_tb,1,)

# LAYOUT INTEGRITY
# The placed slice has no unconstrained endpoint, no illegal macro and no open supply pin.
integrity-slice: place-slice
	@$(call layout_stage,$(SLICE),$(SLICE_LAYOUT),$(SLICE_SYNTH)/$(SLICE).v,flow/integrity.tcl,CHECK_STAGE=6_place)
	@grep -h "^integrity:" $(SLICE_LAYOUT)/integrity.log

# The same checks must fail on a slice with overlapping macros and an open supply pin, and on one without clocks.
INTEGRITY_CASES := $(BUILD)/cases/integrity
cases-integrity: place-slice
	mkdir -p $(INTEGRITY_CASES)
	@$(call layout_stage,$(SLICE),$(SLICE_LAYOUT),$(SLICE_SYNTH)/$(SLICE).v,tests/cases/integrity/overlap_macros.tcl,BAD_RESULTS=$(INTEGRITY_CASES))
	! ( $(call layout_stage,$(SLICE),$(INTEGRITY_CASES),$(SLICE_SYNTH)/$(SLICE).v,flow/integrity.tcl,CHECK_STAGE=6_place) )
	grep -q "FAIL macros .* overlap" $(INTEGRITY_CASES)/integrity.log
	grep -q "FAIL 1 supply pins" $(INTEGRITY_CASES)/integrity.log
	mkdir -p $(INTEGRITY_CASES)/no_clock && cp $(SLICE_LAYOUT)/6_place.odb $(INTEGRITY_CASES)/no_clock/
	! ( $(call layout_stage,$(SLICE),$(INTEGRITY_CASES)/no_clock,$(SLICE_SYNTH)/$(SLICE).v,flow/integrity.tcl,CHECK_STAGE=6_place SDC_FILE=tests/cases/integrity/no_clock.sdc) )
	grep -q "FAIL timing checks" $(INTEGRITY_CASES)/no_clock/integrity.log

# FLOORPLAN AND SCAN TARGETS
$(TOP_LAYOUT)/6_place.def: $(TOP_LAYOUT)/6_place.odb ;

targets: place-slice $(RELEASE_PLACED) views-slice $(BUILD)/$(SLICE)/final/$(SLICE).def
	python3 scripts/check_targets.py --level slice --def $(SLICE_LAYOUT)/6_place.def --settings flow/settings_$(SLICE).tcl \
	  --routed-def $(BUILD)/$(SLICE)/final/$(SLICE).def
	python3 scripts/check_targets.py --level top --def $(RELEASE_PLACED) --settings flow/settings_$(TOP).tcl \
	  --lef $(SLICE_ROUTED_VIEWS)/$(SLICE).lef

targets-slice: place-slice
	python3 scripts/check_targets.py --level slice --def $(SLICE_LAYOUT)/6_place.def --settings flow/settings_$(SLICE).tcl

# FLOORPLAN IR ESTIMATE
IR_REPORTS := $(BUILD)/ir_estimate
ir-estimate: place-slice place-top
	mkdir -p $(IR_REPORTS)
	python3 scripts/ir_estimate.py --level slice --def $(SLICE_LAYOUT)/2_grid.def --placed $(SLICE)=$(SLICE_LAYOUT)/6_place.def \
	  --report $(IR_REPORTS)/hsb_slice.txt
	python3 scripts/bump_sources.py --def $(TOP_LAYOUT)/2_grid.def --out $(IR_REPORTS)/hsb_top.bumps.toml
	cmp $(IR_REPORTS)/hsb_top.bumps.toml signoff/$(TOP).bumps.toml || { echo "signoff/$(TOP).bumps.toml is stale: make bumps"; exit 1; }
	python3 scripts/ir_estimate.py --level top --def $(TOP_LAYOUT)/2_grid.def --block $(SLICE)=$(SLICE_LAYOUT)/2_grid.def \
	  --placed $(TOP)=$(TOP_LAYOUT)/6_place.def --placed $(SLICE)=$(SLICE_LAYOUT)/6_place.def \
	  --slice-estimate $(IR_REPORTS)/hsb_slice.txt --sources signoff/$(TOP).bumps.toml --report $(IR_REPORTS)/hsb_top.txt

# Feed points of the bump sites for sign-off's IR analysis, generated from the top's grid
bumps: place-top
	python3 scripts/bump_sources.py --def $(TOP_LAYOUT)/2_grid.def --out signoff/$(TOP).bumps.toml

# PICTURES
# Pictures of both finished levels for the README and the run records, drawn in build/pictures/
# in the GUI mode, which alone takes their colors. The layouts and the slice's grid are copied to
# runs/pictures/, and a run record takes what it needs of the top's spine pictures.
pictures: finish-slice $(RELEASE_FINAL)/$(TOP).gds
	mkdir -p runs/pictures $(BUILD)/pictures
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(KIT) PICTURE_RESOLUTION=0.15 PICTURE_DEF=$(BUILD)/$(SLICE)/final/$(SLICE).def \
	  PICTURE_PREFIX=$(BUILD)/pictures/$(SLICE) openroad -gui -no_settings -no_splash -no_init -exit flow/picture.tcl > $(BUILD)/pictures.log 2>&1
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(KIT) PICTURE_RESOLUTION=0.25 PICTURE_DEF=$(RELEASE_FINAL)/$(TOP).def \
	  SLICE_LEF=$(BUILD)/$(SLICE)/views/$(SLICE).lef PICTURE_PREFIX=$(BUILD)/pictures/$(TOP) \
	  openroad -gui -no_settings -no_splash -no_init -exit flow/picture.tcl >> $(BUILD)/pictures.log 2>&1
	cp $(BUILD)/pictures/$(SLICE)_layout.png $(BUILD)/pictures/$(SLICE)_grid.png $(BUILD)/pictures/$(TOP)_layout.png runs/pictures/

# FLAT TIMING
# Both levels' final netlists and parasitics, the slices as real modules, in one session for each corner
# and mode. The slice's own final report is what the timing inside each copy is compared with.
.PHONY: flat-timing cases-flat
FLAT_TIMING := $(RELEASE_BUILD)/flat_timing
FLAT_RUNS := ss_func ss_shift ff_func ff_shift
SLICE_FINISH_TIMING := $(SLICE_LAYOUT)/reports/finish_timing.txt
flat_files = SDC_FILE=constraints/$(TOP).$(1).sdc TOP_NETLIST=$(RELEASE_FINAL)/$(TOP).v \
  SLICE_NETLIST=$(BUILD)/$(SLICE)/final/$(SLICE).v TOP_SPEF=$(RELEASE_FINAL)/$(TOP).spef \
  SLICE_SPEF=$(BUILD)/$(SLICE)/final/$(SLICE).spef SLICE_TIMING=$(SLICE_FINISH_TIMING) SLICE_PORTS_SDC=constraints/$(SLICE).ports.sdc
flat_words = $(call flat_timing,$(firstword $(subst _, ,$(1))),$(lastword $(subst _, ,$(1))),$(FLAT_TIMING),$(call flat_files,$(lastword $(subst _, ,$(1)))))

.SECONDARY: $(foreach run,$(FLAT_RUNS),$(FLAT_TIMING)/$(run).sha)
$(FLAT_TIMING)/%.sha: $(FLAT_FINALS) FORCE | tools-versions
	$(call stamp,$(FLAT_FINALS) $(SLICE_FINISH_TIMING) scripts/flat_timing.tcl flow/libraries.tcl $(call level_sdc,$(TOP)) constraints/$(SLICE).ports.sdc,$(call flat_words,$*))

$(FLAT_TIMING)/%.pass: $(FLAT_TIMING)/%.sha
	@echo "flat timing, $*: $(FLAT_TIMING)/$*.txt"
	@$(call flat_words,$*)
	@touch $@

flat-timing: $(foreach run,$(FLAT_RUNS),$(FLAT_TIMING)/$(run).pass)
	python3 scripts/flat_summary.py $(FLAT_TIMING) $(FLAT_RUNS)

# The same run must fail on a top without its last slice and on slice parasitics cut short.
FLAT_CASES := $(BUILD)/cases/flat_timing
cases-flat: $(FLAT_FINALS)
	tests/cases/flat_timing/bad_inputs.sh $(FLAT_CASES) $(RELEASE_FINAL)/$(TOP).v $(BUILD)/$(SLICE)/final/$(SLICE).spef \
	  constraints/$(SLICE).ports.sdc
	! ( $(call flat_timing,ss,func,$(FLAT_CASES)/no_slice3,$(call flat_files,func) TOP_NETLIST=$(FLAT_CASES)/no_slice3.v) )
	grep -q "ERROR no instance u_slice3 in $(TOP)" $(FLAT_CASES)/no_slice3/ss_func.txt
	! ( $(call flat_timing,ss,func,$(FLAT_CASES)/cut_short,$(call flat_files,func) SLICE_SPEF=$(FLAT_CASES)/cut_short.spef) )
	grep -q "ERROR [0-9]* wired nets and 0 partly annotated nets have no parasitics" $(FLAT_CASES)/cut_short/ss_func.txt
	! ( $(call flat_timing,ff,func,$(FLAT_CASES)/late_budget,$(call flat_files,func) SLICE_PORTS_SDC=$(FLAT_CASES)/late_budget.sdc) )
	grep -q "budget 500 ps: MISSED" $(FLAT_CASES)/late_budget/ff_func.txt

# SIGN-OFF, FUNCTION
# Lock, design, bench, coverage and mutants at both levels. Coverage joined with the RTL freeze.
FUNCTION_CHECKS := lock,design,bench,coverage,mutants
.PHONY: signoff-function-slice signoff-function-top
signoff-function: signoff-function-slice signoff-function-top
signoff-function-slice:
	signoff run signoff/$(SLICE).toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/$(SLICE).function
signoff-function-top:
	signoff run signoff/$(TOP).toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/$(TOP).function

# EARLY SIGN-OFF
# Constraints and taps of the placed slice, and the constraints of the top on its synthesized netlist
early: place-slice synth-top
	signoff run signoff/$(SLICE).toml --early $(SLICE_LAYOUT)/6_place.def
	signoff run signoff/$(TOP).toml --early $(TOP_SYNTH)/$(TOP).v

# IR COMPARISON
# The floorplan estimate of each level against the drop of its last whole sign-off run, and a map of
# each level's worst rail with the routed worst points beside the estimate's
.PHONY: ir-compare ir-picture
ir-compare:
	python3 scripts/ir_compare.py --level slice --estimate $(IR_REPORTS)/hsb_slice.txt --report $(BUILD)/signoff/$(SLICE)/report.json
	python3 scripts/ir_compare.py --level top --estimate $(IR_REPORTS)/hsb_top.txt --report $(RELEASE_SIGNOFF)/report.json

ir-picture:
	mkdir -p runs/pictures
	python3 scripts/ir_picture.py --block $(SLICE) --table $(IR_REPORTS)/worst_points.txt \
	  --level $(SLICE) slice $(BUILD)/signoff/$(SLICE) $(IR_REPORTS)/hsb_slice.txt runs/pictures/$(SLICE)_ir.png \
	  --level $(TOP) top $(RELEASE_SIGNOFF) $(IR_REPORTS)/hsb_top.txt runs/pictures/$(TOP)_ir.png

# SIGN-OFF
# The release from one clean checkout. The preflight stops the run before any build when a command or
# module is missing, the cores are too few or another sign-off run is on the machine. Both levels'
# layouts and views are built first, then the slice is signed off, since the top's checks read its
# report, while our own checks that need only the final files run beside it. The checks that read the
# top's report come last. Every step runs even after one fails, and the target fails if any did. With
# SIGNOFF_FLAGS="--release -j 6" both levels are signed off at the release bars, where nothing may stand
# open.
FILE_CHECKS := flat-timing scan-flush fourstate-final targets census abstract-check
REPORT_CHECKS := ir-compare handoff
SIGNOFF_JOBS := 6
SIGNOFF_FLAGS := -j $(SIGNOFF_JOBS)
SIGNOFF_LOGS := $(BUILD)/signoff_logs
.PHONY: preflight
preflight: tools-versions
	@SIGNOFF_JOBS=$(SIGNOFF_JOBS) THREADS=$(THREADS) scripts/preflight.sh

# The floorplan IR estimate reads only the grid and the placement, and runs on one core for about half
# an hour, so it runs beside the sign-off runs and its log is printed when it ends.
IR_ESTIMATE_LOG := $(BUILD)/ir_estimate.log
signoff: preflight
	@status=0; mkdir -p $(SIGNOFF_LOGS); \
	$(MAKE) --no-print-directory handoff-views || exit 1; \
	$(MAKE) --no-print-directory ir-estimate > $(IR_ESTIMATE_LOG) 2>&1 & estimate=$$!; \
	{ for check in $(FILE_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || echo "$$check FAILED"; \
	  done; } > $(SIGNOFF_LOGS)/file_checks.log 2>&1 & files=$$!; \
	signoff run signoff/$(SLICE).toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/$(TOP).toml $(SIGNOFF_FLAGS) || status=1; \
	wait $$files; cat $(SIGNOFF_LOGS)/file_checks.log; \
	grep -q "FAILED$$" $(SIGNOFF_LOGS)/file_checks.log && status=1; \
	wait $$estimate; estimated=$$?; cat $(IR_ESTIMATE_LOG); \
	[ $$estimated -eq 0 ] || { echo "ir-estimate FAILED"; status=1; }; \
	for check in $(REPORT_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "$$check FAILED"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory ir-picture || { echo "ir-picture FAILED"; status=1; }; \
	exit $$status

# CONTINUOUS INTEGRATION
# The function checks need only the sources and run beside the flow's steps, which run in order.
CI_FLOW_STEPS := sim fourstate cases synth-slice equiv-slice place-slice integrity-slice cases-integrity \
  route-slice equiv-slice-placed targets-slice synth-top early
CI_STEPS := signoff-function-slice signoff-function-top ci-flow
.PHONY: ci-flow
ci-flow:
	$(MAKE) -j1 $(CI_FLOW_STEPS)
ci:
	$(MAKE) -j3 --output-sync=target $(CI_STEPS)
	@echo "$(words $(CI_FLOW_STEPS) $(filter-out ci-flow,$(CI_STEPS))) passed, 0 failed"

clean:
	rm -rf $(BUILD)/$(SLICE) $(BUILD)/$(TOP)

FORCE:
