# ----------------------------------------------------------------------------
# checks.mk : project checks beside the sign-off command
# ----------------------------------------------------------------------------

# Included by the Makefile; make -f tools/checks.mk also serves.

checks_default_goal := $(.DEFAULT_GOAL)

FLOW_HOME      ?= /opt/orfs/flow
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7
CELLS_DIR      ?= build/cells
CHECKS_DIR     ?= build/checks
CHECKS_SCRIPTS := scripts/checks
CHECKS_THREADS ?= 2

# laypnr times the flat design in the OpenSTA commands of the scripts, and
# far faster than sta at this size; CHECK_TIMER='sta -no_init -exit' also serves.
CHECK_TIMER ?= laypnr -exit -no_splash -threads $(CHECKS_THREADS)
CHECK_SIM   ?= poppy sim --threads $(CHECKS_THREADS)

# Power is read in sta, whose VCD reader matches the escaped names of a flat
# netlist (with '/' and '.' inside); laypnr and openroad left half the pins
# of the partition without activity.
CHECK_POWER_TIMER ?= sta -no_init -exit
CHECK_SEED  ?= 1

CHECK_MACROS := fakeram_256x64 fakeram7_128x64
PARTITION    := tmvp_bank
CHECK_LEVELS := tmvp_bank tmvp

# Tops changed by ECO after a release, and speed grades of a release, are
# checked beside it, never in place of it, so that the released results stay
# as they were.
CHECK_ECO_LEVELS    := tmvp_eco1 tmvp_eco2
CHECK_GRADE_LEVELS  := tmvp_bank_1100 tmvp_1100 tmvp_1100_eco2
CHECK_GRADE_TOPS    := tmvp_1100 tmvp_1100_eco2

# Release 1.5's layouts with spare-cell islands, each beside the level it
# starts from. Their tops hold the grade's spares partition.
CHECK_SPARES_LEVELS := tmvp_bank_spares tmvp_bank_1100_spares tmvp_spares tmvp_1100_spares
CHECK_SPARES_TOPS   := tmvp_spares tmvp_1100_spares
CHECK_GRADE_SPARES  := tmvp_bank_1100_spares tmvp_1100_spares
CHECK_BESIDE_LEVELS := $(CHECK_ECO_LEVELS) $(CHECK_GRADE_LEVELS) $(CHECK_SPARES_LEVELS)

# Module, design description and partition module of each checked level
CHECK_MODULE_tmvp_bank         := tmvp_bank
CHECK_MODULE_tmvp              := tmvp
CHECK_MODULE_tmvp_eco1         := tmvp
CHECK_MODULE_tmvp_bank_1100    := tmvp_bank
CHECK_MODULE_tmvp_1100         := tmvp
CHECK_MODULE_tmvp_eco2         := tmvp
CHECK_MODULE_tmvp_1100_eco2    := tmvp
CHECK_MODULE_tmvp_bank_spares      := tmvp_bank
CHECK_MODULE_tmvp_bank_1100_spares := tmvp_bank
CHECK_MODULE_tmvp_spares           := tmvp
CHECK_MODULE_tmvp_1100_spares      := tmvp
CHECK_DESIGN_tmvp              := tmvp
CHECK_DESIGN_tmvp_eco1         := tmvp_eco1
CHECK_DESIGN_tmvp_bank_1100    := tmvp_bank_1100
CHECK_DESIGN_tmvp_1100         := tmvp_1100
CHECK_DESIGN_tmvp_eco2         := tmvp_eco2
CHECK_DESIGN_tmvp_1100_eco2    := tmvp_1100_eco2
CHECK_DESIGN_tmvp_bank_1100_spares := tmvp_bank_1100
CHECK_DESIGN_tmvp_spares           := tmvp_eco2
CHECK_DESIGN_tmvp_1100_spares      := tmvp_1100_eco2
CHECK_PARTITION_tmvp_bank      := none
CHECK_PARTITION_tmvp           := $(PARTITION)
CHECK_PARTITION_tmvp_eco1      := $(PARTITION)
CHECK_PARTITION_tmvp_bank_1100 := none
CHECK_PARTITION_tmvp_1100      := $(PARTITION)
CHECK_PARTITION_tmvp_eco2      := $(PARTITION)
CHECK_PARTITION_tmvp_1100_eco2 := $(PARTITION)
CHECK_PARTITION_tmvp_bank_spares      := none
CHECK_PARTITION_tmvp_bank_1100_spares := none
CHECK_PARTITION_tmvp_spares           := $(PARTITION)
CHECK_PARTITION_tmvp_1100_spares      := $(PARTITION)

# Level whose netlist and parasitics stand for the partition module. A
# partition level names itself. A grade implements the released module under
# a level of its own.
PARTITION_LEVEL_tmvp_bank      := tmvp_bank
PARTITION_LEVEL_tmvp           := tmvp_bank
PARTITION_LEVEL_tmvp_eco1      := tmvp_bank
PARTITION_LEVEL_tmvp_bank_1100 := tmvp_bank_1100
PARTITION_LEVEL_tmvp_1100      := tmvp_bank_1100
PARTITION_LEVEL_tmvp_eco2      := tmvp_bank
PARTITION_LEVEL_tmvp_1100_eco2 := tmvp_bank_1100
PARTITION_LEVEL_tmvp_bank_spares      := tmvp_bank_spares
PARTITION_LEVEL_tmvp_bank_1100_spares := tmvp_bank_1100_spares
PARTITION_LEVEL_tmvp_spares           := tmvp_bank_spares
PARTITION_LEVEL_tmvp_1100_spares      := tmvp_bank_1100_spares

# Constraints by mode, constraints/NAME_MODE.sdc
CHECK_SDC_NAME_tmvp_bank       := tmvp_bank
CHECK_SDC_NAME_tmvp            := tmvp
CHECK_SDC_NAME_tmvp_eco1       := tmvp
CHECK_SDC_NAME_tmvp_bank_1100  := tmvp_bank_1100
CHECK_SDC_NAME_tmvp_1100       := tmvp_1100
CHECK_SDC_NAME_tmvp_eco2       := tmvp
CHECK_SDC_NAME_tmvp_1100_eco2  := tmvp_1100
CHECK_SDC_NAME_tmvp_bank_spares      := tmvp_bank
CHECK_SDC_NAME_tmvp_bank_1100_spares := tmvp_bank_1100
CHECK_SDC_NAME_tmvp_spares           := tmvp
CHECK_SDC_NAME_tmvp_1100_spares      := tmvp_1100

# The ECO's RTL and testbench are patched copies, which the stamp brings up
# to date when make runs from the Makefile. The grade's top reads the same,
# and the spares tops read ECO 2's.
CHECK_SOURCE_DIR_tmvp_eco1 ?= build/tmvp_eco1/src
CHECK_SOURCES_tmvp_eco1    ?= $(CHECK_SOURCE_DIR_tmvp_eco1)/.done
CHECK_SOURCES_tmvp_1100    ?= $(CHECK_SOURCES_tmvp_eco1)
CHECK_SOURCES_tmvp_eco2      ?= build/tmvp_eco2/src/.done
CHECK_SOURCES_tmvp_1100_eco2 ?= $(CHECK_SOURCES_tmvp_eco2)
CHECK_SOURCES_tmvp_spares      ?= $(CHECK_SOURCES_tmvp_eco2)
CHECK_SOURCES_tmvp_1100_spares ?= $(CHECK_SOURCES_tmvp_eco2)

checks_python = PYTHONDONTWRITEBYTECODE=1 python3 $(CHECKS_SCRIPTS)/$(1).py
checks_kit    = --cells $(CELLS_DIR) --platform $(PLATFORM_DIR) --cache $(CHECKS_DIR)/cache \
                $(foreach macro,$(CHECK_MACROS),--macro $(macro)) --partition $(PARTITION)
