# SYNTHESIS
# Arguments: output folder, constraints, RTL files.
SYNTHESIZE = gatesyn --run-record $(SYNTH_DIR)/run_record.json tools/synth.tcl

# LAYOUT
# Argument: the stage script, run from the project root.
LAYOUT = laypnr -exit

# SIMULATION
# Arguments: file list, then the simulator's own options.
SIMULATE = poppy sim -f

# EQUIVALENCE
# Arguments: synthesis folder, work folder, RTL files.
EQUIVALENCE = tools/equivalence.sh

# CELL MODELS
# Arguments: output file, then the Liberty files.
CELL_MODELS = tools/cell_models.sh
