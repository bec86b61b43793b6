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
FINAL_DIR_tmvp_bank     ?= build/signoff/tmvp_bank
FINAL_DIR_tmvp          ?= build/signoff/tmvp
CHECK_NETLIST_tmvp_bank ?= $(FINAL_DIR_tmvp_bank)/layout/final.v
CHECK_NETLIST_tmvp      ?= $(FINAL_DIR_tmvp)/layout/final.v
CHECK_SPEF_DIR_tmvp_bank ?= $(FINAL_DIR_tmvp_bank)/parasitics
CHECK_SPEF_DIR_tmvp      ?= $(FINAL_DIR_tmvp)/parasitics

# Netlists that make up each level down to its leaf cells
level_netlists_tmvp_bank = $(CHECK_NETLIST_tmvp_bank)
level_netlists_tmvp      = $(CHECK_NETLIST_tmvp) $(CHECK_NETLIST_tmvp_bank)

# ============================================================================
# Netlist checks, at each level
# ============================================================================

# Each level is judged on its own cells, so the top's netlist is read
# without the partition's.
define netlist_checks
.PHONY: checks-cells-$(1) checks-slvt-$(1) checks-gating-$(1) checks-hold-$(1)

checks-cells-$(1):
	$$(call checks_python,approved_cells) $$(CHECK_NETLIST_$(1)) --top $(1) $$(checks_kit) \
	  --label approved_cells_$(1)

checks-slvt-$(1):
	$$(call checks_python,slvt_share) $$(CHECK_NETLIST_$(1)) --top $(1) $$(checks_kit) --label slvt_share_$(1)

checks-gating-$(1):
	@mkdir -p $(CHECKS_DIR)/$(1)
	$$(call checks_python,clock_gating) $$(CHECK_NETLIST_$(1)) --top $(1) $$(checks_kit) \
	  --list $(CHECKS_DIR)/$(1)/ungated_flops.txt --label clock_gating_$(1)

checks-hold-$(1):
	$$(call checks_python,hold_buffers) $$(CHECK_NETLIST_$(1)) --top $(1) $$(checks_kit) --label hold_buffers_$(1)
endef

$(foreach level,$(CHECK_LEVELS),$(eval $(call netlist_checks,$(level))))

# ============================================================================
# Scan shift
# ============================================================================

SCAN_BENCH_tmvp_bank := $(CHECKS_SCRIPTS)/tmvp_bank_scan_shift.sv
SCAN_BENCH_tmvp      := $(CHECKS_SCRIPTS)/tmvp_scan_shift.sv

$(CHECKS_DIR)/models/cells.v: $(CHECKS_SCRIPTS)/cell_models.py
	$(call checks_python,cell_models) $@ --platform $(PLATFORM_DIR)

# run_scan LEVEL NETLISTS FOLDER
define run_scan
	@mkdir -p $(3)
	$(call checks_python,scan_chains) $(2) --top $(1) $(checks_kit) --plusargs $(3)/chains.args \
	  --label scan_chains_$(1)
	printf '%s\n' $(CHECKS_DIR)/models/cells.v $(macro_models) $(2) \
	  $(CHECKS_SCRIPTS)/scan_shift_player.sv $(SCAN_BENCH_$(1)) > $(3)/files.f
	if $(CHECK_SIM) -f $(3)/files.f -nospecify --top $(1)_scan_shift -f $(3)/chains.args \
	  +seed=$(CHECK_SEED) > $(3)/sim.log 2>&1; then echo 0 > $(3)/status; else echo $$? > $(3)/status; fi
	$(call checks_python,sim_result) $(3)/sim.log --status $(3)/status --summary SCAN_SHIFT \
	  --label scan_shift_$(1)
endef

define scan_checks
.PHONY: checks-scan-$(1)
checks-scan-$(1): $(CHECKS_DIR)/models/cells.v
	$$(call run_scan,$(1),$$(level_netlists_$(1)),$(CHECKS_DIR)/$(1)/scan)
endef

$(foreach level,$(CHECK_LEVELS),$(eval $(call scan_checks,$(level))))

# ============================================================================
# Four-state reset check
# ============================================================================

RESET_BENCH := $(CHECKS_SCRIPTS)/tmvp_reset_check.sv
RESET_RTL    = $(call checks_json,tmvp,["files"])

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