checks_json   = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))$(2)))' designs/$(1).json 2>/dev/null)
macro_models  = $(foreach macro,$(CHECK_MACROS),macros/$(macro).sv)

# need_files LABEL FILES: a missing input fails the check by name
need_files    = for file in $(2); do test -f $$file || { echo "FAIL $(1): missing $$file"; exit 1; }; done

# ============================================================================
# Final views of each level
# ============================================================================

# The sign-off run writes each level's final netlist and its parasitics by
# corner. Any of these can be pointed elsewhere, for example at a placed
# netlist, to try a check early.
FINAL_DIR_tmvp_bank           ?= build/signoff/tmvp_bank
FINAL_DIR_tmvp                ?= build/signoff/tmvp
FINAL_DIR_tmvp_eco1           ?= build/signoff/tmvp_eco1
FINAL_DIR_tmvp_bank_1100      ?= build/signoff/tmvp_bank_1100
FINAL_DIR_tmvp_1100           ?= build/signoff/tmvp_1100
FINAL_DIR_tmvp_eco2           ?= build/signoff/tmvp_eco2
FINAL_DIR_tmvp_1100_eco2      ?= build/signoff/tmvp_1100_eco2
FINAL_DIR_tmvp_bank_spares      ?= build/signoff/tmvp_bank_spares
FINAL_DIR_tmvp_bank_1100_spares ?= build/signoff/tmvp_bank_1100_spares
FINAL_DIR_tmvp_spares           ?= build/signoff/tmvp_spares
FINAL_DIR_tmvp_1100_spares      ?= build/signoff/tmvp_1100_spares
CHECK_NETLIST_tmvp_bank       ?= $(FINAL_DIR_tmvp_bank)/layout/final.v
CHECK_NETLIST_tmvp            ?= $(FINAL_DIR_tmvp)/layout/final.v
CHECK_NETLIST_tmvp_eco1       ?= $(FINAL_DIR_tmvp_eco1)/layout/final.v
CHECK_NETLIST_tmvp_bank_1100  ?= $(FINAL_DIR_tmvp_bank_1100)/layout/final.v
CHECK_NETLIST_tmvp_1100       ?= $(FINAL_DIR_tmvp_1100)/layout/final.v
CHECK_NETLIST_tmvp_eco2       ?= $(FINAL_DIR_tmvp_eco2)/layout/final.v
CHECK_NETLIST_tmvp_1100_eco2  ?= $(FINAL_DIR_tmvp_1100_eco2)/layout/final.v
CHECK_NETLIST_tmvp_bank_spares      ?= $(FINAL_DIR_tmvp_bank_spares)/layout/final.v
CHECK_NETLIST_tmvp_bank_1100_spares ?= $(FINAL_DIR_tmvp_bank_1100_spares)/layout/final.v
CHECK_NETLIST_tmvp_spares           ?= $(FINAL_DIR_tmvp_spares)/layout/final.v
CHECK_NETLIST_tmvp_1100_spares      ?= $(FINAL_DIR_tmvp_1100_spares)/layout/final.v
CHECK_SPEF_DIR_tmvp_bank      ?= $(FINAL_DIR_tmvp_bank)/parasitics
CHECK_SPEF_DIR_tmvp           ?= $(FINAL_DIR_tmvp)/parasitics
CHECK_SPEF_DIR_tmvp_eco1      ?= $(FINAL_DIR_tmvp_eco1)/parasitics
CHECK_SPEF_DIR_tmvp_bank_1100 ?= $(FINAL_DIR_tmvp_bank_1100)/parasitics
CHECK_SPEF_DIR_tmvp_1100      ?= $(FINAL_DIR_tmvp_1100)/parasitics
CHECK_SPEF_DIR_tmvp_eco2      ?= $(FINAL_DIR_tmvp_eco2)/parasitics
CHECK_SPEF_DIR_tmvp_1100_eco2 ?= $(FINAL_DIR_tmvp_1100_eco2)/parasitics
CHECK_SPEF_DIR_tmvp_bank_spares      ?= $(FINAL_DIR_tmvp_bank_spares)/parasitics
CHECK_SPEF_DIR_tmvp_bank_1100_spares ?= $(FINAL_DIR_tmvp_bank_1100_spares)/parasitics
CHECK_SPEF_DIR_tmvp_spares           ?= $(FINAL_DIR_tmvp_spares)/parasitics
CHECK_SPEF_DIR_tmvp_1100_spares      ?= $(FINAL_DIR_tmvp_1100_spares)/parasitics

# Netlists that make up each level down to its leaf cells. The ECO keeps the
# released partition, the grade's top holds the grade's partition, and a
# spares top its grade's spares partition.
level_netlists_tmvp_bank      = $(CHECK_NETLIST_tmvp_bank)
level_netlists_tmvp           = $(CHECK_NETLIST_tmvp) $(CHECK_NETLIST_$(PARTITION_LEVEL_tmvp))
level_netlists_tmvp_eco1      = $(CHECK_NETLIST_tmvp_eco1) $(CHECK_NETLIST_$(PARTITION_LEVEL_tmvp_eco1))
level_netlists_tmvp_bank_1100 = $(CHECK_NETLIST_tmvp_bank_1100)
level_netlists_tmvp_1100      = $(CHECK_NETLIST_tmvp_1100) $(CHECK_NETLIST_$(PARTITION_LEVEL_tmvp_1100))
level_netlists_tmvp_eco2      = $(CHECK_NETLIST_tmvp_eco2) $(CHECK_NETLIST_$(PARTITION_LEVEL_tmvp_eco2))
level_netlists_tmvp_1100_eco2 = $(CHECK_NETLIST_tmvp_1100_eco2) $(CHECK_NETLIST_$(PARTITION_LEVEL_tmvp_1100_eco2))
level_netlists_tmvp_bank_spares      = $(CHECK_NETLIST_tmvp_bank_spares)
level_netlists_tmvp_bank_1100_spares = $(CHECK_NETLIST_tmvp_bank_1100_spares)
level_netlists_tmvp_spares           = $(CHECK_NETLIST_tmvp_spares) $(CHECK_NETLIST_$(PARTITION_LEVEL_tmvp_spares))
level_netlists_tmvp_1100_spares      = $(CHECK_NETLIST_tmvp_1100_spares) \
                                       $(CHECK_NETLIST_$(PARTITION_LEVEL_tmvp_1100_spares))

# RTL and testbench files of a level's design description, and its package
design_rtl     = $(call checks_json,$(CHECK_DESIGN_$(1)),["files"])
design_bench   = $(call checks_json,$(CHECK_DESIGN_$(1)),["bench"]["files"])
design_package = $(filter %/tmvp_pkg.sv,$(call design_rtl,$(1)))

# ============================================================================
# Netlist checks, at each level
# ============================================================================

# Each level is judged on its own cells, so the top's netlist is read
# without the partition's.
define netlist_checks
.PHONY: checks-cells-$(1) checks-slvt-$(1) checks-gating-$(1) checks-hold-$(1)

checks-cells-$(1):
	$$(call checks_python,approved_cells) $$(CHECK_NETLIST_$(1)) --top $(CHECK_MODULE_$(1)) $$(checks_kit) \
	  --label approved_cells_$(1)

checks-slvt-$(1):
	$$(call checks_python,slvt_share) $$(CHECK_NETLIST_$(1)) --top $(CHECK_MODULE_$(1)) $$(checks_kit) --label slvt_share_$(1)

