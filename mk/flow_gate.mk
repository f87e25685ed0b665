# ------------------------------------------------------------------
# flow_gate.mk        Router violations and final slack gate
# ------------------------------------------------------------------

.PHONY: flow-gate

# ==================================================================
# Flow gate
# ==================================================================

# Reads the reports of the last layout run and never rebuilds a stage,
# so the caller runs the flow first.
flow-gate:
	python3 scripts/flow_gate.py --build $(BUILD) --pending signoff/pending $(LEVELS)
