# ------------------------------------------------------------------
# own_checks.mk       Flat timing, IR drop, ECO ports, usage
# ------------------------------------------------------------------

include tools/own_checks.mk

FLAT         := $(BUILD)/flat
FLAT_CORNERS := SS FF

.PHONY: flat-timing ir-top ir-total eco-port-slack utilization route-check

# ==================================================================
# Flat timing
# ==================================================================

# Final netlists and SPEF of every level, one corner a session, and
# both corners run whatever the first gives. FLAT_NETLISTS=signoff
# times the netlists and SPEF of the last whole sign-off runs.
FLAT_NETLISTS ?= final

flat-timing:
	@mkdir -p $(FLAT)
	@status=0; for corner in $(FLAT_CORNERS); do \
	    $(call layout_check,scripts/flat_timing.tcl,$(FLAT)/flat_$$corner.log,1,\
	        LEVEL=sre_top BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) LAYOUT_DIR=$(FLAT) LAYOUT_CORNER=$$corner \
	        FLAT_NETLISTS=$(FLAT_NETLISTS)) \
	    || status=1; done; exit $$status

flat-timing-%:
	@mkdir -p $(FLAT)
	@$(call layout_check,scripts/flat_timing.tcl,$(FLAT)/flat_$*.log,1,\
	    LEVEL=sre_top BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) LAYOUT_DIR=$(FLAT) LAYOUT_CORNER=$* \
	    FLAT_NETLISTS=$(FLAT_NETLISTS))

# ==================================================================
# Routing rules
# ==================================================================

# The router's checker over each level's whole final DEF in one
# window, on four threads: seconds a level, where sign-off's router
# check, in tiles, takes hours at the top.
route-check:
	@mkdir -p $(FLAT)
	@status=0; for level in $(LEVELS); do \
	    $(call layout_check,scripts/route_check.tcl,$(FLAT)/route_check_$$level.log,8,\
	        LEVEL=$$level BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) ROUTE_CHECK_OUT=$(FLAT) ROUTE_CHECK_THREADS=4) \
	    || status=1; done; exit $$status

# ==================================================================
# IR drop
# ==================================================================

# The top's grid at TT on its final database, with each partition's
# current drawn over its M6 supply pins, against the top's own share
# of the drop. Cell power comes from the last whole sign-off run of
# the top, and each partition's from its own.
IR_TOP_POWER  ?= $(BUILD)/signoff/sre_top/power/instances.tsv
IR_TOP_RESULT := $(FLAT)/ir_top.json

ir-top:
	@mkdir -p $(FLAT)
	@$(call layout_check,scripts/top_ir.tcl,$(FLAT)/ir_top.log,20,\
	    LEVEL=sre_top BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) LAYOUT_CORNER=TT IR_TOP_OUT=$(FLAT) \
	    IR_TOP_POWER=$(IR_TOP_POWER))

# The top's drop and the worst partition's, rail by rail, against 3%.
# Where sign-off puts a rail's worst point inside a partition, the
# top's figure is that of ir-top.
IR_REPORTS = $(BUILD)/signoff/sre_top/report.json $(foreach p,$(PARTITIONS),$(BUILD)/signoff/$(p)/report.json)

ir-total:
	python3 scripts/ir_total.py --limit 3.0 --top-own $(IR_TOP_RESULT) $(IR_REPORTS)

# ==================================================================
# ECO port budgets
# ==================================================================

# Receive inputs at 390 ps and egress outputs at 370 ps, on the top's
# latest database at SS
eco-port-slack:
	@mkdir -p $(FLAT)
	@$(call layout_check,scripts/eco_port_slack.tcl,$(FLAT)/eco_port_slack.log,7,\
	    LEVEL=sre_top BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) LAYOUT_CORNER=SS ECO_OUT=$(FLAT))

# ==================================================================
# Utilization
# ==================================================================

# Cell area over core area of each level's final database, or of the
# stage that UTIL_STAGE names
UTIL_STAGE ?= final

utilization:
	@mkdir -p $(FLAT)
	@status=0; for level in $(LEVELS); do \
	    $(call layout_check,scripts/utilization.tcl,$(FLAT)/utilization_$$level.log,1,\
	        LEVEL=$$level UTIL_DB=$(BUILD)/$$level/layout/$(UTIL_STAGE).odb) \
	    || status=1; done; exit $$status