checks-gating-$(1):
	@mkdir -p $(CHECKS_DIR)/$(1)
	$$(call checks_python,clock_gating) $$(CHECK_NETLIST_$(1)) --top $(CHECK_MODULE_$(1)) $$(checks_kit) \
	  --list $(CHECKS_DIR)/$(1)/ungated_flops.txt --label clock_gating_$(1)

checks-hold-$(1):
	$$(call checks_python,hold_buffers) $$(CHECK_NETLIST_$(1)) --top $(CHECK_MODULE_$(1)) $$(checks_kit) --label hold_buffers_$(1)
endef

$(foreach level,$(CHECK_LEVELS) $(CHECK_BESIDE_LEVELS),$(eval $(call netlist_checks,$(level))))

# ============================================================================
# Scan shift
# ============================================================================

SCAN_BENCH_tmvp_bank      := $(CHECKS_SCRIPTS)/tmvp_bank_scan_shift.sv
SCAN_BENCH_tmvp           := $(CHECKS_SCRIPTS)/tmvp_scan_shift.sv
SCAN_BENCH_tmvp_eco1      := $(SCAN_BENCH_tmvp)
SCAN_BENCH_tmvp_bank_1100 := $(SCAN_BENCH_tmvp_bank)
SCAN_BENCH_tmvp_1100      := $(SCAN_BENCH_tmvp)
SCAN_BENCH_tmvp_eco2      := $(SCAN_BENCH_tmvp)
SCAN_BENCH_tmvp_1100_eco2 := $(SCAN_BENCH_tmvp)
SCAN_BENCH_tmvp_bank_spares      := $(SCAN_BENCH_tmvp_bank)
SCAN_BENCH_tmvp_bank_1100_spares := $(SCAN_BENCH_tmvp_bank)
SCAN_BENCH_tmvp_spares           := $(SCAN_BENCH_tmvp)
SCAN_BENCH_tmvp_1100_spares      := $(SCAN_BENCH_tmvp)

$(CHECKS_DIR)/models/cells.v: $(CHECKS_SCRIPTS)/cell_models.py
	$(call checks_python,cell_models) $@ --platform $(PLATFORM_DIR)

# run_scan LEVEL NETLISTS FOLDER
define run_scan
	@mkdir -p $(3)
	$(call checks_python,scan_chains) $(2) --top $(CHECK_MODULE_$(1)) $(checks_kit) --plusargs $(3)/chains.args \
	  --label scan_chains_$(1)
	printf '%s\n' $(CHECKS_DIR)/models/cells.v $(macro_models) $(2) \
	  $(CHECKS_SCRIPTS)/scan_shift_player.sv $(SCAN_BENCH_$(1)) > $(3)/files.f
	if $(CHECK_SIM) -f $(3)/files.f -nospecify --top $(CHECK_MODULE_$(1))_scan_shift -f $(3)/chains.args \
	  +seed=$(CHECK_SEED) > $(3)/sim.log 2>&1; then echo 0 > $(3)/status; else echo $$? > $(3)/status; fi
	$(call checks_python,sim_result) $(3)/sim.log --status $(3)/status --summary SCAN_SHIFT \
	  --label scan_shift_$(1)
endef

define scan_checks
.PHONY: checks-scan-$(1)
checks-scan-$(1): $(CHECKS_DIR)/models/cells.v
	$$(call run_scan,$(1),$$(level_netlists_$(1)),$(CHECKS_DIR)/$(1)/scan)
endef

$(foreach level,$(CHECK_LEVELS) $(CHECK_BESIDE_LEVELS),$(eval $(call scan_checks,$(level))))

# ============================================================================
# Checks of each top
# ============================================================================

# The release's top keeps its rule names and folders. A top changed by ECO,
# or a grade's top, gets its name after each rule, a folder of its own and
# its name after each label. Each rule reads its top from the target's own
# variables.
CHECK_TOPS   := tmvp $(CHECK_ECO_LEVELS) $(CHECK_GRADE_TOPS) $(CHECK_SPARES_TOPS)
TOP_CHECKS   := reset reset-netlist clock-tree flat-timing clock-slew power
check_suffix  = $(if $(filter $(1),$(CHECK_BESIDE_LEVELS)),-$(1))
top_checks    = $(foreach top,$(CHECK_TOPS),checks-$(1)$(call check_suffix,$(top)))

# top_settings LEVEL
define top_settings
$(foreach check,$(TOP_CHECKS),checks-$(check)$(call check_suffix,$(1))): top := $(1)
$(foreach check,$(TOP_CHECKS),checks-$(check)$(call check_suffix,$(1))): \
  top_dir := $(CHECKS_DIR)$(if $(filter $(1),$(CHECK_BESIDE_LEVELS)),/$(1))
$(foreach check,$(TOP_CHECKS),checks-$(check)$(call check_suffix,$(1))): \
  top_label := $(if $(filter $(1),$(CHECK_BESIDE_LEVELS)),_$(1))
$(foreach check,reset reset-netlist power,checks-$(check)$(call check_suffix,$(1))): $(CHECK_SOURCES_$(1))
endef

$(foreach top,$(CHECK_TOPS),$(eval $(call top_settings,$(top))))

# ============================================================================
# Four-state reset check
# ============================================================================

RESET_BENCH := $(CHECKS_SCRIPTS)/tmvp_reset_check.sv
RESET_RTL    = $(call design_rtl,tmvp)

# run_reset FILES FOLDER LABEL
define run_reset
	@mkdir -p $(2)
	printf '%s\n' $(1) $(RESET_BENCH) > $(2)/files.f
	if $(CHECK_SIM) -f $(2)/files.f -nospecify --top tmvp_reset_check +seed=$(CHECK_SEED) \
	  > $(2)/sim.log 2>&1; then echo 0 > $(2)/status; else echo $$? > $(2)/status; fi
	$(call checks_python,sim_result) $(2)/sim.log --status $(2)/status --summary RESET_CHECK --label $(3)
endef

# run_reset_quiet FILES FOLDER: the same as one command, for the selftest
run_reset_quiet = ( mkdir -p $(2) && printf '%s\n' $(1) $(RESET_BENCH) > $(2)/files.f && \
                    $(CHECK_SIM) -f $(2)/files.f -nospecify --top tmvp_reset_check +seed=$(CHECK_SEED) > $(2)/sim.log 2>&1; \
                    echo $$? > $(2)/status; $(call checks_python,sim_result) $(2)/sim.log --status $(2)/status \
                    --summary RESET_CHECK --label reset_check )

.PHONY: $(call top_checks,reset) $(call top_checks,reset-netlist)

# The clock gate wrapper holds the kit's ICG cell, so the RTL runs with the
# cell models too.
$(call top_checks,reset): $(CHECKS_DIR)/models/cells.v
	@test -n "$(call design_rtl,$(top))" || { echo "FAIL reset_check_rtl$(top_label): no RTL list in designs/$(CHECK_DESIGN_$(top)).json"; exit 1; }
	$(call run_reset,$(CHECKS_DIR)/models/cells.v $(call design_rtl,$(top)) $(macro_models),$(top_dir)/reset/rtl,reset_check_rtl$(top_label))

$(call top_checks,reset-netlist): $(CHECKS_DIR)/models/cells.v
	@$(call need_files,reset_check_netlist$(top_label),$(level_netlists_$(top)))
	$(call run_reset,$(call design_package,$(top)) $(CHECKS_DIR)/models/cells.v $(macro_models) $(level_netlists_$(top)), \
	  $(top_dir)/reset/netlist,reset_check_netlist$(top_label))

# ============================================================================
# Flat timing across the levels
# ============================================================================