.PHONY: checks-reset checks-reset-netlist
# The clock gate wrapper holds the kit's ICG cell, so the RTL runs with the
# cell models too.
checks-reset: $(CHECKS_DIR)/models/cells.v
	@test -n "$(RESET_RTL)" || { echo "FAIL reset_check_rtl: no RTL list in designs/tmvp.json"; exit 1; }
	$(call run_reset,$(CHECKS_DIR)/models/cells.v $(RESET_RTL) $(macro_models),$(CHECKS_DIR)/reset/rtl,reset_check_rtl)

checks-reset-netlist: $(CHECKS_DIR)/models/cells.v
	@$(call need_files,reset_check_netlist,$(level_netlists_tmvp))
	$(call run_reset,rtl/tmvp_pkg.sv $(CHECKS_DIR)/models/cells.v $(macro_models) $(level_netlists_tmvp), \
	  $(CHECKS_DIR)/reset/netlist,reset_check_netlist)

# ============================================================================
# Flat timing across the levels
# ============================================================================

# timer_env LEVEL MODE CORNER RESULT
define timer_env
	CELLS_DIR=$(CELLS_DIR) PLATFORM_DIR=$(PLATFORM_DIR) CHECK_MACROS="$(CHECK_MACROS)" \
	CHECK_TOP=$(1) CHECK_NETLISTS="$(level_netlists_$(1))" \
	CHECK_PARTITION=$(if $(filter tmvp,$(1)),$(PARTITION),none) \
	CHECK_SPEF=$(CHECK_SPEF_DIR_$(1))/$(3).spef CHECK_PARTITION_SPEF=$(CHECK_SPEF_DIR_tmvp_bank)/$(3).spef \
	CHECK_SDC=constraints/$(1)_$(2).sdc CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_RESULT=$(4)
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

.PHONY: checks-clock-tree checks-flat-timing checks-clock-slew

# The session's own status decides, so a timer that stops early fails the rule
checks-clock-tree:
	@mkdir -p $(CHECKS_DIR)/clock_tree
	rm -f $(CHECKS_DIR)/clock_tree/tmvp_func_SS.txt
	$(call timer_env,tmvp,func,SS,$(CHECKS_DIR)/clock_tree/tmvp_func_SS.txt) \
	  $(CHECK_TIMER) $(CHECKS_SCRIPTS)/clock_tree.tcl > $(CHECKS_DIR)/clock_tree/tmvp_func_SS.log 2>&1 \
	  && status=0 || status=$$?; \
	  grep -v "^\[\|^read \|^Warning" $(CHECKS_DIR)/clock_tree/tmvp_func_SS.log || true; \
	  if grep -q "^PASS clock_tree" $(CHECKS_DIR)/clock_tree/tmvp_func_SS.log && [ $$status -eq 0 ]; then exit 0; fi; \
	  grep -q "^FAIL clock_tree" $(CHECKS_DIR)/clock_tree/tmvp_func_SS.log \
	  || echo "FAIL clock_tree: the session ended with status $$status"; exit 1

checks-flat-timing:
	$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS), \
	  $(call timer_session,flat_timing,tmvp,$(mode),$(corner),$(CHECKS_DIR)/flat_timing)))
	$(call checks_python,summary) timing --label flat_timing \
	  $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(CHECKS_DIR)/flat_timing/tmvp_$(mode)_$(corner).txt))

# The partition alone under its own constraints, and the flat top under the top's
checks-clock-slew:
	$(foreach level,$(CHECK_LEVELS),$(foreach mode,$(TIMING_MODES),$(foreach corner,$(SLEW_CORNERS), \
	  $(call timer_session,clock_slew,$(level),$(mode),$(corner),$(CHECKS_DIR)/clock_slew))))
	$(call checks_python,summary) slew --label clock_slew \
	  $(foreach level,$(CHECK_LEVELS),$(foreach mode,$(TIMING_MODES),$(foreach corner,$(SLEW_CORNERS), \
	  $(CHECKS_DIR)/clock_slew/$(level)_$(mode)_$(corner).txt)))

# ============================================================================
# Idle power
# ============================================================================

# Each test of the testbench runs twice on the final netlist: whole, where
# it must pass and print the window that it measures (FIGURE lines), then
# again up to the end of that window with its activity dumped. Power is read
# at the typical corner, as sign-off reads it.
POWER_CORNER := TT
BENCH_FILES   = $(call checks_json,tmvp,["bench"]["files"])
BENCH_TB      = rtl/tmvp_pkg.sv $(filter tb/%,$(BENCH_FILES))
POWER_WINDOW_idle     := idle_start_ns idle_end_ns
POWER_WINDOW_workload := window_start_ns window_end_ns

# Both runs start from the same random register state, as silicon does.
# Registers without a reset then cannot hold the netlist's traffic at
# unknown; the reset check judges those from an unknown start.
POWER_START ?= -initreg random:$(CHECK_SEED)

# power_run TEST
define power_run
	@mkdir -p $(CHECKS_DIR)/power/$(1)
	@test -n "$(BENCH_FILES)" || { echo "FAIL idle_power: no testbench list in designs/tmvp.json"; exit 1; }
	printf '%s\n' $(CHECKS_DIR)/models/cells.v $(macro_models) $(level_netlists_tmvp) $(BENCH_TB) \
	  > $(CHECKS_DIR)/power/$(1)/netlist.f
	$(CHECK_SIM) -f $(CHECKS_DIR)/power/$(1)/netlist.f -nospecify $(POWER_START) --top tmvp_tb +test=$(1) \
	  +seed=$(CHECK_SEED) > $(CHECKS_DIR)/power/$(1)/bench.log 2>&1 || true
	grep -q "^BENCH PASS" $(CHECKS_DIR)/power/$(1)/bench.log || { grep -v warning $(CHECKS_DIR)/power/$(1)/bench.log \
	  | tail -5; echo "FAIL idle_power: the $(1) test does not pass on the netlist"; exit 1; }
	$(call checks_python,bench_window) $(CHECKS_DIR)/power/$(1)/bench.log --begin $(word 1,$(POWER_WINDOW_$(1))) \
	  --end $(word 2,$(POWER_WINDOW_$(1))) --output $(CHECKS_DIR)/power/$(1)/window.args
	$(CHECK_SIM) -f $(CHECKS_DIR)/power/$(1)/netlist.f $(CHECKS_SCRIPTS)/dump_window.sv -nospecify $(POWER_START) \
	  --top tmvp_tb --top dump_window \
	  -DDUMP_SCOPE=tmvp_tb.dut +test=$(1) +seed=$(CHECK_SEED) -f $(CHECKS_DIR)/power/$(1)/window.args \
	  +dump_file=$(CHECKS_DIR)/power/$(1)/activity.vcd > $(CHECKS_DIR)/power/$(1)/dump.log 2>&1 \
	  || { tail -5 $(CHECKS_DIR)/power/$(1)/dump.log; echo "FAIL idle_power: no activity dump of the $(1) test"; exit 1; }
	grep -q "^DUMP_WINDOW PASS" $(CHECKS_DIR)/power/$(1)/dump.log
	rm -f $(CHECKS_DIR)/power/$(1).txt
	$(call timer_env,tmvp,func,$(POWER_CORNER),$(CHECKS_DIR)/power/$(1).txt) \
	  CHECK_VCD=$(CHECKS_DIR)/power/$(1)/activity.vcd CHECK_VCD_SCOPE=tmvp_tb/dut \
	  $(CHECK_POWER_TIMER) $(CHECKS_SCRIPTS)/power.tcl > $(CHECKS_DIR)/power/$(1)/power.log 2>&1 || true
	grep -h "^\(PASS\|FAIL\) power" $(CHECKS_DIR)/power/$(1)/power.log || tail -5 $(CHECKS_DIR)/power/$(1)/power.log
	rm -f $(CHECKS_DIR)/power/$(1)/activity.vcd
endef

.PHONY: checks-power
checks-power: $(CHECKS_DIR)/models/cells.v
	@$(call need_files,idle_power,$(level_netlists_tmvp) $(foreach level,$(CHECK_LEVELS), \
	  $(CHECK_SPEF_DIR_$(level))/$(POWER_CORNER).spef))
	$(call power_run,idle)
	$(call power_run,workload)
	$(call checks_python,summary) power --label idle_power --limit 15 \
	  $(CHECKS_DIR)/power/idle.txt $(CHECKS_DIR)/power/workload.txt

# ============================================================================
# Utilization of the final layout
# ============================================================================

