# ------------------------------------------------------------------
# vt_mix.mk           SLVT share of each level's final netlist
# ------------------------------------------------------------------

VT_MIX := $(BUILD)/vt_mix

.PHONY: vt-mix vt-mix-negative $(addprefix vt-mix-,$(LEVELS))

# ==================================================================
# Final netlists
# ==================================================================

# The final stage writes its netlist without fill and decap, and the
# count leaves out taps. The netlist is read and never rebuilt, so the
# caller runs the flow first, and a missing one fails.
vt-mix: vt-mix-negative
	@status=0; for level in $(LEVELS); do \
	    tclsh scripts/vt_mix.tcl $(BUILD)/$$level/layout/final.v || status=1; \
	done; exit $$status

$(addprefix vt-mix-,$(LEVELS)): vt-mix-%:
	tclsh scripts/vt_mix.tcl $(BUILD)/$*/layout/final.v

# ==================================================================
# Negative test
# ==================================================================

# Each case is a file and the exit status and verdict that it must
# give. The netlist within the limit passes only while its SLVT fill,
# tap and decap are left out. Three SLVT cells of four fail, and a
# missing file, a statement that can't be read and a component count
# that is off each end as errors.
VT_CASES := within.v:0:PASS slvt.v:1:FAIL slvt.def:1:FAIL missing.v:2:ERROR garbled.v:2:ERROR miscounted.def:2:ERROR

vt_netlist_head := 'module vt_case (a, y0, y1, y2, y3);' ' input a;' ' output y0, y1, y2, y3;'
vt_netlist_fill := ' FILLER_ASAP7_75t_SL f0 ();' ' FILLERxp5_ASAP7_75t_SL f1 ();' ' DECAPx2_ASAP7_75t_SL f2 ();' \
                   ' TAPCELL_ASAP7_75t_SL f3 ();' ' TAPCELL_ASAP7_75t_SL f4 ();'
vt_inverter      = ' INVx1_ASAP7_75t_$(1) u$(2) (.A(a), .Y(y$(2)));'
vt_component     = '- u$(2) INVx1_ASAP7_75t_$(1) + PLACED ( 0 0 ) N ;'
vt_def_head      = 'VERSION 5.8 ;' 'DESIGN vt_case ;' 'UNITS DISTANCE MICRONS 1000 ;' 'COMPONENTS $(1) ;'
vt_def_tail     := 'END COMPONENTS' 'END DESIGN'

vt-mix-negative:
	@rm -rf $(VT_MIX) && mkdir -p $(VT_MIX)
	@printf '%s\n' $(vt_netlist_head) $(call vt_inverter,SL,0) $(call vt_inverter,L,1) $(call vt_inverter,L,2) \
	    $(call vt_inverter,R,3) $(vt_netlist_fill) endmodule > $(VT_MIX)/within.v
	@printf '%s\n' $(vt_netlist_head) $(call vt_inverter,SL,0) $(call vt_inverter,SL,1) $(call vt_inverter,SL,2) \
	    $(call vt_inverter,L,3) endmodule > $(VT_MIX)/slvt.v
	@printf '%s\n' $(vt_netlist_head) $(call vt_inverter,SL,0) $(call vt_inverter,L,1) $(call vt_inverter,L,2) \
	    ' INVx1_ASAP7_75t_SL u3 .A(a) .Y(y3);' $(call vt_inverter,L,4) endmodule > $(VT_MIX)/garbled.v
	@printf '%s\n' $(call vt_def_head,4) $(call vt_component,SL,0) $(call vt_component,SL,1) $(call vt_component,SL,2) \
	    $(call vt_component,L,3) $(vt_def_tail) > $(VT_MIX)/slvt.def
	@printf '%s\n' $(call vt_def_head,5) $(call vt_component,SL,0) $(call vt_component,L,1) $(call vt_component,L,2) \
	    $(call vt_component,L,3) $(vt_def_tail) > $(VT_MIX)/miscounted.def
	@for case in $(VT_CASES); do \
	    file=$${case%%:*}; rest=$${case#*:}; want=$${rest%%:*}; verdict=$${rest#*:}; \
	    tclsh scripts/vt_mix.tcl $(VT_MIX)/$$file > $(VT_MIX)/$$file.log 2>&1; status=$$?; \
	    if [ $$status -ne $$want ] || ! grep -q "^VT MIX $$verdict" $(VT_MIX)/$$file.log; then \
	        cat $(VT_MIX)/$$file.log; echo "vt mix negative test: $$file gave exit $$status, not $$want with $$verdict"; exit 1; \
	    fi; \
	    echo "vt mix negative test, $$file: exit $$status, $$(grep -m1 '^VT MIX' $(VT_MIX)/$$file.log)"; \
	done