# timer_env LEVEL MODE CORNER RESULT
define timer_env
	CELLS_DIR=$(CELLS_DIR) PLATFORM_DIR=$(PLATFORM_DIR) CHECK_MACROS="$(CHECK_MACROS)" \
	CHECK_TOP=$(CHECK_MODULE_$(1)) CHECK_NETLISTS="$(level_netlists_$(1))" \
	CHECK_PARTITION=$(CHECK_PARTITION_$(1)) \
	CHECK_SPEF=$(CHECK_SPEF_DIR_$(1))/$(3).spef CHECK_PARTITION_SPEF=$(CHECK_SPEF_DIR_$(PARTITION_LEVEL_$(1)))/$(3).spef \
	CHECK_SDC=constraints/$(CHECK_SDC_NAME_$(1))_$(2).sdc CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_RESULT=$(4)
endef

# timer_session SCRIPT LEVEL MODE CORNER FOLDER: a failing session still
# leaves its result, which the summary reads.
define timer_session
	mkdir -p $(5)
	rm -f $(5)/$(2)_$(3)_$(4).txt
	$(call timer_env,$(2),$(3),$(4),$(5)/$(2)_$(3)_$(4).txt) \
	  $(CHECK_TIMER) $(CHECKS_SCRIPTS)/$(1).tcl > $(5)/$(2)_$(3)_$(4).log 2>&1 || true
	grep -h "^\(PASS\|FAIL\) $(1)" $(5)/$(2)_$(3)_$(4).log || tail -5 $(5)/$(2)_$(3)_$(4).log

endef

TIMING_MODES   := func shift
TIMING_CORNERS := SS FF
SLEW_CORNERS   := SS TT FF

# The partition alone under its own constraints, and the flat top under the
# top's. A top changed by ECO keeps the released partition, so only its flat
# top is timed again. The grade times its own partition under the grade's
# constraints.
slew_levels_tmvp      := $(CHECK_LEVELS)
slew_levels_tmvp_eco1 := tmvp_eco1
slew_levels_tmvp_1100 := tmvp_bank_1100 tmvp_1100
slew_levels_tmvp_eco2 := tmvp_eco2
slew_levels_tmvp_1100_eco2 := tmvp_1100_eco2
slew_levels_tmvp_spares      := tmvp_spares
slew_levels_tmvp_1100_spares := tmvp_bank_1100_spares tmvp_1100_spares

.PHONY: $(call top_checks,clock-tree) $(call top_checks,flat-timing) $(call top_checks,clock-slew)

# The session's own status decides, so a timer that stops early fails the rule
$(call top_checks,clock-tree):
	@mkdir -p $(top_dir)/clock_tree
	rm -f $(top_dir)/clock_tree/$(top)_func_SS.txt
	$(call timer_env,$(top),func,SS,$(top_dir)/clock_tree/$(top)_func_SS.txt) \
	  $(CHECK_TIMER) $(CHECKS_SCRIPTS)/clock_tree.tcl > $(top_dir)/clock_tree/$(top)_func_SS.log 2>&1 \
	  && status=0 || status=$$?; \
	  grep -v "^\[\|^read \|^Warning" $(top_dir)/clock_tree/$(top)_func_SS.log || true; \
	  if grep -q "^PASS clock_tree" $(top_dir)/clock_tree/$(top)_func_SS.log && [ $$status -eq 0 ]; then exit 0; fi; \
	  grep -q "^FAIL clock_tree" $(top_dir)/clock_tree/$(top)_func_SS.log \
	  || echo "FAIL clock_tree$(top_label): the session ended with status $$status"; exit 1

$(call top_checks,flat-timing):
	$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS), \
	  $(call timer_session,flat_timing,$(top),$(mode),$(corner),$(top_dir)/flat_timing)))
	$(call checks_python,summary) timing --label flat_timing$(top_label) \
	  $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(top_dir)/flat_timing/$(top)_$(mode)_$(corner).txt))

$(call top_checks,clock-slew):
	$(foreach level,$(slew_levels_$(top)),$(foreach mode,$(TIMING_MODES),$(foreach corner,$(SLEW_CORNERS), \
	  $(call timer_session,clock_slew,$(level),$(mode),$(corner),$(top_dir)/clock_slew))))
	$(call checks_python,summary) slew --label clock_slew$(top_label) \
	  $(foreach level,$(slew_levels_$(top)),$(foreach mode,$(TIMING_MODES),$(foreach corner,$(SLEW_CORNERS), \
	  $(top_dir)/clock_slew/$(level)_$(mode)_$(corner).txt)))

# ============================================================================
# Idle power
# ============================================================================

# Each test of the testbench runs twice on the final netlist: whole, where
# it must pass and print the window that it measures (FIGURE lines), then
# again up to the end of that window with its activity dumped. Power is read
# at the typical corner, as sign-off reads it.
POWER_CORNER := TT
POWER_WINDOW_idle     := idle_start_ns idle_end_ns
POWER_WINDOW_workload := window_start_ns window_end_ns

# The testbench of a level's design description, after the RTL package
bench_tb = $(call design_package,$(1)) $(filter %.sv,$(call design_bench,$(1)))

# Both runs start from the same random register state, as silicon does.
# Registers without a reset then cannot hold the netlist's traffic at
# unknown; the reset check judges those from an unknown start.
POWER_START ?= -initreg random:$(CHECK_SEED)

# bench_plusargs LEVEL TEST: plusargs of the test in the level's design
# description, less the test and seed that the power runs set themselves
bench_plusargs = $(filter-out +test=% +seed=%,$(shell python3 -c 'import json, sys; \
                   print(" ".join(" ".join(entry.split()[1:]) for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"] \
                   if entry.split()[0] == "+test=" + sys.argv[2]))' designs/$(CHECK_DESIGN_$(1)).json $(2) 2>/dev/null))

# core_period LEVEL: period of clk_core in the level's design description, as the bench prints it
core_period = $(shell python3 -c 'import json, sys; \
                print(" ".join("%.3f" % clock["period_ns"] for clock in json.load(open(sys.argv[1]))["clocks"] \
                if clock["port"] == "clk_core"))' designs/$(CHECK_DESIGN_$(1)).json 2>/dev/null)

# The bench runs at 1 ns unless told otherwise, so a grade's runs take the
# period from its design description, and its log must show that period.
POWER_PLUSARGS_tmvp_1100 = $(call bench_plusargs,tmvp_1100,$(1))
POWER_PLUSARGS_tmvp_1100_eco2 = $(call bench_plusargs,tmvp_1100_eco2,$(1))
POWER_PLUSARGS_tmvp_1100_spares = $(call bench_plusargs,tmvp_1100_spares,$(1))
power_test               = $(strip +test=$(1) $(call POWER_PLUSARGS_$(2),$(1)))

