# Synchronizer stages are fixed registers in the start, for the tools that edit it
source $::env(PROJECT_ROOT)/flow/synchronizers.tcl
mark_synchronizers 1
