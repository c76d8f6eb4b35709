# TOOLS
GATESYN := gatesyn
EQCHECK := eqcheck
LAYPNR := laypnr
POPPY := poppy
THREADS := 4

# VERSIONS
# Each stage checks the versions that its results were taken with. TOOLS_CHECK=0 runs with others.
GATESYN_VERSION := gatesyn 0.19.0
EQCHECK_VERSION := eqcheck 0.14.0
LAYPNR_VERSION := 0.25.0 laypnr
POPPY_VERSION := poppy 2026-12-14
TOOLS_CHECK ?= 1

.PHONY: tools-versions
tools-versions:
ifeq ($(TOOLS_CHECK),1)
	@$(GATESYN) --version | grep -q '^$(GATESYN_VERSION) ' || { echo "expected $(GATESYN_VERSION), found: $$($(GATESYN) --version)"; exit 1; }
	@$(EQCHECK) --version 2>&1 | grep -q '^$(EQCHECK_VERSION) ' || { echo "expected $(EQCHECK_VERSION), found: $$($(EQCHECK) --version 2>&1)"; exit 1; }
	@$(LAYPNR) -version | grep -q '^$(LAYPNR_VERSION) ' || { echo "expected $(LAYPNR_VERSION), found: $$($(LAYPNR) -version)"; exit 1; }
	@$(POPPY) --version | grep -q '^$(POPPY_VERSION) ' || { echo "expected $(POPPY_VERSION), found: $$($(POPPY) --version)"; exit 1; }
endif

# SYNTHESIS
# $(1) top, $(2) folder, $(3) SDC, $(4) RTL files, $(5) more words for tools/synth.tcl
synthesize = $(GATESYN) --run-record $(2)/run.json tools/synth.tcl top=$(1) out=$(2) sdc=$(3) \
	"files=$(4)" threads=$(THREADS) $(5) > $(2)/synth.log 2>&1 \
	|| { tail -30 $(2)/synth.log; exit 1; }; grep -E '^(Warning|Note: \[FLOW-04[0-2]\])' $(2)/synth.log || true

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder with
# its inputs in in/. Scan outputs are taken off both sides, since the chains are added after synthesis.
# $(1) top, $(2) folder, $(3) netlist, $(4) hints folder, $(5) RTL files, $(6) clocks, $(7) Liberty files,
# $(8) more words for the reference
equiv_liberty = $(foreach vt,LVT RVT SLVT,$(foreach family,AO INVBUF OA SEQ SIMPLE,$(wildcard $(KIT_LIB)/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib*))) \
	$(foreach name,fakeram_256x128 fakeram7_128x64 fakeram7_64x256,$(KIT_LIB)/$(name).lib)
yaml_list = $(subst $(space),$(comma) ,$(foreach word,$(strip $(1)),'$(word)'))
equivalence = rm -rf $(2) && mkdir -p $(2)/in \
	&& $(GATESYN) ref --top $(1) $(8) $(addprefix --lib ,$(7)) --remove-port scan_out \
	   --findings $(2)/in/reference.findings -o $(2)/in/reference.v $(5) > $(2)/reference.log 2>&1 \
	&& perl -0pe 's/(module\s+$(1)\s*\()(.*?)(\);)/$$1 . join(",", grep { $$_ !~ m{^\s*scan_out\s*$$} } split(m{,}, $$2)) . $$3/se; s/\boutput(\s*\[[^\]]*\])?\s+scan_out\s*;/wire$$1 scan_out;/' \
	   $(3) > $(2)/in/$(1).v \
	&& cp -r $(4) $(2)/in/hints \
	&& { echo "input_paths:"; \
	     echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	     echo "  - ['in/$(1).v', 'in/reference.v.boxes']"; \
	     echo "verilog_design1_top: '$(1)'"; \
	     echo "verilog_design2_top: '$(1)'"; \
	     echo "liberty_files: [$(call yaml_list,$(7))]"; \
	     echo "mode: replace"; \
	     echo "golden_x: free"; \
	     echo "coarse_cells: true"; \
	     echo "clock: [$(call yaml_list,$(6))]"; \
	     $(if $(word 2,$(6)),echo "control_rule: off";) \
	     echo "constants: {scan_en: 0}"; \
	     echo "clock_gates: as_enables"; \
	     echo "hints: ['in/hints']"; \
	     echo "threads: $(THREADS)"; \
	     echo "budget_wall_s: 1800"; \
	     echo "report_json: report.json"; } > $(2)/job.yaml \
	&& ( cd "$$(realpath $(2))" && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 ); \
	status=$$?; tail -3 $(2)/eqcheck.log; test $$status -eq 0

