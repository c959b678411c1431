// Testbench hooks for the macro models

package ogu_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int NUM_MACROS = 36;
  localparam int MACRO_ROWS = 128;
  localparam int LIST_INDEX = 8;

  // stuck-at fault on one macro bit
  bit fault_enable = 1'b0;
  int fault_macro = 0;
  int fault_row = 0;
  int fault_bit = 0;
  bit fault_value = 1'b0;

  // second stuck-at fault, for two failing macros in one BIST
  bit fault2_enable = 1'b0;
  int fault2_macro = 0;
  int fault2_row = 0;
  int fault2_bit = 0;
  bit fault2_value = 1'b0;

  typedef struct {
    longint cycle;
    int id;
    int row;
    bit write;
    logic [63:0] data;
    logic [63:0] mask;
  } access_t;

  // macro contents rebuilt from the write log
  logic [63:0] mirror [NUM_MACROS][MACRO_ROWS];
  bit cleared [NUM_MACROS][MACRO_ROWS];
  longint write_count [NUM_MACROS];

  // core clock, set by the bench to turn times into cycles
  realtime clock_origin = 0.0;
  realtime clock_period = 0.909;

  // activity and checks
  longint last_access_cycle = 0;
  longint last_pending_write_cycle = 0;
  longint recent_read_cycle [NUM_MACROS][4];
  int recent_read_row [NUM_MACROS][4];
  bit pairing_check = 1'b0;
  int pairing_errors = 0;
  int idle_writes = 0;
  string idle_write_first = "";
  string pairing_first_error = "";
  int bad_calls = 0;
  int unknown_paths = 0;
  string unknown_path_first = "";
  bit keep_log = 1'b0;
  access_t access_log [$];

  // BIST and clear timing: last read, and zeros written over row 0 (first from the mark on, and last)
  longint last_read_cycle [NUM_MACROS];
  longint first_zero_row_cycle [NUM_MACROS];
  longint last_zero_row_cycle [NUM_MACROS];
  longint mark_cycle = 0;

  function automatic longint cycle_now();
    return longint'(($realtime - clock_origin) / clock_period);
  endfunction

  // Find the number that follows a key within a few characters
  function automatic int number_after(string path, string key);
    int value;
    int position;
    for (int start = 0; start + key.len() <= path.len(); start++) begin
      if (path.substr(start, start + key.len() - 1) != key)
        continue;
      position = start + key.len();
      while (position < path.len() && position < start + key.len() + 8 && (path[position] < "0" || path[position] > "9"))
        position++;
      value = -1;
      while (position < path.len() && path[position] >= "0" && path[position] <= "9") begin
        value = (value < 0 ? 0 : value * 10) + (path[position] - "0");
        position++;
      end
      if (value >= 0)
        return value;
    end
    return -1;
  endfunction

  function automatic bit contains(string path, string key);
    for (int start = 0; start + key.len() <= path.len(); start++)
      if (path.substr(start, start + key.len() - 1) == key)
        return 1'b1;
    return 1'b0;
  endfunction

  // Macro number (slice * 9 + index) from a hierarchical or flattened name
  function automatic int macro_id(string path);
    int slice;
    int index;
    slice = number_after(path, "u_slice");

    // The slice bench places one slice, whose macros take numbers 0 to 8
    if (slice < 0 && contains(path, "ogu_slice_tb."))
      slice = 0;

    if (contains(path, "list_ram"))
      index = LIST_INDEX;
    else
      index = number_after(path, "g_bank");
    if (slice < 0 || slice > 3 || index < 0 || index > LIST_INDEX) begin
      if (unknown_paths == 0)
        unknown_path_first = path;
      unknown_paths++;
      return -1;
    end
    return slice * 9 + index;
  endfunction

  function automatic bit valid_call(int id, int row);
    if (id >= 0 && id < NUM_MACROS && row >= 0 && row < MACRO_ROWS)
      return 1'b1;
    bad_calls++;
    return 1'b0;
  endfunction

  function automatic void log_grid_write(int id, int row, logic [63:0] data, logic [63:0] mask);
    longint cycle;
    int slot;
    if (!valid_call(id, row))
      return;
    cycle = cycle_now();

    // A functional write must change its word, because merges that change nothing are dropped without a write.
    if (pairing_check && id % 9 != LIST_INDEX && !(mask == '1 && data == '0)
        && (mirror[id][row] & mask) == (data & mask)) begin
      if (idle_writes == 0)
        idle_write_first = $sformatf("cycle %0d macro %0d row %0d data 0x%016x mask 0x%016x", cycle, id, row, data, mask);
      idle_writes++;
    end
    mirror[id][row] = (mirror[id][row] & ~mask) | (data & mask);
    if (mask == '1 && data == '0)
      cleared[id][row] = 1'b1;
    if (mask == '1 && data == '0 && row == 0) begin
      if (first_zero_row_cycle[id] < mark_cycle)
        first_zero_row_cycle[id] = cycle;
      last_zero_row_cycle[id] = cycle;
    end
    write_count[id]++;
    last_access_cycle = cycle;
    if (keep_log)
      access_log.push_back('{cycle, id, row, 1'b1, data, mask});
    if (id % 9 == LIST_INDEX)
      return;

    // note writes of a pending state
    for (int word = 0; word < 4; word++)
      if (mask[16 * word +: 16] != '0 && data[16 * word +: 2] != 2'd0)
        last_pending_write_cycle = cycle;

    // Clear writes have no read ahead of them, so they are left out of the pairing check.
    if (pairing_check && !(mask == '1 && data == '0)) begin
      slot = int'((cycle - 2) % 4);
      if (recent_read_cycle[id][slot] != cycle - 2 || recent_read_row[id][slot] != row) begin
        if (pairing_errors == 0)
          pairing_first_error = $sformatf("cycle %0d macro %0d row %0d written without a read of that row at cycle %0d",
                                          cycle, id, row, cycle - 2);
        pairing_errors++;
      end
    end
  endfunction

  function automatic void log_grid_read(int id, int row);
    longint cycle;
    if (!valid_call(id, row))
      return;
    cycle = cycle_now();
    last_access_cycle = cycle;
    last_read_cycle[id] = cycle;
    recent_read_cycle[id][int'(cycle % 4)] = cycle;
    recent_read_row[id][int'(cycle % 4)] = row;
    if (keep_log)
      access_log.push_back('{cycle, id, row, 1'b0, '0, '0});
  endfunction

  // Forget the cleared marks ahead of a reset, BIST or clear
  function automatic void expect_clear();
    for (int id = 0; id < NUM_MACROS; id++)
      for (int row = 0; row < MACRO_ROWS; row++)
        cleared[id][row] = 1'b0;
  endfunction

  function automatic int rows_not_cleared();
    int count;
    count = 0;
    for (int id = 0; id < NUM_MACROS; id++)
      if (id % 9 != LIST_INDEX)
        for (int row = 0; row < MACRO_ROWS; row++)
          if (!cleared[id][row])
            count++;
    return count;
  endfunction

  function automatic logic [15:0] cell_word(int id, int row, int word);
    return mirror[id][row][16 * word +: 16];
  endfunction

endpackage
