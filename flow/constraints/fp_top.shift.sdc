# Fujieda-FP top, scan shift mode (ps, fF)
set shift_mode 1
source [file join [file dirname [info script]] fp_top.func.sdc]
