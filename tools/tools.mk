# ----------------------------------------------------------------------------
# tools.mk : cell list, gatesyn synthesis and eqcheck rules
# ----------------------------------------------------------------------------

# Included by the Makefile. A stage runs again when the content of one of its
# inputs changes: each has a stamp of hashes that is rewritten only when the
# hashes differ, and the stage depends on the stamp alone.

tools_default_goal := $(.DEFAULT_GOAL)

FLOW_HOME     ?= /opt/orfs/flow
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR   := $(PLATFORM_DIR)/lib/NLDM
CELLS_DIR     ?= build/cells
TOOLS_THREADS ?= 4
SIGNOFF_SDC   := /opt/signoff/sdc.tcl

GATESYN ?= gatesyn
EQCHECK ?= eqcheck

# $(call tools_stamp,STAMP,FILES,WORDS): hashes of FILES and WORDS into STAMP.
# The scratch file is named after the shell's process, because the two
# chains of make signoff may stamp the same inputs at once.
define tools_stamp
	@mkdir -p $(dir $(1))
	@{ echo '$(3)'; sha256sum $(2); } > $(1).new.$$$$ && \
	  if cmp -s $(1).new.$$$$ $(1); then rm -f $(1).new.$$$$; else mv -f $(1).new.$$$$ $(1); fi
endef

# $(call yaml_list,WORDS): 'a', 'b', 'c'
tools_comma := ,
tools_space := $(subst ,, )
yaml_list = $(subst $(tools_space),$(tools_comma)$(tools_space),$(strip $(foreach word,$(1),'$(word)')))

# $(call design_files,LEVEL): the RTL of designs/LEVEL.json, in order
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

.PHONY: tools-always
tools-always:

# ----------------------------------------------------------------------------
# Approved cell list
# ----------------------------------------------------------------------------

CELL_LIST_INPUTS := scripts/cell_list.tcl $(sort $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_*_nldm_2*.lib*))

$(CELLS_DIR)/.inputs: tools-always
	$(call tools_stamp,$@,$(CELL_LIST_INPUTS),)