# The routed database of each level against the target of its flow settings.
# It is laypnr's own database, so only laypnr reads it.
CHECK_DB_tmvp_bank ?= build/tmvp_bank/final.odb
CHECK_DB_tmvp      ?= build/tmvp/final.odb
UTILIZATION_TIMER  ?= laypnr -exit -no_splash -threads $(CHECKS_THREADS)

# utilization_env LEVEL
utilization_env = CHECK_LEVEL=$(1) CHECK_DB=$(CHECK_DB_$(1)) CHECK_SETTINGS=flow/settings/$(1).tcl

define utilization_checks
.PHONY: checks-utilization-$(1)
checks-utilization-$(1):
	@mkdir -p $(CHECKS_DIR)/$(1)
	@$$(call utilization_env,$(1)) $$(UTILIZATION_TIMER) $(CHECKS_SCRIPTS)/utilization_check.tcl \
	  > $(CHECKS_DIR)/$(1)/utilization.log 2>&1 && status=0 || status=$$$$?; \
	  grep -h "^\(PASS\|FAIL\) utilization" $(CHECKS_DIR)/$(1)/utilization.log \
	  || tail -5 $(CHECKS_DIR)/$(1)/utilization.log; \
	  if [ $$$$status -eq 0 ] && grep -q "^PASS utilization" $(CHECKS_DIR)/$(1)/utilization.log; then exit 0; fi; \
	  grep -q "^FAIL utilization" $(CHECKS_DIR)/$(1)/utilization.log \
	  || echo "FAIL utilization_$(1): the session ended with status $$$$status"; exit 1
endef

$(foreach level,$(CHECK_LEVELS),$(eval $(call utilization_checks,$(level))))

# ============================================================================
# All checks
# ============================================================================

CHECKS_NETLIST := $(foreach level,$(CHECK_LEVELS),checks-cells-$(level) checks-slvt-$(level) \
                  checks-gating-$(level) checks-hold-$(level) checks-scan-$(level))
CHECKS_ALL := $(CHECKS_NETLIST) checks-reset checks-reset-netlist checks-clock-tree \
              checks-flat-timing checks-clock-slew checks-power \
              $(foreach level,$(CHECK_LEVELS),checks-utilization-$(level))

# Every check runs, and the rule fails at the end if any one failed
.PHONY: checks
checks:
	@failed=""; for check in $(CHECKS_ALL); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; echo "checks: all passed"

# ============================================================================
# Each check on a known bad input
# ============================================================================

# The selftest passes when every check fails on its faulty copy. It runs on
# the partition's stitched netlist, which exists from the flow's placement.
SELFTEST_DIR     := $(CHECKS_DIR)/selftest
SELFTEST_NETLIST ?= build/tmvp_bank/scan_stitch.v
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
checks-selftest: $(CHECKS_DIR)/models/cells.v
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

# The register file's acknowledge without its reset
	mkdir -p $(SELFTEST_DIR)/rtl
	$(call checks_python,break_netlist) reset rtl/tmvp_regfile.sv $(SELFTEST_DIR)/rtl/tmvp_regfile.sv --signal cfg_ack
	$(call expect_fail,reset_check,$(call run_reset_quiet,$(CHECKS_DIR)/models/cells.v \
	  $(patsubst rtl/tmvp_regfile.sv,$(SELFTEST_DIR)/rtl/tmvp_regfile.sv,$(RESET_RTL)) $(macro_models),$(SELFTEST_DIR)/reset))

# The flop behind cfg_ack in the top's netlist toggling from its own output
	$(call checks_python,break_netlist) netlist_reset $(SELFTEST_TOP) $(SELFTEST_DIR)/top_reset.v --signal cfg_ack
	$(call expect_fail,reset_check_netlist,$(call run_reset_quiet,rtl/tmvp_pkg.sv $(CHECKS_DIR)/models/cells.v \
	  $(macro_models) $(SELFTEST_DIR)/top_reset.v $(SELFTEST_NETLIST),$(SELFTEST_DIR)/reset_netlist))

# Unknowns elsewhere in the netlist also fail the check, so the broken flop
# must be among those it names
	@for folder in reset reset_netlist; do \
	  grep -q "^reset_check: cfg_ack is" $(SELFTEST_DIR)/$$folder/sim.log \
	  || { echo "selftest $$folder: cfg_ack is not among the unknown outputs"; exit 1; }; \
	done
	@echo "checks-selftest: every check refused its faulty input"

define newline


endef

.DEFAULT_GOAL := $(checks_default_goal)
