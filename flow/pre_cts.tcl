# Synchronizer stages free again for the stock repair steps
# Those steps can't buffer a net that reaches a dont_touch pin (RSZ-3006 on the reset nets).
source $::env(PROJECT_ROOT)/flow/synchronizers.tcl
mark_synchronizers 0
