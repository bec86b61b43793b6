# ----------------------------------------------------------------------------
# Makefile : synthesis, layout and checks of Kirkham-TMVP
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := ci-flow

export FLOW_HOME    ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export CELLS_DIR    := build/cells

# Designs changed by ECO on a released level, and the level whose settings,
# constraints and views they keep
ECO_DESIGNS            := tmvp_eco1 tmvp_eco2 tmvp_1100_eco2
ECO_TOP_tmvp_eco1      := tmvp
ECO_TOP_tmvp_eco2      := tmvp
ECO_TOP_tmvp_1100_eco2 := tmvp_1100
SYNTH_PREREQUISITES_tmvp_eco1      := build/tmvp_eco1/src/.done
SYNTH_PREREQUISITES_tmvp_eco2      := build/tmvp_eco2/src/.done
SYNTH_PREREQUISITES_tmvp_1100_eco2 := build/tmvp_eco2/src/.done
SYNTH_SDC_tmvp_1100_eco2           := constraints/tmvp_1100_func.sdc

# Release 1.5's levels with spare-cell islands, each on a routed start
SPARES_DESIGNS    := tmvp_bank_spares tmvp_bank_1100_spares tmvp_spares tmvp_1100_spares
SPARES_PARTITIONS := tmvp_bank_spares tmvp_bank_1100_spares

# Speed grades of a released level, each with its module and constraints
GRADE_DESIGNS             := tmvp_bank_1100 tmvp_1100
GRADE_TOP_tmvp_bank_1100  := tmvp_bank
GRADE_TOP_tmvp_1100       := tmvp
SYNTH_SDC_tmvp_bank_1100  := constraints/tmvp_bank_1100_func.sdc
SYNTH_SDC_tmvp_1100       := constraints/tmvp_1100_func.sdc
SYNTH_VT_tmvp_bank_1100   := LVT RVT SLVT
SYNTH_PREREQUISITES_tmvp_1100 := build/tmvp_eco1/src/.done

# The module, settings and constraints of a level, also for its ECO designs
level_top = $(or $(ECO_TOP_$(1)),$(1))

# The module of a level, also for its speed grades and their ECO designs
level_module = $(or $(GRADE_TOP_$(1)),$(GRADE_TOP_$(call level_top,$(1))),$(call level_top,$(1)))

# Synthesis, cell list and equivalence
include tools/tools.mk

# Place and route tool
include tools/pnr.mk

# Protocol models
include model/murphi/model.mk

# Own sign-off scripts
include tools/checks.mk

# Seed regression of the testbench
include tools/regress.mk

# Formal proofs on parts of the RTL
include proofs/proofs.mk

# Continuous integration
include ci.mk

FORCE:
.PHONY: FORCE

# ============================================================================
# Content stamps
# ============================================================================

# A stage depends on a stamp that holds the hashes of its inputs. The stamp
# is rewritten only when a hash changes, so a touched but unchanged input
# starts nothing.
define write_sum
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).new.$$$$ && \
	  if cmp -s $(1).new.$$$$ $(1); then rm -f $(1).new.$$$$; else mv -f $(1).new.$$$$ $(1); fi
endef

STAGE_LIBRARIES := $(CELLS_DIR)/*_SS_*.lib $(CELLS_DIR)/*_FF_*.lib

# ============================================================================
# Levels
# ============================================================================

STAGES := floorplan pdn scan_swap global_place scan_stitch place cts route final
CORNERS := SS TT FF

BLOCK_VIEWS := build/tmvp_bank/abstract

FLOW_INPUTS_tmvp_bank := flow/load.tcl flow/reports.tcl flow/settings/tmvp_bank.tcl constraints/tmvp_bank_func.sdc
FLOW_INPUTS_tmvp      := flow/load.tcl flow/reports.tcl flow/settings/tmvp.tcl constraints/tmvp_func.sdc \
                         $(BLOCK_VIEWS)/tmvp_bank.lef $(BLOCK_VIEWS)/tmvp_bank_SS.lib \
                         $(BLOCK_VIEWS)/tmvp_bank_FF.lib

BLOCK_ENV_tmvp_bank :=
BLOCK_ENV_tmvp      := BLOCK_LEF=$(BLOCK_VIEWS)/tmvp_bank.lef BLOCK_LIB_SS=$(BLOCK_VIEWS)/tmvp_bank_SS.lib \
                       BLOCK_LIB_TT=$(BLOCK_VIEWS)/tmvp_bank_TT.lib BLOCK_LIB_FF=$(BLOCK_VIEWS)/tmvp_bank_FF.lib

FLOW_INPUTS_tmvp_eco1 := $(FLOW_INPUTS_tmvp)
BLOCK_ENV_tmvp_eco1   := $(BLOCK_ENV_tmvp)
FLOW_INPUTS_tmvp_eco2 := $(FLOW_INPUTS_tmvp)
BLOCK_ENV_tmvp_eco2   := $(BLOCK_ENV_tmvp)

# run_stage LEVEL STAGE DESIGN_IN
define run_stage
	@mkdir -p build/$(1)/logs
	LEVEL=$(1) DESIGN_IN=$(3) DESIGN_OUT=build/$(1)/$(2).odb \
	  DEF_OUT=build/$(1)/$(2).def NETLIST_OUT=build/$(1)/$(2).v \
	  REPORT_DIR=build/$(1)/reports SDC=constraints/$(1)_func.sdc $(BLOCK_ENV_$(1)) \
	  $(call pnr_run,flow/$(2).tcl,build/$(1)/logs/$(2).log)
endef

# stage_rules LEVEL STAGE DESIGN_IN
define stage_rules
build/$(1)/$(2).sum: $(3) flow/$(2).tcl $$(FLOW_INPUTS_$(1)) FORCE
	$$(call write_sum,$$@,$(3) flow/$(2).tcl $$(FLOW_INPUTS_$(1)) $$(STAGE_LIBRARIES))

build/$(1)/$(2).odb: build/$(1)/$(2).sum
	$$(call run_stage,$(1),$(2),$(3))

build/$(1)/$(2).def: build/$(1)/$(2).odb ;

$(1)-$(2): build/$(1)/$(2).odb
.PHONY: $(1)-$(2)
endef

# Each stage starts from the database of the one before
PREVIOUS_pdn          := floorplan
PREVIOUS_scan_swap    := pdn
PREVIOUS_global_place := scan_swap
PREVIOUS_scan_stitch  := global_place
PREVIOUS_place        := scan_stitch
PREVIOUS_cts          := place
PREVIOUS_route        := cts
PREVIOUS_final        := route

$(foreach level,tmvp_bank tmvp, \
  $(eval $(call stage_rules,$(level),floorplan,build/$(level)/synth/netlist.v)) \
  $(foreach stage,$(filter-out floorplan,$(STAGES)), \
    $(eval $(call stage_rules,$(level),$(stage),build/$(level)/$(PREVIOUS_$(stage)).odb))))

# The stitched netlist is the flow's last netlist for the equivalence check
build/tmvp_bank/scan_stitch.v build/tmvp/scan_stitch.v: build/%/scan_stitch.v: build/%/scan_stitch.odb ;
build/tmvp_bank/final.v build/tmvp/final.v: build/%/final.v: build/%/final.odb ;
build/tmvp_bank/final.spef build/tmvp/final.spef: build/%/final.spef: build/%/final.odb ;

# ============================================================================
# GDS
# ============================================================================

# The kit's cell layouts are merged into the routed layout with KLayout and
# the platform's layer map. The SRAMs have no layout and stay empty cells.
GDS_BLACK_BOXES := fakeram_256x64 fakeram7_128x64
GDS_BLOCKS_tmvp_bank :=
GDS_BLOCKS_tmvp      := build/tmvp_bank/final.gds
GDS_BLOCK_LEFS_tmvp_bank :=
GDS_BLOCK_LEFS_tmvp      := $(BLOCK_VIEWS)/tmvp_bank.lef

.SECONDEXPANSION:
build/tmvp_bank/final.gds build/tmvp/final.gds: build/%/final.gds: build/%/final.odb flow/gds.py $$(GDS_BLOCKS_$$*)
	klayout -zz -rd def_in=build/$*/final.def -rd gds_out=$@ -rd top=$* -rd platform=$(PLATFORM_DIR) \
	  -rd black_boxes="$(GDS_BLACK_BOXES)" -rd blocks="$(GDS_BLOCKS_$*)" \
	  -rd block_lefs="$(GDS_BLOCK_LEFS_$*)" -r flow/gds.py \
	  > build/$*/logs/gds.log 2>&1 || { tail -5 build/$*/logs/gds.log; exit 1; }
	tail -1 build/$*/logs/gds.log

$(foreach level,tmvp_bank tmvp,$(eval $(level)-gds: build/$(level)/final.gds))
.PHONY: tmvp_bank-gds tmvp-gds

# ============================================================================
# Timing and physical views
# ============================================================================

# The partition's views serve the top; the top's serve the chip. Each
# corner's timing view is written in a session of its own from an SDC
# without set_driving_cell, which would otherwise count the clock port's
# driver into every arc.

