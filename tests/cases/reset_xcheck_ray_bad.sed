# file: rtl/ogu_top_regs.sv
# Store 0 at every CONTROL write, so RAY_ENABLE is never written
s/control_ray_enable <= wr_data\[0\];/control_ray_enable <= 1'b0;/
