// Occupancy grid updater top

module ogu_top
  import ogu_pkg::*;
#(
  parameter int NUM_WALKERS = 8,
  localparam int SCAN_CHAINS = TOP_SCAN_CHAINS + 4 * SLICE_SCAN_CHAINS
) (
  input  logic                   clk,
  input  logic                   ring_clk,
  input  logic                   rst_n,
  input  logic                   ring_rst_n,

  input  logic                   ray_valid,
  output logic                   ray_ready,
  input  logic [71:0]            ray_data,

  output logic                   chg_valid,
  input  logic                   chg_ready,
  output logic [31:0]            chg_data,

  input  logic                   ring_in_valid,
  input  logic [15:0]            ring_in_data,
  output logic                   ring_out_valid,
  output logic [15:0]            ring_out_data,

  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int COUNT_BITS = $clog2(NUM_WALKERS + 1);

  // Reset synchronizers
  logic core_rst_n;
  logic ring_rst_sync_n;

  ogu_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .rst_n_out(core_rst_n)
  );

  ogu_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .rst_n_out(ring_rst_sync_n)
  );

  // Ray input and dispatch
  logic                   ray_enable;
  logic                   ray_ready_q;
  logic                   chg_valid_q;
  logic [3:0]             slice_busy;
  logic                   allow;
  logic [NUM_WALKERS-1:0] walker_available;
  logic [NUM_WALKERS-1:0] walker_load;
  logic [6:0]             load_x;
  logic [6:0]             load_y;
  logic [6:0]             load_end_x;
  logic [6:0]             load_end_y;
  logic                   load_end_inside;
  logic                   load_at_end;
  logic [15:0]            load_dx;
  logic [15:0]            load_dy;
  logic [18:0]            load_step_x_term;
  logic [18:0]            load_step_y_term;
  logic                   load_x_down;
  logic                   load_y_down;
  logic                   load_max_range;
  logic                   spine_empty;
  logic                   close_issue;
  logic [5:0]             scan_stamp;
  logic                   scan_open;
  logic                   ray_accepted;
  logic                   ray_dropped;
  logic                   scan_reuse;
  logic                   scan_closed;
  logic                   advance;
  logic [NUM_WALKERS-1:0] cell_valid;
  logic [NUM_WALKERS-1:0] cell_hit;
  logic [NUM_WALKERS*7-1:0] cell_x;
  logic [NUM_WALKERS*7-1:0] cell_y;

  assign allow = ray_enable & !(|slice_busy);

  // Mask the port registers with the synchronized reset, which falls one edge before they are reset.
  assign ray_ready = ray_ready_q & core_rst_n;
  assign chg_valid = chg_valid_q & core_rst_n;

  ogu_ray_in #(
    .NUM_WALKERS(NUM_WALKERS)
  ) u_ray_in (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .ray_valid(ray_valid),
    .ray_ready(ray_ready_q),
    .ray_data(ray_data),
    .allow(allow),
    .walker_available(walker_available),
    .walker_busy(cell_valid),
    .walker_load(walker_load),
    .load_x(load_x),
    .load_y(load_y),
    .load_end_x(load_end_x),
    .load_end_y(load_end_y),
    .load_end_inside(load_end_inside),
    .load_at_end(load_at_end),
    .load_dx(load_dx),
    .load_dy(load_dy),
    .load_step_x_term(load_step_x_term),
    .load_step_y_term(load_step_y_term),
    .load_x_down(load_x_down),
    .load_y_down(load_y_down),
    .load_max_range(load_max_range),
    .spine_empty(spine_empty),
    .close_issue(close_issue),
    .scan_stamp(scan_stamp),
    .scan_open(scan_open),
    .ray_accepted(ray_accepted),
    .ray_dropped(ray_dropped),
    .scan_reuse(scan_reuse),
    .scan_closed(scan_closed)
  );

  // Walkers
  for (genvar w = 0; w < NUM_WALKERS; w++) begin : g_walker
    ogu_walker u_walker (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .advance(advance),
      .available(walker_available[w]),
      .load(walker_load[w]),
      .load_x(load_x),
      .load_y(load_y),
      .load_end_x(load_end_x),
      .load_end_y(load_end_y),
      .load_end_inside(load_end_inside),
      .load_at_end(load_at_end),
      .load_dx(load_dx),
      .load_dy(load_dy),
      .load_step_x_term(load_step_x_term),
      .load_step_y_term(load_step_y_term),
      .load_x_down(load_x_down),
      .load_y_down(load_y_down),
      .load_max_range(load_max_range),
      .cell_valid(cell_valid[w]),
      .cell_hit(cell_hit[w]),
      .cell_x(cell_x[7*w +: 7]),
      .cell_y(cell_y[7*w +: 7])
    );
  end

  // Spine crossbar
  logic [7:0]            upd_valid;
  logic [7:0]            upd_ready;
  logic [8*UPD_BITS-1:0] upd_data;
  logic [COUNT_BITS-1:0] updates_emitted;
  logic [COUNT_BITS-1:0] updates_filtered;

  ogu_spine_xbar #(
    .NUM_WALKERS(NUM_WALKERS)
  ) u_spine_xbar (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .advance(advance),
    .cell_valid(cell_valid),
    .cell_hit(cell_hit),
    .cell_x(cell_x),
    .cell_y(cell_y),
    .scan_stamp(scan_stamp),
    .close_issue(close_issue),
    .spine_empty(spine_empty),
    .slice_busy(slice_busy),
    .upd_valid(upd_valid),
    .upd_ready(upd_ready),
    .upd_data(upd_data),
    .updates_emitted(updates_emitted),
    .updates_filtered(updates_filtered)
  );

  // Changed-cell merge
  logic [3:0]      slice_chg_valid;
  logic [3:0]      slice_chg_ready;
  logic [4*32-1:0] slice_chg_data;
  logic            record_out;

  ogu_chg_merge u_chg_merge (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .slice_valid(slice_chg_valid),
    .slice_ready(slice_chg_ready),
    .slice_data(slice_chg_data),
    .chg_valid(chg_valid_q),
    .chg_ready(chg_ready),
    .chg_data(chg_data),
    .record_out(record_out)
  );

  // Top ring station
  logic        station_out_valid;
  logic [15:0] station_out_data;

  ogu_top_regs #(
    .NUM_WALKERS(NUM_WALKERS)
  ) u_top_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_sync_n),
    .scan_en(scan_en),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(station_out_valid),
    .ring_out_data(station_out_data),
    .ray_enable(ray_enable),
    .core_busy(|slice_busy),
    .scan_open(scan_open),
    .scan_reuse(scan_reuse),
    .ray_accepted(ray_accepted),
    .ray_dropped(ray_dropped),
    .updates_emitted(updates_emitted),
    .updates_filtered(updates_filtered),
    .record_out(record_out),
    .scan_closed(scan_closed)
  );

  // Slices, ring order top, 0, 1, 3, 2
  logic [3:0]       slice_ring_in_valid;
  logic [4*16-1:0]  slice_ring_in_data;
  logic [3:0]       slice_ring_out_valid;
  logic [4*16-1:0]  slice_ring_out_data;

  assign slice_ring_in_valid[0] = station_out_valid;
  assign slice_ring_in_data[15:0] = station_out_data;
  assign slice_ring_in_valid[1] = slice_ring_out_valid[0];
  assign slice_ring_in_data[31:16] = slice_ring_out_data[15:0];
  assign slice_ring_in_valid[3] = slice_ring_out_valid[1];
  assign slice_ring_in_data[63:48] = slice_ring_out_data[31:16];
  assign slice_ring_in_valid[2] = slice_ring_out_valid[3];
  assign slice_ring_in_data[47:32] = slice_ring_out_data[63:48];
  assign ring_out_valid = slice_ring_out_valid[2];
  assign ring_out_data = slice_ring_out_data[47:32];

  ogu_slice u_slice0 (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .slice_id(2'd0),
    .upd0_valid(upd_valid[0]),
    .upd0_ready(upd_ready[0]),
    .upd0_data(upd_data[0*UPD_BITS +: UPD_BITS]),
    .upd1_valid(upd_valid[1]),
    .upd1_ready(upd_ready[1]),
    .upd1_data(upd_data[1*UPD_BITS +: UPD_BITS]),
    .chg_valid(slice_chg_valid[0]),
    .chg_ready(slice_chg_ready[0]),
    .chg_data(slice_chg_data[0 +: 32]),
    .slice_busy(slice_busy[0]),
    .ring_in_valid(slice_ring_in_valid[0]),
    .ring_in_data(slice_ring_in_data[0 +: 16]),
    .ring_out_valid(slice_ring_out_valid[0]),
    .ring_out_data(slice_ring_out_data[0 +: 16]),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  ogu_slice u_slice1 (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .slice_id(2'd1),
    .upd0_valid(upd_valid[2]),
    .upd0_ready(upd_ready[2]),
    .upd0_data(upd_data[2*UPD_BITS +: UPD_BITS]),
    .upd1_valid(upd_valid[3]),
    .upd1_ready(upd_ready[3]),
    .upd1_data(upd_data[3*UPD_BITS +: UPD_BITS]),
    .chg_valid(slice_chg_valid[1]),
    .chg_ready(slice_chg_ready[1]),
    .chg_data(slice_chg_data[32 +: 32]),
    .slice_busy(slice_busy[1]),
    .ring_in_valid(slice_ring_in_valid[1]),
    .ring_in_data(slice_ring_in_data[16 +: 16]),
    .ring_out_valid(slice_ring_out_valid[1]),
    .ring_out_data(slice_ring_out_data[16 +: 16]),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS + SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS + SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  ogu_slice u_slice2 (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .slice_id(2'd2),
    .upd0_valid(upd_valid[4]),
    .upd0_ready(upd_ready[4]),
    .upd0_data(upd_data[4*UPD_BITS +: UPD_BITS]),
    .upd1_valid(upd_valid[5]),
    .upd1_ready(upd_ready[5]),
    .upd1_data(upd_data[5*UPD_BITS +: UPD_BITS]),
    .chg_valid(slice_chg_valid[2]),
    .chg_ready(slice_chg_ready[2]),
    .chg_data(slice_chg_data[64 +: 32]),
    .slice_busy(slice_busy[2]),
    .ring_in_valid(slice_ring_in_valid[2]),
    .ring_in_data(slice_ring_in_data[32 +: 16]),
    .ring_out_valid(slice_ring_out_valid[2]),
    .ring_out_data(slice_ring_out_data[32 +: 16]),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS + 2 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS + 2 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  ogu_slice u_slice3 (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .slice_id(2'd3),
    .upd0_valid(upd_valid[6]),
    .upd0_ready(upd_ready[6]),
    .upd0_data(upd_data[6*UPD_BITS +: UPD_BITS]),
    .upd1_valid(upd_valid[7]),
    .upd1_ready(upd_ready[7]),
    .upd1_data(upd_data[7*UPD_BITS +: UPD_BITS]),
    .chg_valid(slice_chg_valid[3]),
    .chg_ready(slice_chg_ready[3]),
    .chg_data(slice_chg_data[96 +: 32]),
    .slice_busy(slice_busy[3]),
    .ring_in_valid(slice_ring_in_valid[3]),
    .ring_in_data(slice_ring_in_data[48 +: 16]),
    .ring_out_valid(slice_ring_out_valid[3]),
    .ring_out_data(slice_ring_out_data[48 +: 16]),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS + 3 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS + 3 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  // Top chains are stitched after synthesis
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

endmodule
