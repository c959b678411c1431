# Cresset-OGU slice, memory BIST mode, 1.2 GHz grade

set core_period 833
source [file join [file dirname [info script]] .. ogu_slice_bist.sdc]
