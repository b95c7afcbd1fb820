# ----------------------------------------------------------------------------
# synth_memory.tcl
# Inferred arrays mapped to registers before optimization
# ----------------------------------------------------------------------------

# Yosys merges the words of a shifted array and drops constant bit columns,
# which renames its registers. Mapped here, every word keeps its name.
memory_collect
memory_map