# power_run TEST LEVEL FOLDER LABEL
define power_run
	@mkdir -p $(3)/power/$(1)
	@test -n "$(call design_bench,$(2))" || { echo "FAIL idle_power$(4): no testbench list in designs/$(CHECK_DESIGN_$(2)).json"; exit 1; }
	printf '%s\n' $(CHECKS_DIR)/models/cells.v $(macro_models) $(level_netlists_$(2)) $(call bench_tb,$(2)) \
	  > $(3)/power/$(1)/netlist.f
	$(CHECK_SIM) -f $(3)/power/$(1)/netlist.f -nospecify $(POWER_START) --top tmvp_tb $(call power_test,$(1),$(2)) \
	  +seed=$(CHECK_SEED) > $(3)/power/$(1)/bench.log 2>&1 || true
	grep -q "^BENCH PASS" $(3)/power/$(1)/bench.log || { grep -v warning $(3)/power/$(1)/bench.log \
	  | tail -5; echo "FAIL idle_power$(4): the $(1) test does not pass on the netlist"; exit 1; }
	$(if $(filter $(2),$(CHECK_GRADE_LEVELS) $(CHECK_GRADE_SPARES)),grep -q "core period $(call core_period,$(2)) ns$$" \
	  $(3)/power/$(1)/bench.log || { echo "FAIL idle_power$(4): the $(1) test did not run at the core period \
	  '$(call core_period,$(2))' ns of designs/$(CHECK_DESIGN_$(2)).json"; exit 1; })
	$(call checks_python,bench_window) $(3)/power/$(1)/bench.log --begin $(word 1,$(POWER_WINDOW_$(1))) \
	  --end $(word 2,$(POWER_WINDOW_$(1))) --output $(3)/power/$(1)/window.args
	$(CHECK_SIM) -f $(3)/power/$(1)/netlist.f $(CHECKS_SCRIPTS)/dump_window.sv -nospecify $(POWER_START) \
	  --top tmvp_tb --top dump_window \
	  -DDUMP_SCOPE=tmvp_tb.dut $(call power_test,$(1),$(2)) +seed=$(CHECK_SEED) -f $(3)/power/$(1)/window.args \
	  +dump_file=$(3)/power/$(1)/activity.vcd > $(3)/power/$(1)/dump.log 2>&1 \
	  || { tail -5 $(3)/power/$(1)/dump.log; echo "FAIL idle_power$(4): no activity dump of the $(1) test"; exit 1; }
	grep -q "^DUMP_WINDOW PASS" $(3)/power/$(1)/dump.log
	rm -f $(3)/power/$(1).txt
	$(call timer_env,$(2),func,$(POWER_CORNER),$(3)/power/$(1).txt) \
	  CHECK_VCD=$(3)/power/$(1)/activity.vcd CHECK_VCD_SCOPE=tmvp_tb/dut \
	  $(CHECK_POWER_TIMER) $(CHECKS_SCRIPTS)/power.tcl > $(3)/power/$(1)/power.log 2>&1 || true
	grep -h "^\(PASS\|FAIL\) power" $(3)/power/$(1)/power.log || tail -5 $(3)/power/$(1)/power.log
	rm -f $(3)/power/$(1)/activity.vcd
endef

.PHONY: $(call top_checks,power)
$(call top_checks,power): $(CHECKS_DIR)/models/cells.v
	@$(call need_files,idle_power$(top_label),$(level_netlists_$(top)) $(foreach level,$(PARTITION_LEVEL_$(top)) $(top), \
	  $(CHECK_SPEF_DIR_$(level))/$(POWER_CORNER).spef))
	$(call power_run,idle,$(top),$(top_dir),$(top_label))
	$(call power_run,workload,$(top),$(top_dir),$(top_label))
	$(call checks_python,summary) power --label idle_power$(top_label) --limit 15 \
	  $(top_dir)/power/idle.txt $(top_dir)/power/workload.txt

# ============================================================================
# Utilization of the final layout
# ============================================================================

# The routed database of each level against the target of its flow settings.
# It is laypnr's own database, so only laypnr reads it. The ECO keeps the
# released top's settings and target, and a spares level its start's. A
# grade's settings source the release's, from the project folder, as the
# flow reads them.
CHECK_DB_tmvp_bank            ?= build/tmvp_bank/final.odb
CHECK_DB_tmvp                 ?= build/tmvp/final.odb
CHECK_DB_tmvp_eco1            ?= build/tmvp_eco1/final.odb
CHECK_DB_tmvp_bank_1100       ?= build/tmvp_bank_1100/final.odb
CHECK_DB_tmvp_1100            ?= build/tmvp_1100/final.odb
CHECK_DB_tmvp_eco2            ?= build/tmvp_eco2/final.odb
CHECK_DB_tmvp_1100_eco2       ?= build/tmvp_1100_eco2/final.odb
CHECK_DB_tmvp_bank_spares      ?= build/tmvp_bank_spares/final.odb
CHECK_DB_tmvp_bank_1100_spares ?= build/tmvp_bank_1100_spares/final.odb
CHECK_DB_tmvp_spares           ?= build/tmvp_spares/final.odb
CHECK_DB_tmvp_1100_spares      ?= build/tmvp_1100_spares/final.odb
CHECK_SETTINGS_tmvp_bank      ?= flow/settings/tmvp_bank.tcl
CHECK_SETTINGS_tmvp           ?= flow/settings/tmvp.tcl
CHECK_SETTINGS_tmvp_eco1      ?= flow/settings/tmvp.tcl
CHECK_SETTINGS_tmvp_bank_1100 ?= flow/settings/tmvp_bank_1100.tcl
CHECK_SETTINGS_tmvp_1100      ?= flow/settings/tmvp_1100.tcl
CHECK_SETTINGS_tmvp_eco2      ?= flow/settings/tmvp.tcl
CHECK_SETTINGS_tmvp_1100_eco2 ?= flow/settings/tmvp_1100.tcl
CHECK_SETTINGS_tmvp_bank_spares      ?= flow/settings/tmvp_bank.tcl
CHECK_SETTINGS_tmvp_bank_1100_spares ?= flow/settings/tmvp_bank_1100.tcl
CHECK_SETTINGS_tmvp_spares           ?= flow/settings/tmvp.tcl
CHECK_SETTINGS_tmvp_1100_spares      ?= flow/settings/tmvp_1100.tcl
UTILIZATION_TIMER             ?= laypnr -exit -no_splash -threads $(CHECKS_THREADS)

# utilization_env LEVEL
utilization_env = CHECK_LEVEL=$(1) CHECK_DB=$(CHECK_DB_$(1)) CHECK_SETTINGS=$(CHECK_SETTINGS_$(1))

define utilization_checks
.PHONY: checks-utilization-$(1)
checks-utilization-$(1):
	@mkdir -p $(CHECKS_DIR)/$(1)
	@$$(call utilization_env,$(1)) $$(UTILIZATION_TIMER) $(CHECKS_SCRIPTS)/utilization_check.tcl \
	  > $(CHECKS_DIR)/$(1)/utilization.log 2>&1 && status=0 || status=$$$$?; \
	  grep -h "^\(PASS\|FAIL\|spares\) utilization" $(CHECKS_DIR)/$(1)/utilization.log \
	  || tail -5 $(CHECKS_DIR)/$(1)/utilization.log; \
	  if [ $$$$status -eq 0 ] && grep -q "^PASS utilization" $(CHECKS_DIR)/$(1)/utilization.log; then exit 0; fi; \
	  grep -q "^FAIL utilization" $(CHECKS_DIR)/$(1)/utilization.log \
	  || echo "FAIL utilization_$(1): the session ended with status $$$$status"; exit 1
endef

$(foreach level,$(CHECK_LEVELS) $(CHECK_BESIDE_LEVELS),$(eval $(call utilization_checks,$(level))))

# ============================================================================
# Reach of the spare-cell islands
# ============================================================================

# Every register of a spares level against its nearest island, on the final
# DEF. A top reads its spares partition's abstract for the partition's size.
SPARE_LEFS            := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram*.lef
SPARE_REACH_PARTITION := 15
SPARE_REACH_TOP       := 25

CHECK_DEF_tmvp_bank_spares      ?= build/tmvp_bank_spares/final.def
CHECK_DEF_tmvp_bank_1100_spares ?= build/tmvp_bank_1100_spares/final.def
CHECK_DEF_tmvp_spares           ?= build/tmvp_spares/final.def
CHECK_DEF_tmvp_1100_spares      ?= build/tmvp_1100_spares/final.def

# Islands of each level, from the planner's grids of the block plan
SPARE_ISLANDS_tmvp_bank_spares      := 9
SPARE_ISLANDS_tmvp_bank_1100_spares := 9
SPARE_ISLANDS_tmvp_spares           := 47
SPARE_ISLANDS_tmvp_1100_spares      := 47

