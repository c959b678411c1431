// Bresenham walker

module ogu_walker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        advance,
  output logic        available,
  input  logic        load,
  input  logic [6:0]  load_x,
  input  logic [6:0]  load_y,
  input  logic [6:0]  load_end_x,
  input  logic [6:0]  load_end_y,
  input  logic        load_end_inside,
  input  logic        load_at_end,
  input  logic [15:0] load_dx,
  input  logic [15:0] load_dy,
  input  logic [18:0] load_step_x_term,
  input  logic [18:0] load_step_y_term,
  input  logic        load_x_down,
  input  logic        load_y_down,
  input  logic        load_max_range,

  output logic        cell_valid,
  output logic        cell_hit,
  output logic [6:0]  cell_x,
  output logic [6:0]  cell_y
);

  logic        busy;
  logic [6:0]  x;
  logic [6:0]  y;
  logic        at_end;
  logic        x_edge;
  logic        y_edge;
  logic [18:0] step_x_term;
  logic [18:0] step_y_term;
  logic [6:0]  end_x;
  logic [6:0]  end_y;
  logic        end_inside;
  logic [15:0] dx;
  logic [15:0] dy;
  logic        x_down;
  logic        y_down;
  logic        max_range;

  logic        step_x;
  logic        step_y;
  logic        x_leaves;
  logic        y_leaves;
  logic        last_cell;
  logic        step;
  logic [6:0]  next_x;
  logic [6:0]  next_y;
  logic [18:0] delta;
  logic        next_at_end;
  logic        next_x_edge;
  logic        next_y_edge;
  logic        load_x_edge;
  logic        load_y_edge;
  logic        walk_clk;
  logic        ray_clk;

  // Step decisions
  // The error is kept as two terms, 2*err + dy - 1 and 2*err - dx, so that
  // both decisions are sign bits and the loop is one add per cycle.
  assign step_x = !step_x_term[18];
  assign step_y = step_y_term[18];

  // Edge flags are registered with the cell, so that the last cell and the
  // dispatch that follows it see only a few gates.
  assign x_leaves = step_x & x_edge;
  assign y_leaves = step_y & y_edge;
  assign last_cell = at_end | x_leaves | y_leaves;

  assign available = !busy | (advance & last_cell);
  assign step = advance & busy & !last_cell;

  // Next cell and error terms
  assign next_x = step_x ? (x_down ? x - 7'd1 : x + 7'd1) : x;
  assign next_y = step_y ? (y_down ? y - 7'd1 : y + 7'd1) : y;
  assign delta = (step_y ? {2'b00, dx, 1'b0} : 19'd0) - (step_x ? {2'b00, dy, 1'b0} : 19'd0);
  assign next_at_end = end_inside & (next_x == end_x) & (next_y == end_y);
  assign next_x_edge = x_down ? (next_x == 7'd0) : (next_x == 7'd127);
  assign next_y_edge = y_down ? (next_y == 7'd0) : (next_y == 7'd127);
  assign load_x_edge = load_x_down ? (load_x == 7'd0) : (load_x == 7'd127);
  assign load_y_edge = load_y_down ? (load_y == 7'd0) : (load_y == 7'd127);

  // Walk state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= load | (busy & !(advance & last_cell));
    end
  end

  ogu_clock_gate u_walk_gate (
    .clk(clk),
    .enable(load | step),
    .test_en(scan_en),
    .gclk(walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    if (load) begin
      x <= load_x;
      y <= load_y;
      at_end <= load_at_end;
      x_edge <= load_x_edge;
      y_edge <= load_y_edge;
      step_x_term <= load_step_x_term;
      step_y_term <= load_step_y_term;
    end else begin
      x <= next_x;
      y <= next_y;
      at_end <= next_at_end;
      x_edge <= next_x_edge;
      y_edge <= next_y_edge;
      step_x_term <= step_x_term + delta;
      step_y_term <= step_y_term + delta;
    end
  end

  // Ray constants
  ogu_clock_gate u_ray_gate (
    .clk(clk),
    .enable(load),
    .test_en(scan_en),
    .gclk(ray_clk)
  );

  always_ff @(posedge ray_clk) begin
    end_x <= load_end_x;
    end_y <= load_end_y;
    end_inside <= load_end_inside;
    dx <= load_dx;
    dy <= load_dy;
    x_down <= load_x_down;
    y_down <= load_y_down;
    max_range <= load_max_range;
  end

  // Cell register outputs
  assign cell_valid = busy;
  assign cell_hit = at_end & !max_range;
  assign cell_x = x;
  assign cell_y = y;

endmodule
