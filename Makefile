# ------------------------------------------------------------------
# Makefile            Build of every level from the committed sources
# ------------------------------------------------------------------

LEVELS    := sre_lane sre_norm sre_top
BUILD     := build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM  := $(FLOW_HOME)/platforms/asap7
SIGNOFF   ?= signoff

include tools/tools.mk

# Checks of the project's own, each in its own include
include $(sort $(wildcard mk/*.mk))

.DELETE_ON_ERROR:
.SECONDARY:
.SECONDEXPANSION:
.PHONY: all synth equiv early ci signoff-quick versions model-test sim-widths views signoff FORCE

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
last_design  = $(firstword $(wildcard $(BUILD)/$(1)/layout/final.def $(BUILD)/$(1)/layout/place.def) $(BUILD)/$(1)/synth/synth.v)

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

# The layout also sizes into RVT cells, so equivalence of a final
# netlist reads them too
RVT_LIBS := \
    asap7sc7p5t_AO_RVT_SS_nldm_211120.lib      \
    asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib  \
    asap7sc7p5t_OA_RVT_SS_nldm_211120.lib      \
    asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib
EQUIV_LIBS := $(addprefix $(KIT)/,$(RVT_LIBS)) $(KIT_LIBS)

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

$(BUILD)/%/equiv/passed: $(BUILD)/%/equiv/inputs.sha256 $(EQUIV_LIBS)
	rm -f $@
	$(call equivalence,$*,$(BUILD)/$*/synth/files.f,$(call last_netlist,$*),$(BUILD)/$*/synth/stages,$(BUILD)/$*/equiv/work,$(EQUIV_LIBS),$(BLACKBOXES_$*),$(CLOCKS_$*))
	cp $< $@

# Constraints and taps of each level before routing
early: $(addprefix early-,$(LEVELS))

early-%: $(BUILD)/%/layout/place.odb
	$(SIGNOFF) run signoff/$*.toml --early $(BUILD)/$*/layout/place.def --out $(BUILD)/signoff/$*.early

# Lock, design description and testbench of each level
signoff-quick: $(addprefix signoff-quick-,$(LEVELS))

signoff-quick-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,coverage,mutants,goals --out $(BUILD)/signoff/$*.quick

# ==================================================================
# Layout
# ==================================================================

# Each stage reads the previous stage's database and writes its own.
# A stage reruns when the hash of its inputs changes: its script, the
# level's settings and constraints, and the hash of the stage before.
LAYOUT_STAGES   := floorplan pdn scan place cts route repair final
PARTITIONS      := sre_lane sre_norm
VIEW_CORNERS    := SS TT FF
LAYOUT_COMMON   := flow/setup.tcl $(layout_hooks)

previous_floorplan := synth
previous_pdn       := floorplan
previous_scan      := pdn
previous_place     := scan
previous_cts       := place
previous_route     := cts
previous_repair    := route
previous_final     := repair

# Scripts that a stage sources beside its own
sources_repair     := flow/detailed_route.tcl
sources_route      := flow/detailed_route.tcl
sources_cts        := flow/clock_balance.tcl

# The top starts from the abstracts of the placed partitions
views_sre_top := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/layout/abstract.inputs)

stage_hash = $(BUILD)/$(1)/$(if $(filter synth,$(2)),synth/inputs.sha256,layout/$(2).inputs)
stage_odb  = $(BUILD)/$(1)/$(if $(filter synth,$(2)),synth/synth.v,layout/$(2).odb)

define stage_rule
$(BUILD)/$(1)/layout/$(2).inputs: $(call stage_odb,$(1),$(previous_$(2))) $(call stage_hash,$(1),$(previous_$(2))) flow/$(2).tcl $(sources_$(2)) flow/config/$(1).tcl constraints/$(1)_func.sdc $(LAYOUT_COMMON) $(if $(filter floorplan,$(2)),$(views_$(1))) FORCE
	mkdir -p $$(@D)
	sha256sum $$(filter-out %.odb %.v FORCE,$$^) > $$@.new
	@$$(call update_if_changed,$$@)