spare_reach = $(if $(filter $(1),$(CHECK_SPARES_TOPS)),$(SPARE_REACH_TOP),$(SPARE_REACH_PARTITION))
spare_lefs  = $(SPARE_LEFS) $(if $(filter $(1),$(CHECK_SPARES_TOPS)), \
                build/$(PARTITION_LEVEL_$(1))/abstract/$(PARTITION_LEVEL_$(1)).lef)

# reach_run LEVEL DEF ISLANDS LABEL [LIST]
reach_run = $(call checks_python,spare_reach) --def $(2) $(foreach lef,$(call spare_lefs,$(1)),--lef "$(lef)") \
              --reach $(call spare_reach,$(1)) --islands $(3) $(if $(5),--list $(5)) --label $(4)

define reach_checks
.PHONY: checks-reach-$(1)
checks-reach-$(1):
	@mkdir -p $(CHECKS_DIR)/$(1)
	$$(call reach_run,$(1),$$(CHECK_DEF_$(1)),$(SPARE_ISLANDS_$(1)),spare_reach_$(1),$(CHECKS_DIR)/$(1)/spare_reach.txt)
endef

$(foreach level,$(CHECK_SPARES_LEVELS),$(eval $(call reach_checks,$(level))))

# ============================================================================
# All checks
# ============================================================================

CHECKS_NETLIST := $(foreach level,$(CHECK_LEVELS),checks-cells-$(level) checks-slvt-$(level) \
                  checks-gating-$(level) checks-hold-$(level) checks-scan-$(level))
CHECKS_ALL := $(CHECKS_NETLIST) checks-reset checks-reset-netlist checks-clock-tree \
              checks-flat-timing checks-clock-slew checks-power \
              $(foreach level,$(CHECK_LEVELS),checks-utilization-$(level))

# eco_checks LEVEL: the top's own cells, and every check of the flat top
eco_checks = $(foreach check,cells slvt gating hold scan reset reset-netlist clock-tree flat-timing \
               clock-slew power utilization,checks-$(check)-$(1))

# grade_checks PARTITION TOP: the grade's partition alone, then its top as an ECO's
grade_checks = $(foreach check,cells slvt gating hold scan utilization,checks-$(check)-$(1)) $(call eco_checks,$(2))

# Every check runs, and the rule fails at the end if any one failed
.PHONY: checks checks-eco1 checks-1100 checks-eco2 checks-1100-eco2
checks:
	@failed=""; for check in $(CHECKS_ALL); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; echo "checks: all passed"

checks-eco1:
	@failed=""; for check in $(call eco_checks,tmvp_eco1); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks-eco1 failed:$$failed"; exit 1; fi; echo "checks-eco1: all passed"

checks-1100:
	@failed=""; for check in $(call grade_checks,tmvp_bank_1100,tmvp_1100); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks-1100 failed:$$failed"; exit 1; fi; echo "checks-1100: all passed"

# ECO 2's tops keep their partitions, whose checks run under checks and
# checks-1100
checks-eco2 checks-1100-eco2: checks-%:
	@failed=""; for check in $(call eco_checks,$(ECO_CHECK_LEVEL_$*)); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks-$* failed:$$failed"; exit 1; fi; echo "checks-$*: all passed"

ECO_CHECK_LEVEL_eco2      := tmvp_eco2
ECO_CHECK_LEVEL_1100-eco2 := tmvp_1100_eco2

# ============================================================================
# Spares levels beside their starts
# ============================================================================

CHECK_LOG_DIR := $(CHECKS_DIR)/logs

# spares_checks PARTITION TOP: the spares partition as the grade's, its top
# as an ECO's, and the islands' reach at both
spares_checks = $(foreach check,cells slvt gating hold scan utilization reach,checks-$(check)-$(1)) \
                $(call eco_checks,$(2)) checks-reach-$(2)

SPARES_CHECK_LEVELS_spares      := tmvp_bank_spares tmvp_spares
SPARES_CHECK_LEVELS_1100-spares := tmvp_bank_1100_spares tmvp_1100_spares

# Every check runs, each into a log of its own that the tables below read,
# and the rule fails at the end if any one failed
.PHONY: checks-spares checks-1100-spares
checks-spares checks-1100-spares: checks-%:
	@mkdir -p $(CHECK_LOG_DIR); failed=""; \
	for check in $(call spares_checks,$(word 1,$(SPARES_CHECK_LEVELS_$*)),$(word 2,$(SPARES_CHECK_LEVELS_$*))); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check > $(CHECK_LOG_DIR)/$$check.log 2>&1 \
	  || failed="$$failed $$check"; cat $(CHECK_LOG_DIR)/$$check.log; \
	done; \
	if [ -n "$$failed" ]; then echo "checks-$* failed:$$failed"; exit 1; fi; echo "checks-$*: all passed"

# The netlist checks print their figures alone, so a level that has no log
# of one runs it once into its log. The other figures come from the results
# that the checks of the start wrote, which must be there. A run without a
# verdict, make -n among them, leaves no log to be read later.
$(CHECK_LOG_DIR)/%.log:
	@mkdir -p $(@D)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $* > $@.new 2>&1; \
	  if grep -q "^\(PASS\|FAIL\) " $@.new; then mv $@.new $@; else cat $@.new; fi

SPARES_START_tmvp_bank_spares      := tmvp_bank
SPARES_START_tmvp_bank_1100_spares := tmvp_bank_1100
SPARES_START_tmvp_spares           := tmvp_eco2
SPARES_START_tmvp_1100_spares      := tmvp_1100_eco2

# before_after_logs LEVEL
before_after_logs = $(foreach level,$(SPARES_START_$(1)) $(1),$(foreach check,cells slvt gating hold, \
                      $(CHECK_LOG_DIR)/checks-$(check)-$(level).log)) $(CHECK_LOG_DIR)/checks-reach-$(1).log

define before_after
.PHONY: checks-before-after-$(1)
checks-before-after-$(1): $$(call before_after_logs,$(1))
	@mkdir -p $(CHECKS_DIR)/$(1)
	$$(call checks_python,before_after) --start $(SPARES_START_$(1)) --spares $(1) --results $(CHECKS_DIR) \
	  --logs $(CHECK_LOG_DIR) $(if $(filter $(1),$(CHECK_SPARES_TOPS)),--top) \
	  --output $(CHECKS_DIR)/$(1)/before_after.txt
endef

$(foreach level,$(CHECK_SPARES_LEVELS),$(eval $(call before_after,$(level))))

# ============================================================================
# Each check on a known bad input
# ============================================================================

# The selftest passes when every check fails on its faulty copy. Its
# netlist faults run on the partition's routed netlist, since the stitched
# one has no BUFx2 yet for the approved-cell fault to swap.
SELFTEST_DIR     := $(CHECKS_DIR)/selftest
SELFTEST_NETLIST ?= build/tmvp_bank/final.v
SELFTEST_TOP     ?= build/tmvp/scan_stitch.v
SELFTEST_DB      ?= build/tmvp_bank/scan_stitch.odb

# quiet_timer SCRIPT LOG ENVIRONMENT [TIMER]: the session's verdict line alone
quiet_timer = ( $(3) $(or $(4),$(CHECK_TIMER)) $(CHECKS_SCRIPTS)/$(1).tcl > $(2) 2>&1; status=$$?; \
                grep -h "^\(PASS\|FAIL\) " $(2); exit $$status )

# expect_fail NAME COMMAND
define expect_fail
	@echo "selftest $(1):"
	@if $(2); then echo "selftest $(1): a faulty input passed"; exit 1; else echo "selftest $(1): refused, as it must be"; fi
endef

.PHONY: checks-selftest
checks-selftest: $(CHECKS_DIR)/models/cells.v $(CHECK_SOURCES_tmvp_eco1)
	@mkdir -p $(SELFTEST_DIR)
	$(foreach fault,unapproved slvt ungated hold chain, \
	  $(call checks_python,break_netlist) $(fault) $(SELFTEST_NETLIST) $(SELFTEST_DIR)/$(fault).v$(newline))
	$(call expect_fail,approved_cells,$(call checks_python,approved_cells) $(SELFTEST_DIR)/unapproved.v $(checks_kit))
	$(call expect_fail,slvt_share,$(call checks_python,slvt_share) $(SELFTEST_DIR)/slvt.v $(checks_kit))
	$(call expect_fail,clock_gating,$(call checks_python,clock_gating) $(SELFTEST_DIR)/ungated.v $(checks_kit))
	$(call expect_fail,hold_buffers,$(call checks_python,hold_buffers) $(SELFTEST_DIR)/hold.v $(checks_kit))
	$(call expect_fail,scan_chains,$(call checks_python,scan_chains) $(SELFTEST_DIR)/chain.v $(checks_kit))

# The shift test of the broken copy expects the intact chain
	$(call checks_python,scan_chains) $(SELFTEST_NETLIST) $(checks_kit) --plusargs $(SELFTEST_DIR)/chains.args
	printf '%s\n' $(CHECKS_DIR)/models/cells.v $(macro_models) $(SELFTEST_DIR)/chain.v \
	  $(CHECKS_SCRIPTS)/scan_shift_player.sv $(SCAN_BENCH_tmvp_bank) > $(SELFTEST_DIR)/chain.f
	if $(CHECK_SIM) -f $(SELFTEST_DIR)/chain.f -nospecify --top tmvp_bank_scan_shift -f $(SELFTEST_DIR)/chains.args \
	  > $(SELFTEST_DIR)/chain.log 2>&1; then echo 0 > $(SELFTEST_DIR)/chain.status; \
	  else echo $$? > $(SELFTEST_DIR)/chain.status; fi
	$(call expect_fail,scan_shift,$(call checks_python,sim_result) $(SELFTEST_DIR)/chain.log \
	  --status $(SELFTEST_DIR)/chain.status --summary SCAN_SHIFT --label scan_shift)

# Timer checks without parasitics print their figures and fail
	$(call expect_fail,clock_tree,$(call quiet_timer,clock_tree,$(SELFTEST_DIR)/clock_tree.log, \
	  $(call timer_env,tmvp_bank,func,SS,$(SELFTEST_DIR)/clock_tree.txt) CHECK_NETLISTS=$(SELFTEST_NETLIST) CHECK_SPEF=))
	$(call expect_fail,flat_timing,$(call quiet_timer,flat_timing,$(SELFTEST_DIR)/flat_timing.log, \
	  $(call timer_env,tmvp_bank,func,FF,$(SELFTEST_DIR)/flat_timing.txt) CHECK_NETLISTS=$(SELFTEST_NETLIST) CHECK_SPEF=))

# A timer that stops before its verdict fails the clock tree rule
	$(call expect_fail,clock_tree_stopped,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
	  checks-clock-tree CHECKS_DIR=$(SELFTEST_DIR)/stopped CHECK_TIMER=false > $(SELFTEST_DIR)/clock_tree_stopped.log 2>&1)

# Clock-path slew against a limit that the untimed tree breaks
	cp constraints/tmvp_bank_func.sdc $(SELFTEST_DIR)/slew_limit.sdc
	echo "set_max_transition 60 -clock_path [get_clocks clk_core]" >> $(SELFTEST_DIR)/slew_limit.sdc
	$(call expect_fail,clock_slew,$(call quiet_timer,clock_slew,$(SELFTEST_DIR)/clock_slew.log, \
	  $(call timer_env,tmvp_bank,func,TT,$(SELFTEST_DIR)/clock_slew.txt) CHECK_NETLISTS=$(SELFTEST_NETLIST) \
	  CHECK_SPEF= CHECK_SDC=$(SELFTEST_DIR)/slew_limit.sdc))

# Power of a shift window, and an idle share of 80 %
	printf '%s\n' $(CHECKS_DIR)/models/cells.v $(macro_models) $(SELFTEST_NETLIST) \
	  $(CHECKS_SCRIPTS)/scan_shift_player.sv $(SCAN_BENCH_tmvp_bank) $(CHECKS_SCRIPTS)/dump_window.sv > $(SELFTEST_DIR)/power.f
	$(CHECK_SIM) -f $(SELFTEST_DIR)/power.f -nospecify --top tmvp_bank_scan_shift --top dump_window \
	  -DDUMP_SCOPE=tmvp_bank_scan_shift.dut -f $(SELFTEST_DIR)/chains.args +dump_begin_ns=2000 +dump_end_ns=6000 \
	  +dump_file=$(SELFTEST_DIR)/power.vcd > $(SELFTEST_DIR)/power_sim.log 2>&1
	$(call expect_fail,power,$(call quiet_timer,power,$(SELFTEST_DIR)/power.log, \
	  $(call timer_env,tmvp_bank,shift,TT,$(SELFTEST_DIR)/power.txt) CHECK_NETLISTS=$(SELFTEST_NETLIST) \
	  CHECK_SPEF= CHECK_VCD=$(SELFTEST_DIR)/power.vcd CHECK_VCD_SCOPE=tmvp_bank_scan_shift/dut,$(CHECK_POWER_TIMER)))
	printf 'verdict PASS\nstandard_mw 0.4\n' > $(SELFTEST_DIR)/power_idle.txt
	printf 'verdict PASS\nstandard_mw 0.5\n' > $(SELFTEST_DIR)/power_load.txt
	$(call expect_fail,idle_power,$(call checks_python,summary) power --label idle_power \
	  $(SELFTEST_DIR)/power_idle.txt $(SELFTEST_DIR)/power_load.txt)
	rm -f $(SELFTEST_DIR)/power.vcd

# Utilization of the placed partition against a target of 40 %, a database
# that is not there and a target that is not a number. The first must fail
# on its figure, not for want of a database.
	$(call expect_fail,utilization,$(call quiet_timer,utilization_check,$(SELFTEST_DIR)/utilization.log, \
	  $(call utilization_env,tmvp_bank) CHECK_DB=$(SELFTEST_DB) CHECK_UTILIZATION_TARGET=0.40,$(UTILIZATION_TIMER)))
	@grep -q "^FAIL utilization_tmvp_bank: .* target 40.0 %" $(SELFTEST_DIR)/utilization.log \
	  || { echo "selftest utilization: no figure against the target of 40 %"; exit 1; }
	$(call expect_fail,utilization_database,$(call quiet_timer,utilization_check, \
	  $(SELFTEST_DIR)/utilization_database.log,$(call utilization_env,tmvp_bank) \
	  CHECK_DB=$(SELFTEST_DIR)/missing.odb,$(UTILIZATION_TIMER)))
	sed 's/^set utilization_target .*/set utilization_target   fifty/' flow/settings/tmvp_bank.tcl \
	  > $(SELFTEST_DIR)/utilization_settings.tcl
	$(call expect_fail,utilization_setting,$(call quiet_timer,utilization_check, \
	  $(SELFTEST_DIR)/utilization_setting.log,$(call utilization_env,tmvp_bank) \
	  CHECK_SETTINGS=$(SELFTEST_DIR)/utilization_settings.tcl,$(UTILIZATION_TIMER)))

