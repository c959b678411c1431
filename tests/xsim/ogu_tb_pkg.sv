// Macro model hooks for Icarus

// Set the time unit here, because it carries over to the RTL and the macro
// models read after this file, which state none.
`timescale 1ns / 1ps

// Icarus rejects the bench package (an unpacked struct, a queue of structs
// and assignment patterns into them), so this one declares only the names
// that the macro models use. Faults stay off and the access log is dropped.
package ogu_tb_pkg;

  bit fault_enable = 1'b0;
  int fault_macro = 0;
  int fault_row = 0;
  int fault_bit = 0;
  bit fault_value = 1'b0;

  bit fault2_enable = 1'b0;
  int fault2_macro = 0;
  int fault2_row = 0;
  int fault2_bit = 0;
  bit fault2_value = 1'b0;

  // count writes, for the progress report
  longint grid_writes = 0;

  function automatic int macro_id(string path);
    return -1;
  endfunction

  function automatic void log_grid_write(int id, int row, logic [63:0] data, logic [63:0] mask);
    grid_writes++;
  endfunction

  function automatic void log_grid_read(int id, int row);
  endfunction

endpackage
