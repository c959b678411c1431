// Ray input and dispatch

module ogu_ray_in #(
  parameter int NUM_WALKERS = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   ray_valid,
  output logic                   ray_ready,
  input  logic [71:0]            ray_data,
  input  logic                   allow,

  input  logic [NUM_WALKERS-1:0] walker_available,
  input  logic [NUM_WALKERS-1:0] walker_busy,
  output logic [NUM_WALKERS-1:0] walker_load,
  output logic [6:0]             load_x,
  output logic [6:0]             load_y,
  output logic [6:0]             load_end_x,
  output logic [6:0]             load_end_y,
  output logic                   load_end_inside,
  output logic                   load_at_end,
  output logic [15:0]            load_dx,
  output logic [15:0]            load_dy,
  output logic [18:0]            load_step_x_term,
  output logic [18:0]            load_step_y_term,
  output logic                   load_x_down,
  output logic                   load_y_down,
  output logic                   load_max_range,

  input  logic                   spine_empty,
  output logic                   close_issue,
  output logic [5:0]             scan_stamp,
  output logic                   scan_open,

  output logic                   ray_accepted,
  output logic                   ray_dropped,
  output logic                   scan_reuse,
  output logic                   scan_closed
);

  // port skid buffer
  logic        accept;
  logic        main_valid;
  logic        skid_valid;
  logic        skid_valid_next;
  logic        main_pop;
  logic        main_load;
  logic        skid_load;
  logic [71:0] main_data;
  logic [71:0] skid_data;
  logic        main_clk;
  logic        skid_clk;

  // descriptor fields
  logic [5:0]  ray_scan;
  logic        ray_last;
  logic        ray_max_range;
  logic [15:0] ray_x0;
  logic [15:0] ray_y0;
  logic [15:0] ray_x1;
  logic [15:0] ray_y1;
  logic        origin_inside;
  logic        end_inside;
  logic [16:0] forward_x;
  logic [15:0] backward_x;
  logic [16:0] forward_y;
  logic [15:0] backward_y;

  // scan state
  logic        scan_known;
  logic        close_pending;
  logic        implicit_close;
  logic        reuse;
  logic        walk;
  logic        drained;

  // dispatch register
  logic        dispatch_valid;
  logic        dispatch_fire;
  logic        dispatch_free;
  logic        dispatch_clk;
  logic [6:0]  dispatch_x;
  logic [6:0]  dispatch_y;
  logic [6:0]  dispatch_end_x;
  logic [6:0]  dispatch_end_y;
  logic        dispatch_end_inside;
  logic [15:0] dispatch_dx;
  logic [15:0] dispatch_dy;
  logic        dispatch_x_down;
  logic        dispatch_y_down;
  logic        dispatch_max_range;
  logic [NUM_WALKERS-1:0] priority_mask;
  logic [NUM_WALKERS-1:0] chosen;
  logic        chosen_found;

  // Port skid buffer
  assign accept = ray_valid & ray_ready;
  assign main_load = (main_pop | !main_valid) & (skid_valid | accept);
  assign skid_load = accept & main_valid & !main_pop;
  assign skid_valid_next = skid_valid ? !main_pop : skid_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ray_ready <= 1'b0;
    end else begin
      main_valid <= (main_valid & !main_pop) | skid_valid | accept;
      skid_valid <= skid_valid_next;
      ray_ready <= allow & !skid_valid_next;
    end
  end

  ogu_clock_gate u_main_gate (
    .clk(clk),
    .enable(main_load),
    .test_en(scan_en),
    .gclk(main_clk)
  );

  always_ff @(posedge main_clk) begin
    main_data <= skid_valid ? skid_data : ray_data;
  end

  ogu_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_en(scan_en),
    .gclk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= ray_data;
  end

  // Descriptor decode
  assign ray_x0 = main_data[15:0];
  assign ray_y0 = main_data[31:16];
  assign ray_x1 = main_data[47:32];
  assign ray_y1 = main_data[63:48];
  assign ray_max_range = main_data[64];
  assign ray_last = main_data[65];
  assign ray_scan = main_data[71:66];

  assign origin_inside = (ray_x0[15:7] == 9'd0) & (ray_y0[15:7] == 9'd0);
  assign end_inside = (ray_x1[15:7] == 9'd0) & (ray_y1[15:7] == 9'd0);

  assign forward_x = {ray_x1[15], ray_x1} - {ray_x0[15], ray_x0};
  assign backward_x = ray_x0 - ray_x1;
  assign forward_y = {ray_y1[15], ray_y1} - {ray_y0[15], ray_y0};
  assign backward_y = ray_y0 - ray_y1;

  // Scan rules
  // A ray that ends the open scan by its number waits in the main register
  // until the close has been issued, and is then taken as the first ray of
  // the next scan.
  assign implicit_close = scan_open & (ray_scan != scan_stamp);
  assign reuse = !scan_open & scan_known & (ray_scan == scan_stamp);
  assign walk = origin_inside & !implicit_close & !reuse;
  assign main_pop = main_valid & !close_pending & !implicit_close & (!walk | dispatch_free);

  assign drained = !(|walker_busy) & !dispatch_valid & spine_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_open <= 1'b0;
      scan_known <= 1'b0;
      close_pending <= 1'b0;
      scan_stamp <= 6'd0;
      close_issue <= 1'b0;
    end else begin
      close_issue <= 1'b0;
      if (close_pending & drained) begin
        close_issue <= 1'b1;
        close_pending <= 1'b0;
      end else if (main_valid & !close_pending & implicit_close) begin
        close_pending <= 1'b1;
        scan_open <= 1'b0;
      end else if (main_pop & !reuse) begin
        scan_open <= !ray_last;
        scan_known <= 1'b1;
        scan_stamp <= ray_scan;
        close_pending <= ray_last;
      end
    end
  end

  // Counter events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ray_accepted <= 1'b0;
      ray_dropped <= 1'b0;
      scan_reuse <= 1'b0;
      scan_closed <= 1'b0;
    end else begin
      ray_accepted <= accept;
      ray_dropped <= main_pop & !walk;
      scan_reuse <= main_pop & reuse;
      scan_closed <= close_pending & drained;
    end
  end

  // Walker choice, rotating from the walker after the last one loaded
  // A walker is chosen when no available walker is ahead of it. The order
  // sets come from the mask register alone, so they settle early.
  for (genvar w = 0; w < NUM_WALKERS; w++) begin : g_choice
    logic [NUM_WALKERS-1:0] ahead;

    always_comb begin
      for (int v = 0; v < NUM_WALKERS; v++) begin
        ahead[v] = (v != w) && ((priority_mask[v] && !priority_mask[w]) ||
                                ((v < w) && (priority_mask[v] == priority_mask[w])));
      end
    end

    assign chosen[w] = walker_available[w] & !(|(walker_available & ahead));
  end

  assign chosen_found = |walker_available;

  assign dispatch_fire = dispatch_valid & chosen_found;
  assign dispatch_free = !dispatch_valid | chosen_found;
  assign walker_load = dispatch_valid ? chosen : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_valid <= 1'b0;
      priority_mask <= '1;
    end else begin
      dispatch_valid <= (dispatch_valid & !chosen_found) | (main_pop & walk);
      if (dispatch_fire) begin
        priority_mask <= ~((chosen << 1) - 1'b1);
      end
    end
  end

  // Dispatch register
  ogu_clock_gate u_dispatch_gate (
    .clk(clk),
    .enable(main_pop & walk),
    .test_en(scan_en),
    .gclk(dispatch_clk)
  );

  always_ff @(posedge dispatch_clk) begin
    dispatch_x <= ray_x0[6:0];
    dispatch_y <= ray_y0[6:0];
    dispatch_end_x <= ray_x1[6:0];
    dispatch_end_y <= ray_y1[6:0];
    dispatch_end_inside <= end_inside;
    dispatch_x_down <= forward_x[16];
    dispatch_y_down <= forward_y[16];
    dispatch_dx <= forward_x[16] ? backward_x : forward_x[15:0];
    dispatch_dy <= forward_y[16] ? backward_y : forward_y[15:0];
    dispatch_max_range <= ray_max_range;
  end

  // Walker load values, the first error terms from err = dx - dy
  assign load_x = dispatch_x;
  assign load_y = dispatch_y;
  assign load_end_x = dispatch_end_x;
  assign load_end_y = dispatch_end_y;
  assign load_end_inside = dispatch_end_inside;
  assign load_at_end = (dispatch_dx == 16'd0) & (dispatch_dy == 16'd0);
  assign load_dx = dispatch_dx;
  assign load_dy = dispatch_dy;
  assign load_step_x_term = {2'b00, dispatch_dx, 1'b0} - {3'b000, dispatch_dy} - 19'd1;
  assign load_step_y_term = {3'b000, dispatch_dx} - {2'b00, dispatch_dy, 1'b0};
  assign load_x_down = dispatch_x_down;
  assign load_y_down = dispatch_y_down;
  assign load_max_range = dispatch_max_range;

endmodule
