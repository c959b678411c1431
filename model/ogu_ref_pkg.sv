// Occupancy grid reference model

package ogu_ref_pkg;

  localparam int GRID_SIZE = 128;
  localparam int NUM_CELLS = GRID_SIZE * GRID_SIZE;

  localparam logic [1:0] OP_FREE = 2'd1;
  localparam logic [1:0] OP_HIT = 2'd2;

  localparam logic [1:0] ST_NONE = 2'd0;
  localparam logic [1:0] ST_FREE = 2'd1;
  localparam logic [1:0] ST_HIT = 2'd2;

  typedef struct packed {
    logic [6:0] x;
    logic [6:0] y;
    logic [7:0] level;
    logic occupied;
    logic [5:0] stamp;
  } record_t;

  typedef struct packed {
    logic [5:0] scan;
    logic last;
    logic max_range;
    logic [15:0] y1;
    logic [15:0] x1;
    logic [15:0] y0;
    logic [15:0] x0;
  } ray_t;

  typedef struct {
    int x;
    int y;
    logic [1:0] op;
  } cell_update_t;

  localparam logic [7:0] HIT_INC_RESET = 8'sd7;
  localparam logic [7:0] FREE_INC_RESET = -8'sd3;
  localparam logic [7:0] THRESHOLD_RESET = 8'sd8;

  // staged and active configuration per slice
  logic [7:0] staged_hit_inc [4] = '{4{HIT_INC_RESET}};
  logic [7:0] staged_free_inc [4] = '{4{FREE_INC_RESET}};
  logic [7:0] staged_threshold [4] = '{4{THRESHOLD_RESET}};
  logic [7:0] hit_inc [4] = '{4{HIT_INC_RESET}};
  logic [7:0] free_inc [4] = '{4{FREE_INC_RESET}};
  logic [7:0] threshold [4] = '{4{THRESHOLD_RESET}};

  // grid words and expected records, indexed by y * 128 + x
  logic [15:0] grid [NUM_CELLS];
  record_t expected [NUM_CELLS][$];
  int expected_count = 0;
  int record_total = 0;

  // scan state
  bit scan_open = 1'b0;
  logic [5:0] open_scan = '0;
  bit closed_valid = 1'b0;
  logic [5:0] closed_scan = '0;
  bit scan_reuse = 1'b0;

  // event counts
  longint rays_taken = 0;
  longint rays_dropped = 0;
  longint updates_emitted = 0;
  longint scans_closed = 0;

  function automatic bit inside_window(int x, int y);
    return x >= 0 && x < GRID_SIZE && y >= 0 && y < GRID_SIZE;
  endfunction

  function automatic int cell_index(int x, int y);
    return y * GRID_SIZE + x;
  endfunction

  function automatic int slice_of(int index);
    logic [6:0] x;
    logic [6:0] y;
    x = 7'(index % GRID_SIZE);
    y = 7'(index / GRID_SIZE);
    return int'({x[1] ^ y[0], x[0]});
  endfunction

  function automatic logic [7:0] saturate(logic [7:0] level, logic [7:0] increment);
    int sum;
    sum = int'($signed(level)) + int'($signed(increment));
    if (sum > 127)
      sum = 127;
    if (sum < -128)
      sum = -128;
    return sum[7:0];
  endfunction

  function automatic bit occupied(logic [7:0] level, int slice);
    return $signed(level) > $signed(threshold[slice]);
  endfunction

  // Walk a ray into its cell updates
  function automatic void walk(ray_t ray, ref cell_update_t cells[$]);
    int x0, y0, x1, y1, dx, dy, sx, sy, err, e2, x, y;
    cell_update_t step;
    cells.delete();
    x0 = int'($signed(ray.x0));
    y0 = int'($signed(ray.y0));
    x1 = int'($signed(ray.x1));
    y1 = int'($signed(ray.y1));
    if (!inside_window(x0, y0))
      return;
    dx = (x1 >= x0) ? x1 - x0 : x0 - x1;
    dy = (y1 >= y0) ? y1 - y0 : y0 - y1;
    sx = (x1 >= x0) ? 1 : -1;
    sy = (y1 >= y0) ? 1 : -1;
    err = dx - dy;
    x = x0;
    y = y0;
    forever begin
      if (!inside_window(x, y))
        break;
      step.x = x;
      step.y = y;
      if (x == x1 && y == y1) begin
        step.op = ray.max_range ? OP_FREE : OP_HIT;
        cells.push_back(step);
        break;
      end
      step.op = OP_FREE;
      cells.push_back(step);
      e2 = 2 * err;
      if (e2 > -dy) begin
        err -= dy;
        x += sx;
      end
      if (e2 < dx) begin
        err += dx;
        y += sy;
      end
    end
  endfunction

  function automatic void push_record(int index, logic [7:0] level, logic [5:0] stamp);
    record_t record;
    record.x = 7'(index % GRID_SIZE);
    record.y = 7'(index / GRID_SIZE);
    record.level = level;
    record.occupied = occupied(level, slice_of(index));
    record.stamp = stamp;
    expected[index].push_back(record);
    expected_count++;
    record_total++;
  endfunction

  // Retire a pending state into L
  function automatic void retire(int index);
    logic [15:0] word;
    logic [7:0] level;
    logic [7:0] next_level;
    int slice;
    word = grid[index];
    level = word[15:8];
    slice = slice_of(index);
    next_level = saturate(level, (word[1:0] == ST_HIT) ? hit_inc[slice] : free_inc[slice]);
    if (occupied(level, slice) != occupied(next_level, slice))
      push_record(index, next_level, word[7:2]);
    grid[index] = {next_level, word[7:2], ST_NONE};
  endfunction

  function automatic void update(int x, int y, logic [1:0] op, logic [5:0] stamp);
    int index;
    logic [15:0] word;
    index = cell_index(x, y);
    word = grid[index];
    if (word[1:0] != ST_NONE && word[7:2] == stamp) begin
      if (op == OP_HIT && word[1:0] == ST_FREE)
        grid[index] = {word[15:2], ST_HIT};
      return;
    end
    if (word[1:0] != ST_NONE)
      retire(index);
    grid[index] = {grid[index][15:8], stamp, op};
  endfunction

  function automatic void close(logic [5:0] stamp);
    for (int index = 0; index < NUM_CELLS; index++)
      if (grid[index][1:0] != ST_NONE && grid[index][7:2] == stamp)
        retire(index);
    scans_closed++;
  endfunction

  // Clear one slice and load its staged configuration
  function automatic void clear_slice(int slice);
    for (int index = 0; index < NUM_CELLS; index++)
      if (slice_of(index) == slice)
        grid[index] = '0;
    hit_inc[slice] = staged_hit_inc[slice];
    free_inc[slice] = staged_free_inc[slice];
    threshold[slice] = staged_threshold[slice];
  endfunction

  function automatic void clear();
    for (int slice = 0; slice < 4; slice++)
      clear_slice(slice);
  endfunction

  function automatic void forget_records();
    for (int index = 0; index < NUM_CELLS; index++)
      expected[index].delete();
    expected_count = 0;
  endfunction

  // Core reset: scan state, counts and grid
  function automatic void reset_core();
    scan_open = 1'b0;
    closed_valid = 1'b0;
    forget_records();
    rays_taken = 0;
    rays_dropped = 0;
    updates_emitted = 0;
    scans_closed = 0;
    clear();
  endfunction

  function automatic void reset_ring();
    for (int slice = 0; slice < 4; slice++) begin
      staged_hit_inc[slice] = HIT_INC_RESET;
      staged_free_inc[slice] = FREE_INC_RESET;
      staged_threshold[slice] = THRESHOLD_RESET;
    end
  endfunction

  // Apply one ray taken at the port, returns its cell count
  function automatic int apply_ray(logic [71:0] data);
    ray_t ray;
    cell_update_t cells[$];
    ray = ray_t'(data);
    rays_taken++;

    if (scan_open && ray.scan != open_scan) begin
      close(open_scan);
      scan_open = 1'b0;
    end

    if (!scan_open && closed_valid && ray.scan == closed_scan) begin
      rays_dropped++;
      scan_reuse = 1'b1;
      return 0;
    end

    if (!scan_open) begin
      scan_open = 1'b1;
      open_scan = ray.scan;
      closed_valid = 1'b0;
    end

    walk(ray, cells);
    if (cells.size() == 0)
      rays_dropped++;
    foreach (cells[i])
      update(cells[i].x, cells[i].y, cells[i].op, ray.scan);
    updates_emitted += cells.size();

    if (ray.last) begin
      close(open_scan);
      scan_open = 1'b0;
      closed_valid = 1'b1;
      closed_scan = open_scan;
    end
    return cells.size();
  endfunction

  function automatic int cell_count(logic [71:0] data);
    cell_update_t cells[$];
    walk(ray_t'(data), cells);
    return cells.size();
  endfunction

  function automatic logic [15:0] word_at(int x, int y);
    return grid[cell_index(x, y)];
  endfunction

endpackage