$(BUILD)/$(1)/layout/$(2).odb: $(BUILD)/$(1)/layout/$(2).inputs
	LEVEL=$(1) BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) \
	    $$(call layout_stage,flow/$(2).tcl,$(BUILD)/$(1)/layout/$(2).log)

$(2)-$(1): $(BUILD)/$(1)/layout/$(2).odb
.PHONY: $(2)-$(1)
endef

$(foreach level,$(LEVELS),$(foreach stage,$(LAYOUT_STAGES),$(eval $(call stage_rule,$(level),$(stage)))))

$(foreach stage,$(LAYOUT_STAGES),$(eval $(stage): $(addprefix $(stage)-,$(LEVELS))))

# Block views from the routed and extracted level, one corner a
# session, since with several corners loaded the fast view takes the
# slow corner's clock-to-output. The partitions' views serve the top,
# and the top's the chip.
VIEW_KIT_LIB = $(LIB_SOURCE)/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz

define abstract_rule
$(BUILD)/$(1)/layout/abstract.inputs: $(BUILD)/$(1)/layout/final.odb $(BUILD)/$(1)/layout/final.inputs flow/abstract.tcl flow/abstract_cuts.py constraints/$(1)_func.sdc $(LAYOUT_COMMON) FORCE
	mkdir -p $$(@D)
	sha256sum $$(filter-out %.odb FORCE,$$^) > $$@.new
	@$$(call update_if_changed,$$@)

$(BUILD)/$(1)/layout/$(1).lef: $(BUILD)/$(1)/layout/abstract.inputs
	$$(foreach corner,$(VIEW_CORNERS),LEVEL=$(1) BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) LAYOUT_CORNER=$$(corner) \
	    $$(call layout_stage,flow/abstract.tcl,$(BUILD)/$(1)/layout/abstract_$$(corner).log) &&) true

abstract-$(1): $(BUILD)/$(1)/layout/$(1).lef

# The views against the final layout and netlist, and each corner's
# against the kit's library of that corner; M1 and M2 are the layers
# that flow/abstract.tcl covers
check-views-$(1): $(BUILD)/$(1)/layout/$(1).lef
	python3 flow/check_views.py --level $(1) --lef $$< \
	    --def $(BUILD)/$(1)/layout/final.def --netlist $(BUILD)/$(1)/layout/final.v \
	    $$(foreach corner,$(VIEW_CORNERS),--lib $$(corner)=$(BUILD)/$(1)/layout/$(1)_$$(corner).lib \
	        --kit-lib $$(corner)=$$(call VIEW_KIT_LIB,$$(corner))) \
	    --clocks "$(CLOCKS_$(1))" --cover M1,M2 > $(BUILD)/$(1)/layout/check_views.log; \
	    status=$$$$?; grep -v '^PASS' $(BUILD)/$(1)/layout/check_views.log; exit $$$$status

.PHONY: abstract-$(1) check-views-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call abstract_rule,$(level))))

$(BUILD)/sre_top/layout/floorplan.inputs: $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/layout/$(p).lef)

abstract: $(addprefix abstract-,$(LEVELS))
check-views: $(addprefix check-views-,$(LEVELS))

# GDS of each level: the kit's cell layouts, the partitions' own GDS
# at the top, and the banks as empty cells, since the kit has no
# layout of them
GDS_TECH   := $(PLATFORM)/KLayout/asap7.lyt
GDS_LEFS   := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
              $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(PLATFORM)/lef/fakeregfile_64x64.lef
GDS_CELLS  := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
gds_parts_sre_top := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/layout/final.gds)
gds_lefs_sre_top  := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/layout/$(p).lef)

