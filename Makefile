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

# Synthesis, cell list and equivalence
include tools/tools.mk

# Place and route tool
include tools/pnr.mk

# Protocol models
include model/murphi/model.mk

# Own sign-off scripts
include tools/checks.mk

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
	@sha256sum $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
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
                       BLOCK_LIB_FF=$(BLOCK_VIEWS)/tmvp_bank_FF.lib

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
# Partition views for the top
# ============================================================================

# Each corner's timing view is written in a session of its own from an SDC
# without set_driving_cell, which would otherwise count the clock port's
# driver into every arc.
$(BLOCK_VIEWS)/func_undriven.sdc: constraints/tmvp_bank_func.sdc
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

ABSTRACT_INPUTS := build/tmvp_bank/final.odb build/tmvp_bank/final.spef flow/abstract.tcl \
                   $(FLOW_INPUTS_tmvp_bank) $(BLOCK_VIEWS)/func_undriven.sdc

$(BLOCK_VIEWS)/tmvp_bank.sum: $(ABSTRACT_INPUTS) FORCE
	$(call write_sum,$@,$(ABSTRACT_INPUTS))

$(BLOCK_VIEWS)/tmvp_bank.lef: $(BLOCK_VIEWS)/tmvp_bank.sum
	LEVEL=tmvp_bank DESIGN_IN=build/tmvp_bank/final.odb VIEW=lef VIEW_OUT=$@ \
	  REPORT_DIR=build/tmvp_bank/reports SDC=$(BLOCK_VIEWS)/func_undriven.sdc \
	  $(call pnr_run,flow/abstract.tcl,build/tmvp_bank/logs/abstract_lef.log)

$(BLOCK_VIEWS)/tmvp_bank_%.lib: $(BLOCK_VIEWS)/tmvp_bank.sum
	LEVEL=tmvp_bank DESIGN_IN=build/tmvp_bank/final.odb VIEW=liberty VIEW_OUT=$@ CORNER=$* \
	  SPEF_IN=build/tmvp_bank/final.spef \
	  REPORT_DIR=build/tmvp_bank/reports SDC=$(BLOCK_VIEWS)/func_undriven.sdc \
	  $(call pnr_run,flow/abstract.tcl,build/tmvp_bank/logs/abstract_$*.log)

tmvp_bank-abstract: $(BLOCK_VIEWS)/tmvp_bank.lef $(foreach corner,$(CORNERS),$(BLOCK_VIEWS)/tmvp_bank_$(corner).lib)
.PHONY: tmvp_bank-abstract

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

# Generated by this rule and committed
runs/%.png: build/%/place.def scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LEVEL=$* DEF_IN=$< IMAGE_OUT=$@ $(BLOCK_ENV_$*) \
	  openroad -no_init -no_splash -exit scripts/layout_image.tcl

layout-image: runs/tmvp_bank.png runs/tmvp.png
.PHONY: layout-image
