export THREADS := 4

# SYNTHESIS
# Arguments: netlist, stage folder for equivalence hints, report folder, SDC, then the RTL.
SYNTHESIS := gatesyn tools/synth.tcl

# LAYOUT
# Runs one stage script and exits. The thread count is pinned here because the tool takes it only on its command line.
LAYOUT := laypnr -threads $(THREADS) -no_splash -exit

# EQUIVALENCE
# Arguments: netlist, work folder, stage folder from synthesis, then the RTL.
EQUIVALENCE := tools/equivalence.sh

# SIMULATION
SIMULATOR := poppy
