# ------------------------------------------------------------------
# own_checks.mk       Layout tool line of the project's own checks
# ------------------------------------------------------------------

# $(call layout_check,SCRIPT,LOG,LINES,SETTINGS)
# Runs in a subshell, so that a loop over corners or levels goes on
# after a miss, and shows the last LINES of the log, where the script
# prints its verdict.
layout_check = ( $(4) $(call layout_stage,$(1),$(2)); status=$$?; tail -n $(3) $(2); exit $$status )
