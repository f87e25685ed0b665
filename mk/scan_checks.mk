# ------------------------------------------------------------------
# scan_checks.mk      Scan shift and reset X checks of every level
# ------------------------------------------------------------------

include tools/sim_checks.mk

SCAN_CHECKS := $(BUILD)/scan_checks
SCAN_CELLS  := $(SCAN_CHECKS)/cells
SCAN_SEED   ?= 1

.PHONY: scan-shift scan-shift-negative scan-cells reset-x reset-x-negative
.PHONY: $(addprefix scan-shift-,$(LEVELS)) $(addprefix scan-netlist-,$(LEVELS)) $(addprefix reset-x-,$(LEVELS))

# ==================================================================
# Scan shift
# ==================================================================

scan-shift: $(addprefix scan-shift-,$(LEVELS)) scan-shift-negative

scan-cells:
	python3 scripts/scan_shift.py cells --out $(SCAN_CELLS) --flow-home $(FLOW_HOME)

# The layout files are read in the recipe and never named as
# prerequisites, so that no layout stage is rebuilt from here.
$(addprefix scan-netlist-,$(LEVELS)): scan-netlist-%:
	format=$$(python3 scripts/scan_shift.py source $* --build $(BUILD) --out $(SCAN_CHECKS)/$*) && \
	if [ "$$format" = odb ]; then \
	    SCAN_ODB=$(SCAN_CHECKS)/$*/source.odb SCAN_NETLIST=$(SCAN_CHECKS)/$*/netlist.v \
	        $(call layout_stage,scripts/scan_shift.tcl,$(SCAN_CHECKS)/$*/netlist.log) && \
	    rm $(SCAN_CHECKS)/$*/source.odb; \
	fi
	@echo "scan netlist of $*: $$(cat $(SCAN_CHECKS)/$*/source.txt)"

# $(call scan_shift_run,DIR,LEVEL,EXTRA_BENCH_ARGS)
scan_shift_run = python3 scripts/scan_shift.py bench $(2) --out $(1) --cells $(SCAN_CELLS) --flow-home $(FLOW_HOME) $(3) && \
                 cd $(1) && $(call sim_check,files.f,scan_shift_tb,$(SCAN_SEED),sim.log)

# A run passes only on its own closing line
scan_shift_verdict = grep "^scan_shift: " $(1)/sim.log && grep -q "^scan_shift: $(2) passed$$" $(1)/sim.log

scan-shift-sre_lane scan-shift-sre_norm: scan-shift-%: scan-netlist-% scan-cells
	( $(call scan_shift_run,$(SCAN_CHECKS)/$*,$*) ) || { tail -20 $(SCAN_CHECKS)/$*/sim.log; exit 1; }
	@$(call scan_shift_verdict,$(SCAN_CHECKS)/$*,$*)

# The top's chains 8 to 47 run through the partitions, so the top
# simulates with the partitions' own netlists.
scan-shift-sre_top: scan-netlist-sre_top scan-netlist-sre_lane scan-netlist-sre_norm scan-cells
	( $(call scan_shift_run,$(SCAN_CHECKS)/sre_top,sre_top,--partition sre_lane=$(SCAN_CHECKS)/sre_lane --partition sre_norm=$(SCAN_CHECKS)/sre_norm) ) \
	    || { tail -20 $(SCAN_CHECKS)/sre_top/sim.log; exit 1; }
	@$(call scan_shift_verdict,$(SCAN_CHECKS)/sre_top,sre_top)

# Negative test: the lane's netlist with two neighbouring chain flops
# swapped, and with one flop left off its chain, must each fail.
SCAN_BROKEN := swap shorten

scan-shift-negative: scan-netlist-sre_lane scan-cells
	@for mode in $(SCAN_BROKEN); do \
	    dir=$(SCAN_CHECKS)/negative/$$mode; \
	    rm -rf $$dir && mkdir -p $$dir && cp $(SCAN_CHECKS)/sre_lane/chains.txt $$dir/ && \
	    python3 scripts/scan_shift.py mutate $$mode --netlist $(SCAN_CHECKS)/sre_lane/netlist.v \
	        --chains $$dir/chains.txt --out $$dir/netlist.v || exit 1; \
	    if ( $(call scan_shift_run,$$dir,sre_lane) ); then \
	        echo "scan shift negative test: the $$mode netlist passed"; exit 1; \
	    fi; \
	    if ! grep -Eq "^scan_shift: sre_lane, .*, [1-9][0-9]* errors$$" $$dir/sim.log; then \
	        tail -20 $$dir/sim.log; echo "scan shift negative test: the $$mode run ended without a verdict"; exit 1; \
	    fi; \
	    echo "scan shift negative test, $$mode: $$(grep '^scan_shift: sre_lane,' $$dir/sim.log)"; \
	done

# ==================================================================
# Reset X
# ==================================================================

RESET_X := $(SCAN_CHECKS)/reset

reset-x: $(addprefix reset-x-,$(LEVELS)) reset-x-negative

# $(call reset_x_run,LEVEL,VIEW,DIR,PLUSARGS)
reset_x_run = python3 scripts/reset_x.py $(1) $(2) --out $(3) \
                  --netlists $(SCAN_CHECKS) --cells $(SCAN_CELLS) --flow-home $(FLOW_HOME) && \
              cd $(3) && $(call sim_check,files.f,$(1)_reset_tb,$(SCAN_SEED),sim.log,$(4))

reset_x_verdict = grep "^reset_x: " $(1)/sim.log && grep -q "^reset_x: passed$$" $(1)/sim.log

# The RTL and the netlist of each level; the top's netlist runs with the partitions' netlists
reset-x-sre_top: scan-netlist-sre_lane scan-netlist-sre_norm

$(addprefix reset-x-,$(LEVELS)): reset-x-%: scan-netlist-% scan-cells
	@for view in rtl gate; do \
	    ( $(call reset_x_run,$*,$$view,$(RESET_X)/$*_$$view) ) || { tail -20 $(RESET_X)/$*_$$view/sim.log; exit 1; }; \
	    echo "reset X of $* $$view:"; \
	    $(call reset_x_verdict,$(RESET_X)/$*_$$view) || exit 1; \
	done

# Negative test: one control output of each level's RTL is forced to X for two cycles
reset-x-negative:
	@for level in $(LEVELS); do \
	    if ( $(call reset_x_run,$${level},rtl,$(RESET_X)/negative/$${level},+break_output) ); then \
	        echo "reset X negative test: $$level passed with an output forced to X"; exit 1; \
	    fi; \
	    if ! grep -Eq "^reset_x: .*, [1-9][0-9]* unknown$$" $(RESET_X)/negative/$${level}/sim.log; then \
	        tail -20 $(RESET_X)/negative/$${level}/sim.log; echo "reset X negative test: $$level ended without a verdict"; exit 1; \
	    fi; \
	    echo "reset X negative test, $$level: $$(grep -m1 -o '[a-z_0-9]* is x in cycle [0-9]*' $(RESET_X)/negative/$${level}/sim.log)"; \
	done