# The partition's views are written from the flow's own parasitics, since
# the top is laid out on them. The top's views are handed off beside the
# sign-off run's parasitics and flat timing reads those, so they are written
# from the same extraction: on the flow's, the core clock arrived about 5 ps
# earlier and the views read hold at the write-back inputs up to 7 ps better
# than flat timing (*Hand-off views against flat timing*, section 4).
VIEW_SPEF_tmvp_bank := build/tmvp_bank/final.spef
VIEW_SPEF_tmvp      := build/signoff/tmvp/parasitics/CORNER.spef
VIEW_SPEF_tmvp_eco1 := build/signoff/tmvp_eco1/parasitics/CORNER.spef
VIEW_SPEF_tmvp_eco2 := build/signoff/tmvp_eco2/parasitics/CORNER.spef

# view_rules LEVEL
define view_rules
build/$(1)/abstract/func_undriven.sdc: constraints/$(call level_top,$(1))_func.sdc
	@mkdir -p $$(@D)
	grep -v set_driving_cell $$< > $$@.new
	if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

ABSTRACT_INPUTS_$(1) := build/$(1)/final.odb build/$(1)/final.spef flow/abstract.tcl \
                        $$(FLOW_INPUTS_$(1)) build/$(1)/abstract/func_undriven.sdc \
                        $$(wildcard $$(subst CORNER,*,$$(VIEW_SPEF_$(1))))

build/$(1)/abstract/$(1).sum: $$(ABSTRACT_INPUTS_$(1)) FORCE
	$$(call write_sum,$$@,$$(ABSTRACT_INPUTS_$(1)))

build/$(1)/abstract/$(1).lef: build/$(1)/abstract/$(1).sum
	LEVEL=$(call level_top,$(1)) DESIGN_IN=build/$(1)/final.odb VIEW=lef VIEW_OUT=$$@ \
	  REPORT_DIR=build/$(1)/reports SDC=build/$(1)/abstract/func_undriven.sdc $$(BLOCK_ENV_$(1)) \
	  $$(call pnr_run,flow/abstract.tcl,build/$(1)/logs/abstract_lef.log)

build/$(1)/abstract/$(1)_%.lib: build/$(1)/abstract/$(1).sum
	@test -f $$(subst CORNER,$$*,$$(VIEW_SPEF_$(1))) || \
	  { echo "FAIL $(1) view at $$*: missing $$(subst CORNER,$$*,$$(VIEW_SPEF_$(1)))"; exit 1; }
	LEVEL=$(call level_top,$(1)) DESIGN_IN=build/$(1)/final.odb VIEW=liberty VIEW_OUT=$$@ CORNER=$$* \
	  SPEF_IN=$$(subst CORNER,$$*,$$(VIEW_SPEF_$(1))) $$(BLOCK_ENV_$(1)) \
	  REPORT_DIR=build/$(1)/reports SDC=build/$(1)/abstract/func_undriven.sdc \
	  $$(call pnr_run,flow/abstract.tcl,build/$(1)/logs/abstract_$$*.log)

$(1)-abstract: build/$(1)/abstract/$(1).lef $(foreach corner,$(CORNERS),build/$(1)/abstract/$(1)_$(corner).lib)
.PHONY: $(1)-abstract
endef

$(foreach level,tmvp_bank tmvp tmvp_eco1 tmvp_eco2,$(eval $(call view_rules,$(level))))

# ============================================================================
# Hand-off
# ============================================================================

# GDS, LEF, Liberty by corner, netlist, parasitics by corner and constraints
# by mode of each level, gathered under build/handoff/LEVEL.
HANDOFF_DIR   := build/handoff
HANDOFF_MODES := func shift

# LEVEL_MODE.sdc is the constraint file resolved on the final layout, with
# the reference register of every port delay written out, so that it reads
# without the sign-off installation. LEVEL_MODE_unresolved.sdc is the
# committed file, which sources that installation's helper. The views
# comparison below reads the unresolved one, because a view holds no
# register for a port delay to reference.
HANDOFF_SDC_DIR := build/handoff-sdc

# The parasitics of each corner come from the sign-off run's own extraction,
# not from the flow's final.spef, so the hand-off stops until that run has
# written them.
handoff_spef_dir = build/signoff/$(1)/parasitics

