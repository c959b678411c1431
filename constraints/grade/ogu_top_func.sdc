# Cresset-OGU top, functional mode, 1.2 GHz grade

set core_period 833
source [file join [file dirname [info script]] .. ogu_top_func.sdc]