# The stamp holds the hashes of the pruned files, so later stages start
# again only when the cell list itself changes.
$(CELLS_DIR)/.done: $(CELLS_DIR)/.inputs
	tclsh scripts/cell_list.tcl $(KIT_LIB_DIR) $(CELLS_DIR)
	$(call tools_stamp,$@,$(CELLS_DIR)/*.lib $(CELLS_DIR)/removed_counts.txt,)

.PHONY: cells
cells: $(CELLS_DIR)/.done

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_LEVELS := tmvp_bank tmvp
SYNTH_MACROS := $(KIT_LIB_DIR)/fakeram_256x64.lib $(KIT_LIB_DIR)/fakeram7_128x64.lib \
                $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/setRC.tcl

# synth_level DESIGN TOP: the RTL of designs/DESIGN.json with the
# constraints of TOP; an ECO design keeps its level's top and constraints,
# and a speed grade names its own in SYNTH_SDC_DESIGN, and its threshold
# flavours in SYNTH_VT_DESIGN
synth_sdc = $(or $(SYNTH_SDC_$(1)),constraints/$(2)_func.sdc)

define synth_level
build/$(1)/synth/.inputs: tools-always $(CELLS_DIR)/.done $$(SYNTH_PREREQUISITES_$(1))
	$$(call tools_stamp,$$@,tools/synth.tcl designs/$(1).json $(call synth_sdc,$(1),$(2)) $(SIGNOFF_SDC) \
	  $(CELLS_DIR)/.done $(SYNTH_MACROS) $$(call design_files,$(1)),$$(shell $(GATESYN) --version) $(TOOLS_THREADS) $(SYNTH_VT_$(1)))

build/$(1)/synth/netlist.v: build/$(1)/synth/.inputs
	rm -rf build/$(1)/synth/stages build/$(1)/synth/hints
	$(if $(SYNTH_SDC_$(1)),SYNTH_SDC=$(SYNTH_SDC_$(1))) $(if $(SYNTH_VT_$(1)),SYNTH_VT='$(SYNTH_VT_$(1))') $(GATESYN) --run-record build/$(1)/synth/run.json tools/synth.tcl $(2) build/$(1)/synth $(CELLS_DIR) \
	  $(PLATFORM_DIR) $(TOOLS_THREADS) $$(call design_files,$(1)) 2> build/$(1)/synth/synth.log \
	  || { tail -20 build/$(1)/synth/synth.log; exit 1; }
	grep -h "FLOW-040\|SEQ-011\|PROOF-001" build/$(1)/synth/synth.log

.PHONY: synth-$(1)
synth-$(1): build/$(1)/synth/netlist.v
endef

$(foreach level,$(SYNTH_LEVELS),$(eval $(call synth_level,$(level),$(level))))
$(foreach design,$(ECO_DESIGNS),$(eval $(call synth_level,$(design),$(call level_module,$(design)))))
$(foreach design,$(GRADE_DESIGNS),$(eval $(call synth_level,$(design),$(GRADE_TOP_$(design)))))

.PHONY: synth
synth: $(foreach level,$(SYNTH_LEVELS),build/$(level)/synth/netlist.v)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The netlist proved against the RTL: the synthesized one until the flow
# names its last netlist here. eqcheck refuses paths through links, so it
# runs in the real build folder with its inputs one folder below.
EQUIV_NETLIST_tmvp_bank ?= build/tmvp_bank/synth/netlist.v
EQUIV_NETLIST_tmvp      ?= build/tmvp/synth/netlist.v
EQUIV_CLOCKS_tmvp_bank  := clk_core
EQUIV_CLOCKS_tmvp       := clk_core clk_fab clk_cfg
EQUIV_BOXES_tmvp_bank   :=
EQUIV_BOXES_tmvp        := tmvp_bank
EQUIV_BUDGET_S          ?= 1800

equiv_libs = $(foreach lib,$(sort $(wildcard $(CELLS_DIR)/asap7sc7p5t_*_SS_nldm_*.lib)),$(realpath $(lib))) \
             $(realpath $(KIT_LIB_DIR)/fakeram_256x64.lib) $(realpath $(KIT_LIB_DIR)/fakeram7_128x64.lib)

define equiv_level
build/$(1)/equiv/.inputs: tools-always $(CELLS_DIR)/.done build/$(1)/synth/netlist.v $$(EQUIV_NETLIST_$(1))
	$$(call tools_stamp,$$@,tools/eqcheck_job.yaml tools/eqcheck_netlist.tcl $(CELLS_DIR)/.done \
	  $$(EQUIV_NETLIST_$(1)) build/$(1)/synth/netlist.v $$(call design_files,$(1)),$$(shell $(EQCHECK) --version) $(EQUIV_BUDGET_S))

build/$(1)/equiv/pass: build/$(1)/equiv/.inputs
	rm -rf build/$(1)/equiv/run build/$(1)/equiv/pass
	mkdir -p build/$(1)/equiv/run/in
	$(GATESYN) ref --top $(1) $$(foreach lib,$$(equiv_libs),--lib $$(lib)) \
	  $$(foreach box,$$(EQUIV_BOXES_$(1)),--blackbox $$(box)) --remove-port scan_out \
	  --findings build/$(1)/equiv/run/in/findings.txt -o build/$(1)/equiv/run/in/ref.v \
	  $$(call design_files,$(1)) 2> build/$(1)/equiv/reference.log
	tclsh tools/eqcheck_netlist.tcl $$(EQUIV_NETLIST_$(1)) $(1) scan_out build/$(1)/equiv/run/in/net.v
	cp -r build/$(1)/synth/hints build/$(1)/equiv/run/in/hints
	sed -e 's|@TOP@|$(1)|g' \
	    -e "s|@LIBS@|$$(call yaml_list,$$(equiv_libs))|" \
	    -e "s|@CLOCKS@|$$(call yaml_list,$$(EQUIV_CLOCKS_$(1)))|" \
	    -e 's|@CONTROL_RULE@|$$(if $$(word 2,$$(EQUIV_CLOCKS_$(1))),off,on)|' \
	    -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' \
	    -e 's|@THREADS@|$(TOOLS_THREADS)|' \
	    tools/eqcheck_job.yaml > build/$(1)/equiv/run/job.yaml
	cd "$$$$(readlink -f build/$(1)/equiv/run)" && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 \
	  || { tail -5 eqcheck.out; exit 1; }
	grep "Verdict" build/$(1)/equiv/run/eqcheck.out
	cp build/$(1)/equiv/.inputs $$@

.PHONY: equiv-$(1)
equiv-$(1): build/$(1)/equiv/pass
endef

$(foreach level,$(SYNTH_LEVELS),$(eval $(call equiv_level,$(level))))

.PHONY: equiv
equiv: $(foreach level,$(SYNTH_LEVELS),build/$(level)/equiv/pass)

.DEFAULT_GOAL := $(tools_default_goal)