# handoff_rules LEVEL
define handoff_rules
$(1)-handoff: build/$(1)/final.gds $(1)-abstract
	@for corner in $(CORNERS); do test -f $(call handoff_spef_dir,$(1))/$$$$corner.spef || \
	  { echo "FAIL $(1)-handoff: missing $(call handoff_spef_dir,$(1))/$$$$corner.spef; run the sign-off of $(1) first"; \
	  exit 1; }; done
	$(MAKE) --no-print-directory handoff-sdc-$(1)
	@mkdir -p $(HANDOFF_DIR)/$(1)
	rm -f $(HANDOFF_DIR)/$(1)/*.spef $(HANDOFF_DIR)/$(1)/*.sdc
	cp build/$(1)/final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
	cp build/$(1)/final.v $(HANDOFF_DIR)/$(1)/$(1).v
	for corner in $(CORNERS); do \
	  cp $(call handoff_spef_dir,$(1))/$$$$corner.spef $(HANDOFF_DIR)/$(1)/$(1)_$$$$corner.spef; done
	cp build/$(1)/abstract/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).lef
	cp $(foreach corner,$(CORNERS),build/$(1)/abstract/$(1)_$(corner).lib) $(HANDOFF_DIR)/$(1)/
	cp $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC_DIR)/$(1)/$(1)_$(mode).sdc) $(HANDOFF_DIR)/$(1)/
	$(foreach mode,$(HANDOFF_MODES),cp constraints/$(call level_top,$(1))_$(mode).sdc $(HANDOFF_DIR)/$(1)/$(1)_$(mode)_unresolved.sdc;)
.PHONY: $(1)-handoff
endef

$(foreach level,tmvp_bank tmvp tmvp_eco1 tmvp_eco2,$(eval $(call handoff_rules,$(level))))

handoff: tmvp_bank-handoff tmvp-handoff tmvp_eco1-handoff tmvp_eco2-handoff
.PHONY: handoff

# ----------------------------------------------------------------------------
# Views against flat timing
# ----------------------------------------------------------------------------

# The top's LEF and Liberty around a one-instance wrapper, against the flat
# design of both handed-off netlists and their parasitics, port by port:
# setup at SS and hold at FF, each corner in a session of its own. Any
# hand-off folder serves, and a single SPEF a level can stand for all
# corners (HANDOFF_COMPARE_SPEF=LEVEL.spef).
HANDOFF_COMPARE_DIR    := build/handoff-compare
HANDOFF_COMPARE_VIEWS  ?= $(HANDOFF_DIR)
HANDOFF_COMPARE_SPEF   ?= LEVEL_CORNER.spef

# The top's hand-off folder and file names: tmvp for release 1.0, the ECO
# design's name for a later release
HANDOFF_COMPARE_TOP    ?= tmvp

# The partition's hand-off folder and file names: tmvp_bank_1100 for the
# 1.1 GHz grade
HANDOFF_COMPARE_PARTITION ?= tmvp_bank

# The views of run T8 follow flat timing within 5.4 ps of setup (axi_arready)
# and 1.3 ps of hold (scan_in[0]) on every path within one clock. A view
# that counts the clock port's driver into its arcs is 25 ps off, and one
# written with several corners loaded far more. The bounds sit at about
# twice the setup gap and below the 8 ps hold margin of the flow.
HANDOFF_COMPARE_SETUP  ?= 10
HANDOFF_COMPARE_HOLD   ?= 5
HANDOFF_COMPARE_GROUPS := lookup_request=lk_req_* lookup_response=lk_rsp_* writeback=wb_* axi=axi_* \
                          register=cfg_* reset=rst_* test=scan_*

compare_views = $(HANDOFF_COMPARE_VIEWS)/$(1)
compare_spef  = $(call compare_views,$(1))/$(subst LEVEL,$(1),$(subst CORNER,$(2),$(HANDOFF_COMPARE_SPEF)))

# compare_session SIDE CORNER LIBERTY FOLDER: a session that ends in error
# keeps only a failing result, which the verdict then reports.
define compare_session
	rm -f $(4)/$(1)_$(2).txt
	CELLS_DIR=$(CELLS_DIR) PLATFORM_DIR=$(PLATFORM_DIR) CHECK_MACROS="$(CHECK_MACROS)" CHECK_TOP=tmvp \
	  CHECK_CORNER=$(2) CHECK_SDC=$(call compare_views,$(HANDOFF_COMPARE_TOP))/$(HANDOFF_COMPARE_TOP)_func_unresolved.sdc CHECK_RESULT=$(4)/$(1)_$(2).txt \
	  COMPARE_SIDE=$(1) COMPARE_TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  COMPARE_LEF=$(call compare_views,$(HANDOFF_COMPARE_TOP))/$(HANDOFF_COMPARE_TOP).lef COMPARE_LIBERTY=$(3) \
	  COMPARE_WRAPPER=$(4)/handoff_wrapper.v COMPARE_WRAPPER_MODULE=handoff_wrapper \
	  CHECK_NETLISTS="$(call compare_views,$(HANDOFF_COMPARE_TOP))/$(HANDOFF_COMPARE_TOP).v $(call compare_views,$(HANDOFF_COMPARE_PARTITION))/$(HANDOFF_COMPARE_PARTITION).v" \
	  CHECK_PARTITION=tmvp_bank CHECK_SPEF=$(call compare_spef,$(HANDOFF_COMPARE_TOP),$(2)) \
	  CHECK_PARTITION_SPEF=$(call compare_spef,$(HANDOFF_COMPARE_PARTITION),$(2)) \
	  $(CHECK_TIMER) scripts/handoff_compare.tcl > $(4)/$(1)_$(2).log 2>&1 \
	  || { echo "FAIL handoff_compare: the $(1) session at $(2) ended with status $$?"; \
	  if grep -qs "^verdict DONE" $(4)/$(1)_$(2).txt; then rm $(4)/$(1)_$(2).txt; fi; }
	grep -h "^\(DONE\|FAIL\) handoff_compare" $(4)/$(1)_$(2).log || tail -5 $(4)/$(1)_$(2).log
endef

# compare_verdict FOLDER
compare_verdict = python3 scripts/handoff_compare.py verdict --setup $(1)/view_SS.txt $(1)/flat_SS.txt \
                  --hold $(1)/view_FF.txt $(1)/flat_FF.txt \
                  --setup-tolerance $(HANDOFF_COMPARE_SETUP) --hold-tolerance $(HANDOFF_COMPARE_HOLD) \
                  $(foreach group,$(HANDOFF_COMPARE_GROUPS),--interface $(group)) --report $(1)/report.txt

# compare_run LIBERTY_SS LIBERTY_FF FOLDER
define compare_run
	@mkdir -p $(3)
	python3 scripts/handoff_compare.py wrapper --lef $(call compare_views,$(HANDOFF_COMPARE_TOP))/$(HANDOFF_COMPARE_TOP).lef --top tmvp \
	  --liberty $(1) --liberty $(2) --output $(3)/handoff_wrapper.v
	$(call compare_session,view,SS,$(1),$(3))
	$(call compare_session,flat,SS,$(1),$(3))
	$(call compare_session,view,FF,$(2),$(3))
	$(call compare_session,flat,FF,$(2),$(3))
	$(call compare_verdict,$(3))
endef

HANDOFF_COMPARE_LIBERTY_SS ?= $(call compare_views,$(HANDOFF_COMPARE_TOP))/$(HANDOFF_COMPARE_TOP)_SS.lib
HANDOFF_COMPARE_LIBERTY_FF ?= $(call compare_views,$(HANDOFF_COMPARE_TOP))/$(HANDOFF_COMPARE_TOP)_FF.lib

handoff-compare:
	$(call compare_run,$(HANDOFF_COMPARE_LIBERTY_SS),$(HANDOFF_COMPARE_LIBERTY_FF),$(HANDOFF_COMPARE_DIR))
.PHONY: handoff-compare

# Each faulty input must fail the comparison, and for its own reason: an
# output arc 50 ps late, a view that is missing, a result line that is not
# understood and a pin that the LEF lacks.
COMPARE_SELFTEST_DIR := $(HANDOFF_COMPARE_DIR)/selftest

handoff-compare-selftest:
	@mkdir -p $(COMPARE_SELFTEST_DIR)
	python3 scripts/handoff_compare.py shift $(HANDOFF_COMPARE_LIBERTY_SS) $(COMPARE_SELFTEST_DIR)/tmvp_SS_late.lib \
	  --pin 'lk_rsp_valid[0]' --delta 50
	$(call expect_fail,late_arc,$(MAKE) --no-print-directory handoff-compare \
	  HANDOFF_COMPARE_DIR=$(COMPARE_SELFTEST_DIR)/late HANDOFF_COMPARE_LIBERTY_SS=$(COMPARE_SELFTEST_DIR)/tmvp_SS_late.lib \
	  > $(COMPARE_SELFTEST_DIR)/late.log 2>&1)
	grep "setup at lk_rsp_valid\[0\]: view" $(COMPARE_SELFTEST_DIR)/late.log

	$(call compare_session,view,SS,$(COMPARE_SELFTEST_DIR)/missing.lib,$(COMPARE_SELFTEST_DIR)/late)
	$(call expect_fail,missing_view,$(call compare_verdict,$(COMPARE_SELFTEST_DIR)/late) > $(COMPARE_SELFTEST_DIR)/missing.log)
	grep "missing $(COMPARE_SELFTEST_DIR)/missing.lib" $(COMPARE_SELFTEST_DIR)/missing.log

	sed '3a slack lk_req_valid[0] 12.0' $(COMPARE_SELFTEST_DIR)/late/flat_SS.txt > $(COMPARE_SELFTEST_DIR)/late/view_SS.txt
	$(call expect_fail,unread_line,$(call compare_verdict,$(COMPARE_SELFTEST_DIR)/late) > $(COMPARE_SELFTEST_DIR)/unread.log)
	grep "line 4 is not understood" $(COMPARE_SELFTEST_DIR)/unread.log

	sed '/^  PIN cfg_ack$$/,/^  END cfg_ack$$/d' $(call compare_views,tmvp)/tmvp.lef > $(COMPARE_SELFTEST_DIR)/tmvp_no_ack.lef
	$(call expect_fail,missing_pin,python3 scripts/handoff_compare.py wrapper --lef $(COMPARE_SELFTEST_DIR)/tmvp_no_ack.lef \
	  --top tmvp --liberty $(HANDOFF_COMPARE_LIBERTY_SS) --output $(COMPARE_SELFTEST_DIR)/wrapper.v \
	  > $(COMPARE_SELFTEST_DIR)/pin.log)
	grep "disagree on pin cfg_ack" $(COMPARE_SELFTEST_DIR)/pin.log
	@echo "handoff-compare-selftest: every faulty input was refused"
.PHONY: handoff-compare-selftest

# ----------------------------------------------------------------------------
# Constraints resolved on the final layout
# ----------------------------------------------------------------------------

# A first session reads the committed file on the routed database with the
# tree built, so that at_mean_arrival names its register, and writes the
# constraints back. A second reads that copy on the final netlist, without
# the helper, and must find the same clocks, the same constraints and
# reference registers, and the worst setup of the design and the worst
# setup and hold at the ports of each clock within 0.5 ps of the first.
# The registers are chosen at SS in a session of that corner alone, as the
# timing views are, and serve every corner.
HANDOFF_SDC_CORNER    := SS
HANDOFF_SDC_TOLERANCE := 0.5
HANDOFF_SDC_BLOCK_tmvp_bank :=
HANDOFF_SDC_BLOCK_tmvp      := $(BLOCK_VIEWS)/tmvp_bank_$(HANDOFF_SDC_CORNER).lib
HANDOFF_SDC_BLOCK_tmvp_eco1 := $(HANDOFF_SDC_BLOCK_tmvp)
HANDOFF_SDC_BLOCK_tmvp_eco2 := $(HANDOFF_SDC_BLOCK_tmvp)
HANDOFF_SDC_BLOCK_tmvp_bank_1100 :=
HANDOFF_SDC_BLOCK_tmvp_1100 := build/tmvp_bank_1100/abstract/tmvp_bank_1100_$(HANDOFF_SDC_CORNER).lib
HANDOFF_SDC_BLOCK_tmvp_1100_eco2 := $(HANDOFF_SDC_BLOCK_tmvp_1100)

# The sign-off run's parasitics, which the hand-off carries;
# HANDOFF_SDC_SPEF=build/LEVEL/final.spef takes the flow's own
HANDOFF_SDC_SPEF ?= $(call handoff_spef_dir,LEVEL)/$(HANDOFF_SDC_CORNER).spef

# sdc_env LEVEL MODE STEP
sdc_env = CELLS_DIR=$(CELLS_DIR) PLATFORM_DIR=$(PLATFORM_DIR) CHECK_MACROS="$(CHECK_MACROS)" \
          CHECK_TOP=$(call level_module,$(1)) CHECK_MODE=$(2) CHECK_CORNER=$(HANDOFF_SDC_CORNER) HANDOFF_SDC_STEP=$(3) \
          CHECK_SPEF=$(subst LEVEL,$(1),$(HANDOFF_SDC_SPEF)) HANDOFF_SDC_BLOCK_LIBERTY=$(HANDOFF_SDC_BLOCK_$(1)) \
          HANDOFF_SDC_TOLERANCE=$(HANDOFF_SDC_TOLERANCE)

# sdc_resolve LEVEL MODE FOLDER: a failure is left for the check to report
sdc_resolve = $(call sdc_env,$(1),$(2),resolve) HANDOFF_SDC_DESIGN=build/$(1)/final.odb \
              CHECK_SDC=constraints/$(call level_top,$(1))_$(2).sdc HANDOFF_SDC_OUT=$(3)/$(1)_$(2).sdc CHECK_RESULT=$(3)/$(1)_$(2).txt \
              $(CHECK_TIMER) scripts/handoff_sdc.tcl > $(3)/$(1)_$(2).log 2>&1 || true; \
              grep -h "^DONE handoff_sdc" $(3)/$(1)_$(2).log || true

# sdc_check LEVEL MODE SDC FIGURES: the verdict line alone, and a session
# that stops before its verdict fails. Its files go to a folder named after
# the SDC file.
sdc_check = ( mkdir -p $(basename $(3)); $(call sdc_env,$(1),$(2),check) HANDOFF_SDC_DESIGN=build/$(1)/final.v \
              CHECK_SDC=$(3) HANDOFF_SDC_REFERENCE=$(4) HANDOFF_SDC_OUT=$(basename $(3))/$(1)_$(2).sdc \
              CHECK_RESULT=$(basename $(3))/$(1)_$(2).txt \
              $(CHECK_TIMER) scripts/handoff_sdc.tcl > $(basename $(3))/$(1)_$(2).log 2>&1; status=$$?; \
              if [ $$status -eq 0 ] && grep -h "^PASS handoff_sdc" $(basename $(3))/$(1)_$(2).log; then exit 0; fi; \
              grep -h "^FAIL handoff_sdc" $(basename $(3))/$(1)_$(2).log \
              || echo "FAIL handoff_sdc $(1) $(2): the session ended with status $$status"; exit 1 )

HANDOFF_SDC_LEVELS := handoff-sdc-tmvp_bank handoff-sdc-tmvp \
                      $(foreach design,$(ECO_DESIGNS) $(GRADE_DESIGNS) $(SPARES_DESIGNS),handoff-sdc-$(design))

# Both modes are checked, and the rule fails at the end if either did
$(HANDOFF_SDC_LEVELS): level_dir = $(HANDOFF_SDC_DIR)/$*
$(HANDOFF_SDC_LEVELS): handoff-sdc-%:
	@mkdir -p $(level_dir)
	@$(foreach mode,$(HANDOFF_MODES),$(call sdc_resolve,$*,$(mode),$(level_dir));)
	@status=0; $(foreach mode,$(HANDOFF_MODES), \
	  $(call sdc_check,$*,$(mode),$(level_dir)/$*_$(mode).sdc,$(level_dir)/$*_$(mode).txt) || status=1;) exit $$status
.PHONY: $(HANDOFF_SDC_LEVELS)

handoff-sdc: $(HANDOFF_SDC_LEVELS)
.PHONY: handoff-sdc

# The partition's functional constraints, resolved afresh, must pass intact
# and fail on each fault for its own reason: a port delay removed, a source
# line, a misspelt command, a port that does not exist, a late derate of 6 %
# that only the slack shows, a file that is not there and a timer that stops
# before its verdict.
SDC_SELFTEST_DIR     := $(HANDOFF_SDC_DIR)/selftest
SDC_SELFTEST_COPY    := $(SDC_SELFTEST_DIR)/tmvp_bank_func.sdc
SDC_SELFTEST_FIGURES := $(SDC_SELFTEST_DIR)/tmvp_bank_func.txt

# sdc_selftest_case NAME: the check of the copy NAME.sdc, its verdict into NAME.out
sdc_selftest_case = $(call sdc_check,tmvp_bank,func,$(SDC_SELFTEST_DIR)/$(1).sdc,$(SDC_SELFTEST_FIGURES)) \
                    > $(SDC_SELFTEST_DIR)/$(1).out

handoff-sdc-selftest:
	@mkdir -p $(SDC_SELFTEST_DIR)
	@$(call sdc_resolve,tmvp_bank,func,$(SDC_SELFTEST_DIR))
	@$(call sdc_check,tmvp_bank,func,$(SDC_SELFTEST_COPY),$(SDC_SELFTEST_FIGURES))

	awk '/^set_input_delay/ && !done { done = 1; next } { print }' $(SDC_SELFTEST_COPY) > $(SDC_SELFTEST_DIR)/dropped.sdc
	$(call expect_fail,dropped_delay,$(call sdc_selftest_case,dropped))
	grep "delays input min 410 " $(SDC_SELFTEST_DIR)/dropped.out

	sed '1i source /opt/signoff/sdc.tcl' $(SDC_SELFTEST_COPY) > $(SDC_SELFTEST_DIR)/sourced.sdc
	$(call expect_fail,source_line,$(call sdc_selftest_case,sourced))
	grep "sources another file at line 1" $(SDC_SELFTEST_DIR)/sourced.out

	sed '0,/^set_load /s//set_lode /' $(SDC_SELFTEST_COPY) > $(SDC_SELFTEST_DIR)/misspelt.sdc
	$(call expect_fail,misspelt_command,$(call sdc_selftest_case,misspelt))
	grep "misspelt.sdc does not read" $(SDC_SELFTEST_DIR)/misspelt.out

	sed 's/get_ports {scan_out}/get_ports {scan_outs}/' $(SDC_SELFTEST_COPY) > $(SDC_SELFTEST_DIR)/unmatched.sdc
	$(call expect_fail,unmatched_port,$(call sdc_selftest_case,unmatched))
	grep "scan_outs.*not raised by the committed file" $(SDC_SELFTEST_DIR)/unmatched.out

	sed 's/^set_timing_derate -late 1.050000$$/set_timing_derate -late 1.060000/' $(SDC_SELFTEST_COPY) \
	  > $(SDC_SELFTEST_DIR)/derate.sdc
	$(call expect_fail,late_derate,$(call sdc_selftest_case,derate))
	grep "differences, first: slack setup design all" $(SDC_SELFTEST_DIR)/derate.out

	$(call expect_fail,missing_file,$(call sdc_selftest_case,missing))
	grep "missing $(SDC_SELFTEST_DIR)/missing.sdc" $(SDC_SELFTEST_DIR)/missing.out

	$(call expect_fail,stopped_timer,$(MAKE) --no-print-directory handoff-sdc-tmvp_bank \
	  HANDOFF_SDC_DIR=$(SDC_SELFTEST_DIR)/stopped CHECK_TIMER=false > $(SDC_SELFTEST_DIR)/stopped.out 2>&1)
	grep "FAIL handoff_sdc tmvp_bank func: the session ended with status 1" $(SDC_SELFTEST_DIR)/stopped.out
	@echo "handoff-sdc-selftest: the intact copy passed and every faulty one was refused"
.PHONY: handoff-sdc-selftest

# ============================================================================
# Sign-off
# ============================================================================

# signoff-all rebuilds every level to GDS and judges each whole. All layouts
# are built first, in one make. The partitions are judged next, side by side, since a
# top's run needs its partition's on the same GDS. Three chains of top runs
# and own scripts then go side by side, so that no more than three top runs
# share the machine's memory at once. Each part runs even if an earlier one
# failed, each chain prints the time of each part, and the rule fails at the
# end if any part did.
SIGNOFF_JOBS          ?= 4
SIGNOFF_LAYOUTS       := build/tmvp_bank/final.gds tmvp_bank-abstract build/tmvp/final.gds \
                         build/tmvp_eco1/final.gds build/tmvp_eco2/final.gds build/tmvp_bank_1100/final.gds \
                         tmvp_bank_1100-abstract build/tmvp_1100/final.gds build/tmvp_1100_eco2/final.gds
SIGNOFF_PARTITIONS       := signoff-tmvp_bank signoff-tmvp_bank_1100
SIGNOFF_CHAIN_release    := signoff-tmvp signoff-tmvp_eco2 checks checks-eco2
SIGNOFF_CHAIN_eco        := signoff-tmvp_eco1 signoff-tmvp_1100_eco2 checks-eco1 checks-1100-eco2
SIGNOFF_CHAIN_grade      := signoff-tmvp_1100 checks-1100
SIGNOFF_TOP_CHAINS       := release eco grade

signoff-tmvp_bank: build/tmvp_bank/final.gds tmvp_bank-abstract
	signoff run signoff/tmvp_bank.toml -j $(SIGNOFF_JOBS)

signoff-tmvp: build/tmvp/final.gds
	signoff run signoff/tmvp.toml -j $(SIGNOFF_JOBS)

signoff-tmvp_eco1: build/tmvp_eco1/final.gds
	signoff run signoff/tmvp_eco1.toml -j $(SIGNOFF_JOBS)

signoff-tmvp_eco2: build/tmvp_eco2/final.gds
	signoff run signoff/tmvp_eco2.toml -j $(SIGNOFF_JOBS)

signoff-tmvp_1100_eco2: build/tmvp_1100_eco2/final.gds
	signoff run signoff/tmvp_1100_eco2.toml -j $(SIGNOFF_JOBS)

SIGNOFF_CHAINS := $(foreach chain,$(SIGNOFF_TOP_CHAINS),signoff-chain-$(chain))

$(SIGNOFF_CHAINS): signoff-chain-%:
	@failed=""; for part in $(SIGNOFF_CHAIN_$*); do \
	  begin=$$(date +%s); \
	  $(MAKE) --no-print-directory $$part || failed="$$failed $$part"; \
	  echo "signoff-chain-$*: $$part ended after $$(( $$(date +%s) - begin )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-chain-$* failed:$$failed"; exit 1; fi

signoff-all:
	$(MAKE) --no-print-directory $(SIGNOFF_LAYOUTS) $(SPARES_LAYOUTS)
	@status=0; \
	begin=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j 2 $(SIGNOFF_PARTITIONS) || status=1; \
	echo "signoff-all: the partitions ended after $$(( $$(date +%s) - begin )) s"; \
	$(MAKE) --no-print-directory -k -j 3 $(SIGNOFF_CHAINS) || status=1; \
	echo "signoff-all: the earlier releases ended after $$(( $$(date +%s) - begin )) s"; \
	$(MAKE) --no-print-directory -k -j 2 $(SPARES_SIGNOFF_PARTITIONS) || status=1; \
	$(MAKE) --no-print-directory -k -j 2 $(SPARES_CHAINS) || status=1; \
	if [ $$status -eq 0 ]; then echo "signoff-all: every level and script passed"; else echo "signoff-all failed"; exit 1; fi
.PHONY: signoff-all signoff-tmvp_bank signoff-tmvp signoff-tmvp_eco1 signoff-tmvp_eco2 signoff-tmvp_1100_eco2 $(SIGNOFF_CHAINS)

# ============================================================================
# Checks
# ============================================================================

# check_run LEVEL STAGE SCRIPT
define check_run
	LEVEL=$(1) DESIGN_IN=build/$(1)/$(2).odb REPORT_DIR=build/$(1)/reports \
	  SDC=constraints/$(1)_func.sdc $(BLOCK_ENV_$(1)) \
	  $(call pnr_run,scripts/$(3).tcl,build/$(1)/logs/$(3)_$(2).log)
endef

# The partition through global placement and stitching, with the checks that
# hold it to its constraints, supplies and floorplan targets.
ci-flow: build/tmvp_bank/scan_stitch.odb
	$(call check_run,tmvp_bank,scan_stitch,check_design)
	$(call check_run,tmvp_bank,scan_stitch,check_floorplan)
.PHONY: ci-flow

# Constraints and taps of a placed level, judged by the sign-off command
early-%: build/%/scan_stitch.def
	signoff run signoff/$*.toml --early $<

# Wires against tracks at the top's cut lines
tmvp-track-count: build/tmvp/global_place.odb
	$(call check_run,tmvp,global_place,track_count)
.PHONY: tmvp-track-count

# check-LEVEL-STAGE runs both checks on any saved stage
check-%:
	$(call check_run,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),check_design)
	$(call check_run,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),check_floorplan)

# ============================================================================
# Layout picture
# ============================================================================

# Generated by these rules and committed: the final layout, and the global
# route's use of the tracks on the tree-built design
runs/%.png: build/%/final.def scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LEVEL=$* DEF_IN=$< IMAGE_OUT=$@ $(BLOCK_ENV_$*) \
	  openroad -no_init -no_splash -exit scripts/layout_image.tcl

build/%/congestion.map: build/%/cts.odb scripts/congestion_map.tcl
	LEVEL=$* DESIGN_IN=$< MAP_OUT=$@ REPORT_DIR=build/$*/reports SDC=constraints/$*_func.sdc $(BLOCK_ENV_$*) \
	  $(call pnr_run,scripts/congestion_map.tcl,build/$*/logs/congestion_map.log)

runs/%-congestion.png: build/%/congestion.map scripts/congestion_png.py
	python3 scripts/congestion_png.py $< $@ --scale $(if $(filter tmvp,$*),2,3)

layout-image: runs/tmvp_bank.png runs/tmvp.png runs/tmvp_bank-congestion.png runs/tmvp-congestion.png
.PHONY: layout-image

# ============================================================================
# Functional ECOs on the released tops
# ============================================================================

# The released RTL and bench stay as they are. An ECO's changes are patches
# applied in order to a copy, which the design's JSON names. ECO 1 adds
# STALL_COUNT to release 1.0's top. ECO 2 drops a queued refill request at
# a picture start, on ECO 1's routed top and on the 1.1 GHz grade's, whose
# RTL is release 1.1's.
ECO_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv))

ECO_SOURCE_SETS      := tmvp_eco1 tmvp_eco2
ECO_PATCHES_tmvp_eco1 := eco/stall_count_rtl.patch eco/stall_count_bench.patch
ECO_PATCHES_tmvp_eco2 := $(ECO_PATCHES_tmvp_eco1) eco/start_idle_rtl.patch

# eco_source_rules SET
define eco_source_rules
build/$(1)/src/.sum: $$(ECO_PATCHES_$(1)) $$(ECO_SOURCES) FORCE
	$$(call write_sum,$$@,$$(ECO_PATCHES_$(1)) $$(ECO_SOURCES))

build/$(1)/src/.done: build/$(1)/src/.sum
	rm -rf build/$(1)/src/rtl build/$(1)/src/tb
	cp -r rtl tb build/$(1)/src/
	for patch in $$(ECO_PATCHES_$(1)); do \
	  patch --quiet --no-backup-if-mismatch -d build/$(1)/src -p1 < $$$$patch || exit 1; done
	cp $$< $$@
endef

$(foreach set,$(ECO_SOURCE_SETS),$(eval $(call eco_source_rules,$(set))))

eco1-src: build/tmvp_eco1/src/.done
eco2-src: build/tmvp_eco2/src/.done
.PHONY: eco1-src eco2-src

# ---- Start of each ECO ------------------------------------------------------

# The routed database that the ECO starts from, the synthesized netlist
# that it was built from, and the settings, views and name prefix of the
# added cells
ECO_START_tmvp_eco1       := build/tmvp/final.odb
ECO_RELEASED_tmvp_eco1    := build/tmvp/synth/netlist.v
ECO_PREFIX_tmvp_eco1      := eco1_
ECO_BOX_tmvp_eco1         := $(BLOCK_VIEWS)/tmvp_bank.lef
ECO_CONES_ARGS_tmvp_eco1  :=

ECO_START_tmvp_eco2       := build/tmvp_eco1/final.odb
ECO_RELEASED_tmvp_eco2    := build/tmvp_eco1/synth/netlist.v
ECO_PREFIX_tmvp_eco2      := eco2_
ECO_BOX_tmvp_eco2         := $(BLOCK_VIEWS)/tmvp_bank.lef
ECO_CONES_ARGS_tmvp_eco2  := --support --start build/tmvp_eco1/final.v --start-def build/tmvp_eco1/final.def

ECO_START_tmvp_1100_eco2      := build/tmvp_1100/final.odb
ECO_RELEASED_tmvp_1100_eco2   := build/tmvp_1100/synth/netlist.v
ECO_PREFIX_tmvp_1100_eco2     := eco2_
ECO_BOX_tmvp_1100_eco2         = $(GRADE_VIEWS)/tmvp_bank_1100.lef
ECO_CONES_ARGS_tmvp_1100_eco2 := --support --start build/tmvp_1100/final.v --start-def build/tmvp_1100/final.def

ECO_STAGES := eco_place eco_route eco_final

# eco_rules DESIGN
define eco_rules

# Changed cones: the registers that the patch adds or whose fan-in it
# changes, and the logic between, from the two synthesized netlists
ECO_CONES_INPUTS_$(1) := scripts/eco_cones.py scripts/eco_match.py scripts/checks/netlist.py \
                         $$(ECO_RELEASED_$(1)) build/$(1)/synth/netlist.v $$(ECO_BOX_$(1)) \
                         $$(filter-out --%,$$(ECO_CONES_ARGS_$(1)))

build/$(1)/eco_cones.sum: $$(ECO_CONES_INPUTS_$(1)) FORCE
	$$(call write_sum,$$@,$$(ECO_CONES_INPUTS_$(1)))

build/$(1)/eco_cones.tcl: build/$(1)/eco_cones.sum
	python3 scripts/eco_cones.py --released $$(ECO_RELEASED_$(1)) --patched build/$(1)/synth/netlist.v \
	  --top tmvp --box $$(ECO_BOX_$(1)) --cells $(CELLS_DIR) --platform $(PLATFORM_DIR) \
	  $(foreach macro,$(GDS_BLACK_BOXES),--macro $(macro)) --prefix $$(ECO_PREFIX_$(1)) $$(ECO_CONES_ARGS_$(1)) \
	  --output $$@ --report build/$(1)/eco_cones.txt

# Layout stages on the start database, with the level's settings and
# constraints
ECO_INPUTS_$(1) := $$(FLOW_INPUTS_$$(call level_top,$(1))) flow/settings/$(1).tcl build/$(1)/eco_cones.tcl
ECO_PREVIOUS_$(1)_eco_place := $$(ECO_START_$(1))
ECO_PREVIOUS_$(1)_eco_route := build/$(1)/eco_place.odb
ECO_PREVIOUS_$(1)_eco_final := build/$(1)/eco_route.odb

endef

# final_outputs DESIGN MODULE BLOCK_GDS BLOCK_LEFS: the last stage of an ECO
# or spares design writes the layout under the names that sign-off reads,
# and its GDS merges the kit's cells and the partitions' layouts
define final_outputs
build/$(1)/final.odb: build/$(1)/eco_final.odb
	cp build/$(1)/eco_final.odb $$@
	cp build/$(1)/eco_final.def build/$(1)/final.def
	cp build/$(1)/eco_final.v build/$(1)/final.v
	cp build/$(1)/eco_final.spef build/$(1)/final.spef

build/$(1)/final.def build/$(1)/final.v build/$(1)/final.spef: build/$(1)/final.odb ;

build/$(1)/final.gds: build/$(1)/final.odb flow/gds.py $(3)
	klayout -zz -rd def_in=build/$(1)/final.def -rd gds_out=$$@ -rd top=$(2) -rd platform=$(PLATFORM_DIR) \
	  -rd black_boxes="$(GDS_BLACK_BOXES)" -rd blocks="$(3)" -rd block_lefs="$(4)" -r flow/gds.py \
	  > build/$(1)/logs/gds.log 2>&1 || { tail -5 build/$(1)/logs/gds.log; exit 1; }
	tail -1 build/$(1)/logs/gds.log

$(1)-gds: build/$(1)/final.gds
.PHONY: $(1)-gds
endef

eco1-gds: tmvp_eco1-gds
.PHONY: eco1-gds

# eco_stage_rules DESIGN STAGE
define eco_stage_rules
build/$(1)/$(2).sum: $$(ECO_PREVIOUS_$(1)_$(2)) flow/$(2).tcl $$(ECO_INPUTS_$(1)) FORCE
	$$(call write_sum,$$@,$$(ECO_PREVIOUS_$(1)_$(2)) flow/$(2).tcl $$(ECO_INPUTS_$(1)) $$(STAGE_LIBRARIES))

build/$(1)/$(2).odb: build/$(1)/$(2).sum
	@mkdir -p build/$(1)/logs
	LEVEL=$$(call level_top,$(1)) DESIGN_IN=$$(ECO_PREVIOUS_$(1)_$(2)) DESIGN_OUT=$$@ DEF_OUT=build/$(1)/$(2).def \
	  NETLIST_OUT=build/$(1)/$(2).v REPORT_DIR=build/$(1)/reports \
	  SDC=constraints/$$(call level_top,$(1))_func.sdc ECO_SETTINGS=flow/settings/$(1).tcl \
	  ECO_CONES=build/$(1)/eco_cones.tcl ECO_PREFIX=$$(ECO_PREFIX_$(1)) $$(BLOCK_ENV_$$(call level_top,$(1))) \
	  $$(call pnr_run,flow/$(2).tcl,build/$(1)/logs/$(2).log)

$(1)-$(2): build/$(1)/$(2).odb
.PHONY: $(1)-$(2)
endef

# The counter's proof reads the patched register file
proof-stall_count: build/tmvp_eco1/src/.done

# ============================================================================
# 1.1 GHz grade of release 1.1
# ============================================================================

# The grade is release 1.1's design at a core period of 0.909 ns, laid out
# anew on the release's outlines and pins by the release's stages, under its
# own settings and constraints. A closing stage on the routed database comes
# before fill. The grade's top reads the grade partition's views.
GRADE_VIEWS := build/tmvp_bank_1100/abstract

FLOW_INPUTS_tmvp_bank_1100 := flow/load.tcl flow/reports.tcl flow/settings/tmvp_bank.tcl \
                              flow/settings/tmvp_bank_1100.tcl constraints/tmvp_bank_1100_func.sdc \
                              build/tmvp_bank/final.def
FLOW_INPUTS_tmvp_1100      := flow/load.tcl flow/reports.tcl flow/settings/tmvp.tcl \
                              flow/settings/tmvp_1100.tcl constraints/tmvp_1100_func.sdc \
                              build/tmvp_eco1/final.def $(GRADE_VIEWS)/tmvp_bank_1100.lef $(GRADE_VIEWS)/tmvp_bank_1100_SS.lib \
                              $(GRADE_VIEWS)/tmvp_bank_1100_FF.lib

BLOCK_ENV_tmvp_bank_1100 :=
BLOCK_ENV_tmvp_1100      := BLOCK_LEF=$(GRADE_VIEWS)/tmvp_bank_1100.lef \
                            BLOCK_LIB_SS=$(GRADE_VIEWS)/tmvp_bank_1100_SS.lib \
                            BLOCK_LIB_TT=$(GRADE_VIEWS)/tmvp_bank_1100_TT.lib \
                            BLOCK_LIB_FF=$(GRADE_VIEWS)/tmvp_bank_1100_FF.lib

# After the clock tree, clock gates that the tree builder moved far take a
# near buffer of the scan enable tree, and the routed database gets a closing
# stage before fill.
$(foreach level,$(GRADE_DESIGNS), \
  $(eval $(call stage_rules,$(level),floorplan,build/$(level)/synth/netlist.v)) \
  $(foreach stage,$(filter-out floorplan route final,$(STAGES)), \
    $(eval $(call stage_rules,$(level),$(stage),build/$(level)/$(PREVIOUS_$(stage)).odb))) \
  $(eval $(call stage_rules,$(level),scan_reattach,build/$(level)/cts.odb)) \
  $(eval $(call stage_rules,$(level),route,build/$(level)/scan_reattach.odb)) \
  $(eval $(call stage_rules,$(level),closure,build/$(level)/route.odb)) \
  $(eval $(call stage_rules,$(level),final,build/$(level)/closure.odb)))

$(foreach level,$(GRADE_DESIGNS),build/$(level)/scan_stitch.v build/$(level)/final.v): %.v: %.odb ;
$(foreach level,$(GRADE_DESIGNS),build/$(level)/final.spef): %.spef: %.odb ;

# ---- GDS --------------------------------------------------------------------

GDS_BLOCKS_tmvp_bank_1100      :=
GDS_BLOCKS_tmvp_1100           := build/tmvp_bank_1100/final.gds
GDS_BLOCK_LEFS_tmvp_bank_1100  :=
GDS_BLOCK_LEFS_tmvp_1100       := $(GRADE_VIEWS)/tmvp_bank_1100.lef

$(foreach level,$(GRADE_DESIGNS),build/$(level)/final.gds): build/%/final.gds: build/%/final.odb flow/gds.py $$(GDS_BLOCKS_$$*)
	klayout -zz -rd def_in=build/$*/final.def -rd gds_out=$@ -rd top=$(GRADE_TOP_$*) -rd platform=$(PLATFORM_DIR) \
	  -rd black_boxes="$(GDS_BLACK_BOXES)" -rd blocks="$(GDS_BLOCKS_$*)" \
	  -rd block_lefs="$(GDS_BLOCK_LEFS_$*)" -r flow/gds.py \
	  > build/$*/logs/gds.log 2>&1 || { tail -5 build/$*/logs/gds.log; exit 1; }
	tail -1 build/$*/logs/gds.log

$(foreach level,$(GRADE_DESIGNS),$(eval $(level)-gds: build/$(level)/final.gds))
.PHONY: $(foreach level,$(GRADE_DESIGNS),$(level)-gds)

# ---- Views ------------------------------------------------------------------

# The partition's views come from the flow's parasitics, as the release's do,
# and the top's from its sign-off run's.
VIEW_SPEF_tmvp_bank_1100 := build/tmvp_bank_1100/final.spef
VIEW_SPEF_tmvp_1100      := build/signoff/tmvp_1100/parasitics/CORNER.spef
VIEW_SPEF_tmvp_1100_eco2 := build/signoff/tmvp_1100_eco2/parasitics/CORNER.spef

FLOW_INPUTS_tmvp_1100_eco2 := $(FLOW_INPUTS_tmvp_1100)
BLOCK_ENV_tmvp_1100_eco2   := $(BLOCK_ENV_tmvp_1100)

$(foreach level,$(GRADE_DESIGNS) tmvp_1100_eco2,$(eval $(call view_rules,$(level))))

# ---- Hand-off ---------------------------------------------------------------

$(foreach level,$(GRADE_DESIGNS) tmvp_1100_eco2,$(eval $(call handoff_rules,$(level))))

handoff: $(foreach level,$(GRADE_DESIGNS) tmvp_1100_eco2,$(level)-handoff)

# ---- Sign-off ---------------------------------------------------------------

signoff-tmvp_bank_1100: build/tmvp_bank_1100/final.gds tmvp_bank_1100-abstract
	signoff run signoff/tmvp_bank_1100.toml -j $(SIGNOFF_JOBS)

signoff-tmvp_1100: build/tmvp_1100/final.gds
	signoff run signoff/tmvp_1100.toml -j $(SIGNOFF_JOBS)

.PHONY: signoff-tmvp_bank_1100 signoff-tmvp_1100

# ============================================================================
# ECO rules
# ============================================================================

# Evaluated last, since the grade's ECO reads the grade's views and inputs
$(foreach design,$(ECO_DESIGNS), \
  $(eval $(call eco_rules,$(design))) \
  $(eval $(call final_outputs,$(design),tmvp,$(GDS_BLOCKS_$(call level_top,$(design))),$(GDS_BLOCK_LEFS_$(call level_top,$(design))))) \
  $(foreach stage,$(ECO_STAGES),$(eval $(call eco_stage_rules,$(design),$(stage)))))

# ============================================================================
# Spare-cell islands of release 1.5
# ============================================================================

# Each shipping layout with islands of spare cells (block plan, section 19):
# the partitions of both grades, release 1.4's top and its grade's, each top
# holding its grade's spares partition. The start's cells keep their place,
# master and connections; the islands are planned from the start's DEF,
# placed on free sites, tied, routed and filled by the same stages for all
# four.
# Start database, settings level and partition level of each
SPARES_START_tmvp_bank_spares      := tmvp_bank
SPARES_START_tmvp_bank_1100_spares := tmvp_bank_1100
SPARES_START_tmvp_spares           := tmvp_eco2
SPARES_START_tmvp_1100_spares      := tmvp_1100_eco2
ECO_TOP_tmvp_bank_spares           := tmvp_bank
ECO_TOP_tmvp_bank_1100_spares      := tmvp_bank_1100
ECO_TOP_tmvp_spares                := tmvp
ECO_TOP_tmvp_1100_spares           := tmvp_1100
SPARES_BLOCK_tmvp_spares           := tmvp_bank_spares
SPARES_BLOCK_tmvp_1100_spares      := tmvp_bank_1100_spares
GRADE_TOP_tmvp_bank_1100_spares    := tmvp_bank

# The island planner's settings: planned reach (the plan's 15 and 25 um less
# 1 um for an island's spread about its centre), least share of the level's
# cell area, and the keep-outs of an island's centre from the die edge's pin
# areas, from placement blockages (SRAM halos, pin-access strips, kept
# channels, the top's partition footprints) and from macros and partitions;
# and room: within 3 um of a centre, the sites that the start leaves free
# once fill is out hold four islands' width.
SPARES_ISLAND_AREA        := 2.172
SPARES_ISLAND_WIDTH       := 8.046
SPARES_PARTITION_PLAN     := --reach 14 --share 0.01 --edge-keepout 3 --blockage-keepout 2 --macro-keepout 4.32 --step 1
SPARES_TOP_PLAN           := --reach 24 --share 0.01 --edge-keepout 5 --blockage-keepout 2 --macro-keepout 3 --step 1
SPARES_PLAN_tmvp_bank_spares      := $(SPARES_PARTITION_PLAN)
SPARES_PLAN_tmvp_bank_1100_spares := $(SPARES_PARTITION_PLAN)
SPARES_PLAN_tmvp_spares           := $(SPARES_TOP_PLAN)
SPARES_PLAN_tmvp_1100_spares      := $(SPARES_TOP_PLAN)
SPARES_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram*.lef

SPARES_VIEWS_tmvp_spares      := build/tmvp_bank_spares/abstract
SPARES_VIEWS_tmvp_1100_spares := build/tmvp_bank_1100_spares/abstract

FLOW_INPUTS_tmvp_bank_spares      := $(FLOW_INPUTS_tmvp_bank)
FLOW_INPUTS_tmvp_bank_1100_spares := $(FLOW_INPUTS_tmvp_bank_1100)
BLOCK_ENV_tmvp_bank_spares        :=
BLOCK_ENV_tmvp_bank_1100_spares   :=

# spares_top_inputs DESIGN: the top's settings with its spares partition's views
define spares_top_inputs
FLOW_INPUTS_$(1) := flow/load.tcl flow/reports.tcl flow/settings/tmvp.tcl \
                    $(if $(filter tmvp_1100_spares,$(1)),flow/settings/tmvp_1100.tcl) \
                    constraints/$(ECO_TOP_$(1))_func.sdc $(SPARES_VIEWS_$(1))/$(SPARES_BLOCK_$(1)).lef \
                    $(SPARES_VIEWS_$(1))/$(SPARES_BLOCK_$(1))_SS.lib $(SPARES_VIEWS_$(1))/$(SPARES_BLOCK_$(1))_FF.lib
BLOCK_ENV_$(1)   := BLOCK_LEF=$(SPARES_VIEWS_$(1))/$(SPARES_BLOCK_$(1)).lef \
                    BLOCK_LIB_SS=$(SPARES_VIEWS_$(1))/$(SPARES_BLOCK_$(1))_SS.lib \
                    BLOCK_LIB_TT=$(SPARES_VIEWS_$(1))/$(SPARES_BLOCK_$(1))_TT.lib \
                    BLOCK_LIB_FF=$(SPARES_VIEWS_$(1))/$(SPARES_BLOCK_$(1))_FF.lib
GDS_BLOCKS_$(1)     := build/$(SPARES_BLOCK_$(1))/final.gds
GDS_BLOCK_LEFS_$(1) := $(SPARES_VIEWS_$(1))/$(SPARES_BLOCK_$(1)).lef
SPARES_LEFS_$(1)    := $(SPARES_VIEWS_$(1))/$(SPARES_BLOCK_$(1)).lef
endef
$(foreach design,tmvp_spares tmvp_1100_spares,$(eval $(call spares_top_inputs,$(design))))

SPARES_STAGES := spares_place eco_route eco_final

# spares_rules DESIGN
define spares_rules
# Island centres, planned on the start's DEF
SPARES_ISLAND_INPUTS_$(1) := scripts/spare_islands.py build/$(SPARES_START_$(1))/final.def $$(SPARES_LEFS_$(1))

build/$(1)/spare_islands.sum: $$(SPARES_ISLAND_INPUTS_$(1)) FORCE
	$$(call write_sum,$$@,$$(SPARES_ISLAND_INPUTS_$(1)) $$(wildcard $(SPARES_LEFS)))

build/$(1)/spare_islands.tcl: build/$(1)/spare_islands.sum
	python3 scripts/spare_islands.py --def build/$(SPARES_START_$(1))/final.def \
	  $(foreach lef,$(SPARES_LEFS) $(SPARES_LEFS_$(1)),--lef "$(lef)") --island-area $(SPARES_ISLAND_AREA) \
	  --island-width $(SPARES_ISLAND_WIDTH) --room 4 --room-window 3 \
	  $(SPARES_PLAN_$(1)) --output $$@ --report build/$(1)/spare_islands.txt

SPARES_INPUTS_$(1) := $$(FLOW_INPUTS_$(1)) flow/settings/spares.tcl build/$(1)/spare_islands.tcl
SPARES_PREVIOUS_$(1)_spares_place := build/$(SPARES_START_$(1))/final.odb
SPARES_PREVIOUS_$(1)_eco_route    := build/$(1)/spares_place.odb
SPARES_PREVIOUS_$(1)_eco_final    := build/$(1)/eco_route.odb

endef

# spares_stage_rules DESIGN STAGE
define spares_stage_rules
build/$(1)/$(2).sum: $$(SPARES_PREVIOUS_$(1)_$(2)) flow/$(2).tcl $$(SPARES_INPUTS_$(1)) FORCE
	$$(call write_sum,$$@,$$(SPARES_PREVIOUS_$(1)_$(2)) flow/$(2).tcl $$(SPARES_INPUTS_$(1)) $$(STAGE_LIBRARIES))

build/$(1)/$(2).odb: build/$(1)/$(2).sum
	@mkdir -p build/$(1)/logs
	LEVEL=$$(call level_top,$(1)) DESIGN_IN=$$(SPARES_PREVIOUS_$(1)_$(2)) DESIGN_OUT=$$@ DEF_OUT=build/$(1)/$(2).def \
	  NETLIST_OUT=build/$(1)/$(2).v REPORT_DIR=build/$(1)/reports \
	  SDC=constraints/$$(call level_top,$(1))_func.sdc SPARES_SETTINGS=flow/settings/spares.tcl \
	  SPARES_ISLANDS=build/$(1)/spare_islands.tcl $$(BLOCK_ENV_$(1)) \
	  $$(call pnr_run,flow/$(2).tcl,build/$(1)/logs/$(2).log)

$(1)-$(2): build/$(1)/$(2).odb
.PHONY: $(1)-$(2)
endef

$(foreach design,$(SPARES_DESIGNS), \
  $(eval $(call spares_rules,$(design))) \
  $(eval $(call final_outputs,$(design),$(call level_module,$(design)),$(GDS_BLOCKS_$(design)),$(GDS_BLOCK_LEFS_$(design)))) \
  $(foreach stage,$(SPARES_STAGES),$(eval $(call spares_stage_rules,$(design),$(stage)))))

# Views: the partitions' from the flow's parasitics, the tops' from their
# sign-off runs', as for the levels they start from
VIEW_SPEF_tmvp_bank_spares      := build/tmvp_bank_spares/final.spef
VIEW_SPEF_tmvp_bank_1100_spares := build/tmvp_bank_1100_spares/final.spef
VIEW_SPEF_tmvp_spares           := build/signoff/tmvp_spares/parasitics/CORNER.spef
VIEW_SPEF_tmvp_1100_spares      := build/signoff/tmvp_1100_spares/parasitics/CORNER.spef

$(foreach design,$(SPARES_DESIGNS),$(eval $(call view_rules,$(design))))

SPARES_LAYOUTS := $(foreach design,$(SPARES_DESIGNS),build/$(design)/final.gds) \
                  $(foreach design,$(SPARES_PARTITIONS),$(design)-abstract)
spares-layouts: $(SPARES_LAYOUTS)
.PHONY: spares-layouts

# ---- Hand-off ---------------------------------------------------------------

HANDOFF_SDC_BLOCK_tmvp_bank_spares      :=
HANDOFF_SDC_BLOCK_tmvp_bank_1100_spares :=
HANDOFF_SDC_BLOCK_tmvp_spares           := $(SPARES_VIEWS_tmvp_spares)/tmvp_bank_spares_$(HANDOFF_SDC_CORNER).lib
HANDOFF_SDC_BLOCK_tmvp_1100_spares      := $(SPARES_VIEWS_tmvp_1100_spares)/tmvp_bank_1100_spares_$(HANDOFF_SDC_CORNER).lib

$(foreach design,$(SPARES_DESIGNS),$(eval $(call handoff_rules,$(design))))

# Each spares level's hand-off also lists its spare cells with their places
SPARES_PLACES := $(foreach design,$(SPARES_DESIGNS),$(design)-spare-places)
$(SPARES_PLACES): %-spare-places: %-handoff scripts/spare_places.py
	python3 scripts/spare_places.py build/$*/final.def --output $(HANDOFF_DIR)/$*/$*_spares.txt
.PHONY: $(SPARES_PLACES)

handoff: $(SPARES_PLACES)

# ---- LEFs against their starts -----------------------------------------------

# Each spares level's LEF must keep its start's size, pins, pin shapes and pin
# order, so that a top or the chip places it as before; obstruction changes
# are listed. A copy with one pin removed must fail.
SPARES_LEF_PAIRS := tmvp_bank:tmvp_bank_spares tmvp_bank_1100:tmvp_bank_1100_spares \
                    tmvp_eco2:tmvp_spares tmvp_1100_eco2:tmvp_1100_spares

spares-lef-compare:
	@status=0; for pair in $(SPARES_LEF_PAIRS); do start=$${pair%%:*}; level=$${pair#*:}; \
	  python3 scripts/lef_compare.py build/$$start/abstract/$$start.lef build/$$level/abstract/$$level.lef || status=1; \
	done; exit $$status

spares-lef-compare-selftest:
	@mkdir -p build/lef-selftest
	sed '/^  PIN clk_core$$/,/^  END clk_core$$/d' build/tmvp_bank_spares/abstract/tmvp_bank_spares.lef > build/lef-selftest/no_clock.lef
	@if python3 scripts/lef_compare.py build/tmvp_bank/abstract/tmvp_bank.lef build/lef-selftest/no_clock.lef \
	  > build/lef-selftest/no_clock.log; then echo "selftest no_clock: a faulty LEF passed"; exit 1; fi
	@grep "^FAIL lef_compare .*pin names or order differ" build/lef-selftest/no_clock.log
	@echo "spares-lef-compare-selftest: the LEF without a pin was refused"
.PHONY: spares-lef-compare spares-lef-compare-selftest

# ---- Layouts against their recorded runs ------------------------------------

# Each line of runs/layouts.sha256 holds a run, the SHA-256 of the final DEF
# that it recorded and the file that make rebuilds. The comparison fails on
# any DEF that differs or is missing, and on a line it can't read.
LAYOUT_RECORD := runs/layouts.sha256
LAYOUT_RUNS   := P:tmvp_bank T11:tmvp ECO-E:tmvp_eco1 P8:tmvp_bank_1100 T14:tmvp_1100 ECO2-K:tmvp_eco2 \
                 G-D:tmvp_1100_eco2 SP:tmvp_bank_spares SP8:tmvp_bank_1100_spares ST:tmvp_spares SG:tmvp_1100_spares

# Writes the record from the layouts in build/, once a release's runs are
# accepted
layouts-record:
	@{ echo "# Generated by make layouts-record: run, SHA-256 of its final DEF, the DEF that make rebuilds"; \
	  for entry in $(LAYOUT_RUNS); do run=$${entry%%:*}; level=$${entry#*:}; \
	  printf '%-8s %s build/%s/final.def\n' $$run $$(sha256sum build/$$level/final.def | cut -d' ' -f1) $$level; done; } \
	  > $(LAYOUT_RECORD)
	@cat $(LAYOUT_RECORD)

layouts-compare:
	@test -f $(LAYOUT_RECORD) || { echo "FAIL layouts-compare: missing $(LAYOUT_RECORD)"; exit 1; }
	@status=0; while read -r run sum file; do \
	  case "$$run" in ""|"#"*) continue;; esac; \
	  if [ -z "$$file" ]; then echo "FAIL layouts-compare: line '$$run $$sum' is not understood"; status=1; continue; fi; \
	  if [ ! -f "$$file" ]; then echo "FAIL layouts-compare: $$run: missing $$file"; status=1; continue; fi; \
	  built=$$(sha256sum "$$file" | cut -d' ' -f1); \
	  if [ "$$built" = "$$sum" ]; then echo "PASS layouts-compare: $$run $$file identical"; \
	  else echo "FAIL layouts-compare: $$run: $$file differs from the recorded DEF"; status=1; fi; \
	done < $(LAYOUT_RECORD); exit $$status
.PHONY: layouts-compare layouts-record

# A record with a changed sum, a missing DEF or a line of two fields must
# each fail the comparison
layouts-compare-selftest:
	@mkdir -p build/layouts-selftest
	@head -c 64 /dev/zero | tr '\0' 0 | xargs printf 'P %s build/tmvp_bank/final.def\n' > build/layouts-selftest/changed.sha256
	@printf 'P %s build/layouts-selftest/none.def\n' 0 > build/layouts-selftest/missing.sha256
	@printf 'P build/tmvp_bank/final.def\n' > build/layouts-selftest/short.sha256
	@for case in changed missing short; do \
	  if $(MAKE) --no-print-directory layouts-compare LAYOUT_RECORD=build/layouts-selftest/$$case.sha256 \
	    > build/layouts-selftest/$$case.log 2>&1; then echo "selftest $$case: a faulty record passed"; exit 1; fi; \
	  grep -h "^FAIL layouts-compare" build/layouts-selftest/$$case.log; done
	@echo "layouts-compare-selftest: every faulty record was refused"
.PHONY: layouts-compare-selftest

# ---- Sign-off ---------------------------------------------------------------

# make signoff builds every layout, compares each earlier release's DEF with
# its recorded run, judges both spares partitions side by side and then runs
# each grade's chain of its top's sign-off and own scripts side by side.
# Each part runs even if an earlier one failed, and its time is printed.
SPARES_SIGNOFF_PARTITIONS := signoff-tmvp_bank_spares signoff-tmvp_bank_1100_spares
SPARES_CHAIN_spares       := signoff-tmvp_spares checks-spares
SPARES_CHAIN_1100-spares  := signoff-tmvp_1100_spares checks-1100-spares
SPARES_CHAINS             := signoff-chain-spares signoff-chain-1100-spares

$(foreach design,$(SPARES_PARTITIONS),$(eval signoff-$(design): build/$(design)/final.gds $(design)-abstract))
$(foreach design,tmvp_spares tmvp_1100_spares,$(eval signoff-$(design): build/$(design)/final.gds))
$(foreach design,$(SPARES_DESIGNS),signoff-$(design)):
	signoff run signoff/$(patsubst signoff-%,%,$@).toml -j $(SIGNOFF_JOBS)

$(SPARES_CHAINS): signoff-chain-%:
	@failed=""; for part in $(SPARES_CHAIN_$*); do \
	  begin=$$(date +%s); \
	  $(MAKE) --no-print-directory $$part || failed="$$failed $$part"; \
	  echo "signoff-chain-$*: $$part ended after $$(( $$(date +%s) - begin )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-chain-$* failed:$$failed"; exit 1; fi

signoff:
	@status=0; begin=$$(date +%s); \
	$(MAKE) --no-print-directory $(SIGNOFF_LAYOUTS) $(SPARES_LAYOUTS) || status=1; \
	echo "signoff: the layouts ended after $$(( $$(date +%s) - begin )) s"; \
	$(MAKE) --no-print-directory layouts-compare || status=1; \
	begin=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j 2 $(SPARES_SIGNOFF_PARTITIONS) || status=1; \
	echo "signoff: the partitions ended after $$(( $$(date +%s) - begin )) s"; \
	begin=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j 2 $(SPARES_CHAINS) || status=1; \
	echo "signoff: the tops' chains ended after $$(( $$(date +%s) - begin )) s"; \
	if [ $$status -eq 0 ]; then echo "signoff: every level and script passed"; else echo "signoff failed"; exit 1; fi
.PHONY: signoff $(foreach design,$(SPARES_DESIGNS),signoff-$(design)) $(SPARES_CHAINS)
