# ------------------------------------------------------------------
# Makefile            Build of every level from the committed sources
# ------------------------------------------------------------------

LEVELS    := sre_lane sre_norm sre_top
BUILD     := build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM  := $(FLOW_HOME)/platforms/asap7
SIGNOFF   ?= signoff

include tools/tools.mk

.DELETE_ON_ERROR:
.SECONDARY:
.SECONDEXPANSION:
.PHONY: all synth equiv early vt-mix ci signoff-quick versions FORCE

all: synth

# Partitions held as black boxes, and the clocks of each level
BLACKBOXES_sre_top  := sre_lane sre_norm
CLOCKS_sre_lane     := clk
CLOCKS_sre_norm     := clk
CLOCKS_sre_top      := clk axi_clk

# Replace a file only when its content changes, so that later stages follow content and not dates
update_if_changed = if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

# The last netlist and the last design of a level
last_netlist = $(firstword $(wildcard $(BUILD)/$(1)/layout/final.v) $(BUILD)/$(1)/synth/synth.v)
last_design  = $(firstword $(wildcard $(BUILD)/$(1)/layout/4_place.def) $(BUILD)/$(1)/synth/synth.v)

# ==================================================================
# Kit
# ==================================================================

KIT        := $(BUILD)/kit
LIB_SOURCE := $(PLATFORM)/lib/NLDM

# Slow corner, LVT first and SLVT second
CELL_LIBS := \
    asap7sc7p5t_AO_LVT_SS_nldm_211120.lib      \
    asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib  \
    asap7sc7p5t_OA_LVT_SS_nldm_211120.lib      \
    asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib     \
    asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib  \
    asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib     \
    asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib \
    asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib     \
    asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib    \
    asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib \
    asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# The bank's view with its energy tables zeroed, since power takes each bank at exactly 2 mW
SRAM_LIB  := $(KIT)/fakeregfile_64x64_noenergy.lib
KIT_LIBS  := $(addprefix $(KIT)/,$(CELL_LIBS)) $(SRAM_LIB)

$(KIT)/%.lib: $(LIB_SOURCE)/%.lib.gz
	mkdir -p $(@D)
	gzip -dc $< > $@

$(KIT)/%.lib: $(LIB_SOURCE)/%.lib
	mkdir -p $(@D)
	cp $< $@

$(SRAM_LIB): $(LIB_SOURCE)/fakeregfile_64x64.lib scripts/liberty_noenergy.tcl
	mkdir -p $(@D)
	tclsh scripts/liberty_noenergy.tcl $< $@

kit: $(KIT_LIBS)

# ==================================================================
# Synthesis
# ==================================================================

synth: $(addprefix synth-,$(LEVELS))

synth-%: $(BUILD)/%/synth/synth.v
	@cat $(BUILD)/$*/synth/results.txt

$(BUILD)/%/synth/files.f: FORCE
	mkdir -p $(@D)
	tclsh scripts/file_list.tcl $* $@.new
	@$(call update_if_changed,$@)

$(BUILD)/%/synth/inputs.sha256: $(BUILD)/%/synth/files.f $(KIT_LIBS) FORCE
	sha256sum $< $$(grep -v '^-I' $<) \
	    $$(sed -n 's/^-I *//p' $< | xargs -r -I{} find {} -type f | sort) \
	    constraints/$*_func.sdc tools/synth.tcl tools/tools.mk $(KIT_LIBS) > $@.new
	@$(call update_if_changed,$@)

$(BUILD)/%/synth/synth.v: $(BUILD)/%/synth/inputs.sha256
	rm -rf $(@D)/stages
	$(call synthesize,$*,$(@D)/files.f,constraints/$*_func.sdc,$(@D),$(KIT_LIBS),$(BLACKBOXES_$*))

# ==================================================================
# Checks
# ==================================================================

# Equivalence of the last netlist with the RTL
equiv: $(addprefix equiv-,$(LEVELS))

equiv-%: $(BUILD)/%/equiv/passed ;

$(BUILD)/%/equiv/inputs.sha256: $$(call last_netlist,$$*) $(BUILD)/%/synth/inputs.sha256 FORCE
	mkdir -p $(@D)
	sha256sum $(call last_netlist,$*) $(BUILD)/$*/synth/inputs.sha256 > $@.new
	@$(call update_if_changed,$@)

$(BUILD)/%/equiv/passed: $(BUILD)/%/equiv/inputs.sha256
	rm -f $@
	$(call equivalence,$*,$(BUILD)/$*/synth/files.f,$(call last_netlist,$*),$(BUILD)/$*/synth/stages,$(BUILD)/$*/equiv/work,$(KIT_LIBS),$(BLACKBOXES_$*),$(CLOCKS_$*))
	cp $< $@

# SLVT share of the last design against the specification's 35%
vt-mix: $(addprefix vt-mix-,$(LEVELS))

vt-mix-%: $$(call last_design,$$*)
	tclsh scripts/vt_mix.tcl $<

# Constraints and taps of each level before routing
early: $(addprefix early-,$(LEVELS))

early-%: $$(call last_design,$$*)
	$(SIGNOFF) run signoff/$*.toml --early $<

# Lock, design description and testbench of each level
signoff-quick: $(addprefix signoff-quick-,$(LEVELS))

signoff-quick-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench

# ==================================================================
# Layout
# ==================================================================

LAYOUT_STAGES := floorplan pdn scan place abstract cts route finish

define layout_rule
$(1): $(addprefix $(1)-,$(LEVELS))

$(1)-%: $(BUILD)/%/synth/synth.v
	@test -f flow/$(1).tcl || { echo "flow/$(1).tcl is not written yet"; exit 1; }
	mkdir -p $(BUILD)/$$*/layout
	LEVEL=$$* BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) \
	    $$(call layout_stage,flow/$(1).tcl,$(BUILD)/$$*/layout/$(1).log)
endef

$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_rule,$(stage))))

.PHONY: kit $(LAYOUT_STAGES)

# ==================================================================
# Integration
# ==================================================================

ci: synth equiv vt-mix early signoff-quick

versions:
	@$(tool_versions)

FORCE:
