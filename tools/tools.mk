# ------------------------------------------------------------------
# tools.mk            Command lines of the flow's tools
# ------------------------------------------------------------------

TOOLS := tools

# ==================================================================
# Versions
# ==================================================================

tool_versions = gatesyn --version; laypnr --version; poppy --version; eqcheck --version

# ==================================================================
# Synthesis
# ==================================================================

# $(call synthesize,TOP,FILE_LIST,SDC,OUT,LIBRARIES,BLACKBOXES)
synthesize = gatesyn --run-record $(4)/run.json $(TOOLS)/synth.tcl \
             $(1) $(2) $(3) $(4) "$(5)" "$(6)" > $(4)/synth.log 2>&1

# ==================================================================
# Equivalence
# ==================================================================

# $(call equivalence,TOP,FILE_LIST,NETLIST,STAGES,WORK,LIBRARIES,BLACKBOXES,CLOCKS)
# The checker refuses paths through links and inputs beside its job, so it runs in the real folder on copies one level down.
define equivalence
rm -rf $(5)
mkdir -p $(5)/in
gatesyn ref --top $(1) $(addprefix --lib ,$(6)) $(addprefix --blackbox ,$(7)) \
    --remove-port scan_out --ignore-assertions --findings $(5)/in/ref.findings \
    -o $(5)/in/ref.v -f $(2) > $(5)/ref.log 2>&1
tclsh $(TOOLS)/eqcheck/drop_port.tcl $(3) $(1) scan_out $(5)/in/net.v
cp -r $(4) $(5)/in/stages
tclsh $(TOOLS)/eqcheck/write_job.tcl $(5)/job.yaml $(1) "$(8)" "$(realpath $(6))" $(5)/in/ref.findings
cd $$(realpath $(5)) && eqcheck --config job.yaml > run.log 2>&1; \
    status=$$?; tail -1 run.log; exit $$status
endef

# ==================================================================
# Layout
# ==================================================================

# $(call layout_stage,SCRIPT,LOG)
layout_hooks = $(TOOLS)/laypnr_hooks.tcl
layout_stage = LAYOUT_HOOKS=$(layout_hooks) laypnr -exit $(1) > $(2) 2>&1

# ==================================================================
# Simulation
# ==================================================================

# $(call simulate,FILE_LIST,TOP,SEED,LOG)
simulate = poppy sim -f $(1) --top $(2) --seed $(3) > $(4) 2>&1
