# Slice settings of the 1.2 GHz grade

# The outline of release 1.1, so that the top keeps its floorplan
set fixed_die {79.488 118.800}