# FOUR-STATE SIMULATION
# $(1) file list, $(2) bench top, $(3) seed, $(4) more words
four_state = $(POPPY) sim -f $(1) --top $(2) --seed $(3) $(4)
# The same on netlists, without their cells' timing checks: synthesized ones, and final ones on THREADS
# threads
four_state_netlist = $(POPPY) sim -f $(1) --top $(2) --seed $(3) -nospecify
four_state_final = $(POPPY) sim -f $(1) --top $(2) --seed $(3) -nospecify --threads $(THREADS)

# SCAN FLUSH
# $(1) file list
scan_flush_sim = $(POPPY) sim -f $(1) --top hsb_scan_flush_tb --seed 1 -nospecify --threads $(THREADS)

# PLACED NETLIST
# $(1) checkpoint, $(2) netlist
placed_netlist = printf 'read_db %s\nwrite_verilog %s\n' $(1) $(2) > $(2:.v=.tcl) \
	&& $(LAYPNR) -no_splash -exit -log $(2:.v=.log) $(2:.v=.tcl) > /dev/null || { tail -5 $(2:.v=.log); exit 1; }

# LAYOUT
# $(1) top, $(2) folder, $(3) netlist, $(4) stage script, $(5) more variables
layout_stage = mkdir -p $(2) && env PLATFORM_DIR=$(KIT) RESULTS_DIR=$(2) DESIGN_NAME=$(1) NETLIST=$(3) \
	SDC_FILE=constraints/$(1).func.sdc $(5) \
	$(LAYPNR) -no_splash -threads $(THREADS) -exit -log $(2)/$(notdir $(basename $(4))).log $(4) > /dev/null \
	|| { tail -30 $(2)/$(notdir $(basename $(4))).log; exit 1; }

# FLAT TIMING
# Both levels' final netlists and parasitics in one session, at one corner in one mode. The run's
# summary line is shown whether it passes or not, and a stale report is removed first so that it can't
# stand in for the run.
# $(1) corner (ss or ff), $(2) mode, $(3) report folder, $(4) input files as variables
flat_timing = mkdir -p $(3) && rm -f $(3)/$(1)_$(2).txt && { env PLATFORM_DIR=$(KIT) CORNER=$(1) MODE=$(2) REPORT_DIR=$(3) $(4) \
	$(LAYPNR) -no_splash -threads $(THREADS) -exit -log $(3)/$(1)_$(2).log scripts/flat_timing.tcl > /dev/null; \
	status=$$?; grep -hs '^FLAT ' $(3)/$(1)_$(2).txt || tail -5 $(3)/$(1)_$(2).log; test $$status -eq 0; }

# FLAT VIEW
# The flat design characterized as one timing view, for the abstract check.
# $(1) corner, $(2) mode, $(3) folder, $(4) input files as variables
flat_view = mkdir -p $(3) && env PLATFORM_DIR=$(KIT) CORNER=$(1) MODE=$(2) $(4) \
	$(LAYPNR) -no_splash -threads $(THREADS) -exit -log $(3)/flat_$(1)_$(2).log scripts/abstract_check.tcl \
	> /dev/null || { tail -5 $(3)/flat_$(1)_$(2).log; exit 1; }
