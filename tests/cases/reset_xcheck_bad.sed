# file: rtl/ogu_chg_merge.sv
# Drop the reset of the changed-cell valid register
/chg_valid <= 1'b0;/d
