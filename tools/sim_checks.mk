# ------------------------------------------------------------------
# sim_checks.mk       Simulator lines of the scan, reset and width checks
# ------------------------------------------------------------------

SIM_CHECK_THREADS  ?= 4
SIM_WIDTHS_THREADS ?= 1

# $(call sim_check,FILE_LIST,TOP,SEED,LOG,PLUSARGS)
# Cell models run without their specify blocks, so a netlist simulates at zero delay from X.
sim_check = poppy sim -f $(1) --top $(2) --seed $(3) -nospecify \
            --threads $(SIM_CHECK_THREADS) --build-threads $(SIM_CHECK_THREADS) $(5) > $(4) 2>&1

# Merge width runs of the top testbench
# scripts/sim_widths.sh sets SIM_FILE_LIST, SIM_TOP, SIM_TIMESCALE and SIM_SEED and
# appends the plusargs. It starts four runs at once, so each gets one thread. The
# first $error must end the run, or the bench still prints its pass line after it.
SIM_WIDTHS_COMMAND = poppy sim -f "$$SIM_FILE_LIST" --top "$$SIM_TOP" \
                     --timescale "$$SIM_TIMESCALE" --seed "$$SIM_SEED" --stop-after-errors 1 \
                     --threads $(SIM_WIDTHS_THREADS) --build-threads $(SIM_WIDTHS_THREADS)
