# Top settings of the 1.2 GHz grade

# The outline of release 1.1, so that the grade drops into the same slot
set fixed_die {183.600 244.350}