# The grade's own rule, on settings that source a copy of the release's with
# a target of 40 %. It must fail on its figure under the grade's label, so
# the target is read through the sourced file and the rule is the grade's.
	sed 's/^set utilization_target .*/set utilization_target   0.40/' flow/settings/tmvp_bank.tcl \
	  > $(SELFTEST_DIR)/grade_release_settings.tcl
	sed 's|^source flow/settings/tmvp_bank.tcl$$|source $(SELFTEST_DIR)/grade_release_settings.tcl|' \
	  flow/settings/tmvp_bank_1100.tcl > $(SELFTEST_DIR)/grade_settings.tcl
	$(call expect_fail,utilization_grade,( $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
	  checks-utilization-tmvp_bank_1100 CHECKS_DIR=$(SELFTEST_DIR)/grade CHECK_DB_tmvp_bank_1100=$(SELFTEST_DB) \
	  CHECK_SETTINGS_tmvp_bank_1100=$(SELFTEST_DIR)/grade_settings.tcl > $(SELFTEST_DIR)/utilization_grade.log 2>&1; \
	  status=$$?; grep -h "^\(PASS\|FAIL\) " $(SELFTEST_DIR)/utilization_grade.log; exit $$status ))
	@grep -q "^FAIL utilization_tmvp_bank_1100: .* target 40.0 %" $(SELFTEST_DIR)/utilization_grade.log \
	  || { echo "selftest utilization_grade: no figure against the target of 40 % under the grade's label"; exit 1; }

# The register file's acknowledge without its reset
	mkdir -p $(SELFTEST_DIR)/rtl
	$(call checks_python,break_netlist) reset rtl/tmvp_regfile.sv $(SELFTEST_DIR)/rtl/tmvp_regfile.sv --signal cfg_ack
	$(call expect_fail,reset_check,$(call run_reset_quiet,$(CHECKS_DIR)/models/cells.v \
	  $(patsubst rtl/tmvp_regfile.sv,$(SELFTEST_DIR)/rtl/tmvp_regfile.sv,$(RESET_RTL)) $(macro_models),$(SELFTEST_DIR)/reset))

# The flop behind cfg_ack in the top's netlist toggling from its own output
	$(call checks_python,break_netlist) netlist_reset $(SELFTEST_TOP) $(SELFTEST_DIR)/top_reset.v --signal cfg_ack
	$(call expect_fail,reset_check_netlist,$(call run_reset_quiet,rtl/tmvp_pkg.sv $(CHECKS_DIR)/models/cells.v \
	  $(macro_models) $(SELFTEST_DIR)/top_reset.v $(SELFTEST_NETLIST),$(SELFTEST_DIR)/reset_netlist))

# The same fault in the ECO's copy of the register file. Its RTL must come
# from the ECO's own design description, or the intact copy would pass.
	mkdir -p $(SELFTEST_DIR)/eco_rtl
	$(call checks_python,break_netlist) reset $(CHECK_SOURCE_DIR_tmvp_eco1)/rtl/tmvp_regfile.sv \
	  $(SELFTEST_DIR)/eco_rtl/tmvp_regfile.sv --signal cfg_ack
	$(call expect_fail,reset_check_eco,$(call run_reset_quiet,$(CHECKS_DIR)/models/cells.v \
	  $(patsubst $(CHECK_SOURCE_DIR_tmvp_eco1)/rtl/tmvp_regfile.sv,$(SELFTEST_DIR)/eco_rtl/tmvp_regfile.sv, \
	  $(call design_rtl,tmvp_eco1)) $(macro_models),$(SELFTEST_DIR)/reset_eco))

# Unknowns elsewhere in the netlist also fail the check, so the broken flop
# must be among those it names
	@for folder in reset reset_netlist reset_eco; do \
	  grep -q "^reset_check: cfg_ack is" $(SELFTEST_DIR)/$$folder/sim.log \
	  || { echo "selftest $$folder: cfg_ack is not among the unknown outputs"; exit 1; }; \
	done
	@echo "checks-selftest: every check refused its faulty input"

# ============================================================================
# Spare checks on known bad inputs
# ============================================================================

# The reach check runs on copies of the spares partition's DEF: without
# islands, without its third island, with that island short of its two
# flops, and with a register that lost its place; then on no DEF, and on the
# intact DEF against a reach of 10 um. Each must fail for its own reason.
SPARES_SELFTEST_DIR     := $(CHECKS_DIR)/selftest/spares
SPARES_SELFTEST_LEVEL   ?= tmvp_bank_spares
SPARES_SELFTEST_DEF     ?= build/$(SPARES_SELFTEST_LEVEL)/final.def
SPARES_SELFTEST_NETLIST ?= build/$(SPARES_SELFTEST_LEVEL)/final.v

# expect_reason NAME COMMAND REASON: the check fails, and its output says why
define expect_reason
	$(call expect_fail,$(1),( $(2) > $(SPARES_SELFTEST_DIR)/$(1).log 2>&1; status=$$?; \
	  grep -h "^\(PASS\|FAIL\) " $(SPARES_SELFTEST_DIR)/$(1).log; exit $$status ))
	@grep -q "$(3)" $(SPARES_SELFTEST_DIR)/$(1).log || { echo "selftest $(1): no '$(3)' in its output"; exit 1; }
endef

# selftest_reach NAME DEF REASON
selftest_reach = $(call expect_reason,$(1),$(call reach_run,$(SPARES_SELFTEST_LEVEL),$(2), \
                   $(SPARE_ISLANDS_$(SPARES_SELFTEST_LEVEL)),spare_reach),$(3))

.PHONY: checks-spares-selftest
checks-spares-selftest:
	@mkdir -p $(SPARES_SELFTEST_DIR)
	$(foreach fault,no_islands no_island short_island placement, \
	  $(call checks_python,break_netlist) $(fault) $(SPARES_SELFTEST_DEF) $(SPARES_SELFTEST_DIR)/$(fault).def$(newline))
	$(call selftest_reach,reach_no_islands,$(SPARES_SELFTEST_DIR)/no_islands.def,no spare island)
	$(call selftest_reach,reach_no_island,$(SPARES_SELFTEST_DIR)/no_island.def,8 islands. 9 expected)
	$(call selftest_reach,reach_short_island,$(SPARES_SELFTEST_DIR)/short_island.def,island i02 holds 14 cells)
	$(call selftest_reach,reach_placement,$(SPARES_SELFTEST_DIR)/placement.def,no placement of)
	$(call selftest_reach,reach_missing,$(SPARES_SELFTEST_DIR)/missing.def,No such file)
	$(call expect_reason,reach_limit,$(call reach_run,$(SPARES_SELFTEST_LEVEL),$(SPARES_SELFTEST_DEF), \
	  $(SPARE_ISLANDS_$(SPARES_SELFTEST_LEVEL)),spare_reach) --reach 10,registers beyond 10 um)

# Spare flops leave the scan count by their name alone, so a spare flop
# renamed out of the pattern is a scan flop on no chain
	sed 's/\bspare_i00_sdff1\b/island_i00_sdff1/' $(SPARES_SELFTEST_NETLIST) > $(SPARES_SELFTEST_DIR)/renamed.v
	$(call expect_reason,scan_renamed_spare,$(call checks_python,scan_chains) $(SPARES_SELFTEST_DIR)/renamed.v \
	  $(checks_kit),1 scan flops are on no chain)

# A table without the results of either level
	$(call expect_reason,before_after,$(call checks_python,before_after) --start $(SPARES_START_$(SPARES_SELFTEST_LEVEL)) \
	  --spares $(SPARES_SELFTEST_LEVEL) --results $(SPARES_SELFTEST_DIR)/none --logs $(SPARES_SELFTEST_DIR)/none, \
	  figures missing)
	@echo "checks-spares-selftest: every spare check refused its faulty input"

define newline


endef

.DEFAULT_GOAL := $(checks_default_goal)
