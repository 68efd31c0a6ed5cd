export THREADS := 4

# SYNTHESIS
# Arguments: netlist, stage folder for equivalence hints, report folder, SDC, then the RTL.
SYNTHESIS := gatesyn tools/synth.tcl

# LAYOUT
# Runs one stage script and exits. The thread count is pinned here because the tool takes it only on its command line.
LAYOUT := laypnr -threads $(THREADS) -no_splash -exit
# Detailed routing alone runs on 8 threads, which its memory allows (the peak is noted in the README).
LAYOUT_ROUTE := laypnr -threads 8 -no_splash -exit
# Stage scripts source the options of this tool's own from here.
FLOW_HOOKS := tools/hooks

# EQUIVALENCE
# Arguments: netlist, work folder, stage folder from synthesis, then the RTL.
EQUIVALENCE := tools/equivalence.sh

# SIMULATION
SIMULATOR := poppy
