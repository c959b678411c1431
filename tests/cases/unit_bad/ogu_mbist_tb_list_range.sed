# file: rtl/ogu_mbist.sv
# bench: ogu_mbist_tb
# expect: macro 8 element 0 accesses more than 64 rows
# Let the list follow the grid rows past its own 64
s/list_read_issue <= running & has_read & ~address\[6\];/list_read_issue <= running \& has_read;/
s/list_write_issue <= running & has_write & ~address\[6\];/list_write_issue <= running \& has_write;/
