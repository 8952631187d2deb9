# The flow reads a copy of this file from its results folder, so the mode
# file is sourced by its path in the project.
source $::env(FUNC_SDC)