$(BUILD)/%/layout/final.gds: $(BUILD)/%/layout/final.odb flow/gds.py $$(gds_parts_$$*) $$(gds_lefs_$$*)
	GDS_DEF=$(BUILD)/$*/layout/final.def GDS_OUT=$@ GDS_TECH=$(GDS_TECH) \
	    GDS_LEFS="$(GDS_LEFS) $(gds_lefs_$*)" GDS_CELLS="$(GDS_CELLS) $(gds_parts_$*)" \
	    GDS_EMPTY=fakeregfile_64x64 klayout -zz -r flow/gds.py > $(BUILD)/$*/layout/gds.log 2>&1 \
	    || { tail -5 $(BUILD)/$*/layout/gds.log; rm -f $@; exit 1; }

gds-%: $(BUILD)/%/layout/final.gds ;
gds: $(addprefix gds-,$(LEVELS))

# Placed design of every level
placed: $(addprefix place-,$(LEVELS))

# Routed and extracted design of every level, as far as CI takes the flow
routed: $(addprefix final-,$(LEVELS))

# Floorplan and scan targets of the placed design
check-floorplan: $(addprefix check-floorplan-,$(LEVELS))

check-floorplan-%: $(BUILD)/%/layout/place.odb
	LEVEL=$* BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) \
	    $(call layout_stage,scripts/check_floorplan.tcl,$(BUILD)/$*/layout/check_floorplan.log)
	@tail -3 $(BUILD)/$*/layout/check_floorplan.log

# The top's bump feed points, committed for sign-off
power-sources: $(BUILD)/sre_top/layout/pdn.odb
	cp $(BUILD)/sre_top/layout/power_sources.toml signoff/sre_top.power.toml

# Layout pictures of each level
pictures: $(addprefix picture-,$(LEVELS))

picture_lefs_sre_top := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/layout/$(p).lef)
# A partition's lowest layers, its M6 and the vias fill its picture at this scale
picture_hide_sre_lane := M1 V1 M2 V2 V3 V4 V5 M6
picture_hide_sre_norm := M1 V1 M2 V2 V3 V4 V5 M6

picture-%: $(BUILD)/%/layout/place.odb
	PICTURE_DEF=$(call last_design,$*) PICTURE_PNG=$(BUILD)/$*/layout/$*.png \
	    PICTURE_LEFS="$(picture_lefs_$*)" PICTURE_HIDE="$(picture_hide_$*)" PICTURE_WIDTH=720 QT_QPA_PLATFORM=offscreen \
	    klayout -zz -r flow/picture.py

.PHONY: placed routed check-floorplan power-sources pictures abstract check-views gds $(LAYOUT_STAGES)

# ==================================================================
# Integration
# ==================================================================

# Reference model tests
model-test:
	python3 -m unittest discover model/tests

# Whole-block simulation at merge widths 16 and 8
sim-widths:
	SIM_WIDTHS_COMMAND='$(SIM_WIDTHS_COMMAND)' scripts/sim_widths.sh

# The test command of the README, also run by CI. Equivalence, the
# flow gate and the SLVT share run in a second make once the flow has
# written each level's final netlist and reports, which the first could
# not yet see, and the routing rule check on each level's final DEF.
ci: model-test synth signoff-quick routed check-floorplan early
	$(MAKE) --no-print-directory equiv flow-gate route-check vt-mix

# ==================================================================
# Hand-off and sign-off
# ==================================================================

# GDS, netlist, SPEF and SDC of every level, and the LEF and the
# Liberty of each corner of every level, checked against the layout
views: gds abstract check-views

# Every level rebuilt to GDS, a whole sign-off run of each, one at a
# time, then the project's own checks; each part runs whatever an
# earlier one gave, and the target fails if any failed
OWN_CHECKS := flat-timing scan-shift reset-x utilization vt-mix eco-port-slack route-check ir-top ir-total

signoff: views
	@status=0; \
	for level in $(LEVELS); do \
	    $(SIGNOFF) run signoff/$$level.toml --out $(BUILD)/signoff/$$level || status=1; \
	done; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

versions:
	@$(tool_versions)

FORCE:
