// Bank slice

module ogu_slice
  import ogu_pkg::*;
(
  input  logic                         clk,
  input  logic                         ring_clk,
  input  logic                         rst_n,
  input  logic                         ring_rst_n,
  input  logic [1:0]                   slice_id,

  input  logic                         upd0_valid,
  output logic                         upd0_ready,
  input  logic [UPD_BITS-1:0]          upd0_data,
  input  logic                         upd1_valid,
  output logic                         upd1_ready,
  input  logic [UPD_BITS-1:0]          upd1_data,

  output logic                         chg_valid,
  input  logic                         chg_ready,
  output logic [31:0]                  chg_data,

  output logic                         slice_busy,

  input  logic                         ring_in_valid,
  input  logic [15:0]                  ring_in_data,
  output logic                         ring_out_valid,
  output logic [15:0]                  ring_out_data,

  input  logic                         scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out
);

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

  // Slice station and control
  logic [7:0]  hit_inc;
  logic [7:0]  free_inc;
  logic [7:0]  threshold;
  logic        open;
  logic        busy;
  logic        clear_start;
  logic        clear_done;
  logic        drained;
  logic        bist_start;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_fail;
  logic [3:0]  bist_fail_macro;
  logic [6:0]  bist_fail_addr;
  logic [5:0]  bist_fail_bit;
  logic [1:0]  upd_accepted;
  logic        rec_sent;

  ogu_slice_regs u_slice_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_sync_n),
    .scan_en(scan_en),
    .slice_id(slice_id),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .hit_inc(hit_inc),
    .free_inc(free_inc),
    .threshold(threshold),
    .open(open),
    .busy(busy),
    .clear_start(clear_start),
    .clear_done(clear_done),
    .drained(drained),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_fail_macro(bist_fail_macro),
    .bist_fail_addr(bist_fail_addr),
    .bist_fail_bit(bist_fail_bit),
    .upd_accepted(upd_accepted),
    .rec_sent(rec_sent)
  );

  // Memory BIST
  logic         bist_sel;
  logic [7:0]   bist_grid_ren;
  logic [6:0]   bist_grid_raddr;
  logic [7:0]   bist_grid_wen;
  logic [6:0]   bist_grid_waddr;
  logic [63:0]  bist_grid_wdata;
  logic [63:0]  bist_grid_wmask;
  logic [511:0] grid_rdata;
  logic         bist_list_ren;
  logic [5:0]   bist_list_raddr;
  logic         bist_list_wen;
  logic [5:0]   bist_list_waddr;
  logic [63:0]  bist_list_wdata;
  logic [63:0]  bist_list_wmask;
  logic [63:0]  list_rdata;

  ogu_mbist u_mbist (
    .clk(clk),
    .rst_n(core_rst_n),
    .start(bist_start),
    .busy(bist_busy),
    .done(bist_done),
    .fail(bist_fail),
    .fail_macro(bist_fail_macro),
    .fail_addr(bist_fail_addr),
    .fail_bit(bist_fail_bit),
    .bist_sel(bist_sel),
    .grid_ren(bist_grid_ren),
    .grid_raddr(bist_grid_raddr),
    .grid_wen(bist_grid_wen),
    .grid_waddr(bist_grid_waddr),
    .grid_wdata(bist_grid_wdata),
    .grid_wmask(bist_grid_wmask),
    .grid_rdata(grid_rdata),
    .list_ren(bist_list_ren),
    .list_raddr(bist_list_raddr),
    .list_wen(bist_list_wen),
    .list_waddr(bist_list_waddr),
    .list_wdata(bist_list_wdata),
    .list_wmask(bist_list_wmask),
    .list_rdata(list_rdata)
  );

  // Update lanes
  logic [1:0]  head_valid;
  logic [2*UPD_BITS-1:0] head_data;
  logic [1:0]  head_pop;
  logic        lanes_idle;

  ogu_slice_in u_slice_in (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .open(open),
    .upd0_valid(upd0_valid),
    .upd0_ready(upd0_ready),
    .upd0_data(upd0_data),
    .upd1_valid(upd1_valid),
    .upd1_ready(upd1_ready),
    .upd1_data(upd1_data),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_pop(head_pop),
    .accepted(upd_accepted),
    .idle(lanes_idle)
  );

  // Local crossbar
  logic [7:0]  req_valid;
  logic [7:0]  req_ready;
  logic [15:0] req_op;
  logic [47:0] req_stamp;
  logic [55:0] req_row;
  logic [15:0] req_word;

  ogu_local_xbar u_local_xbar (
    .clk(clk),
    .rst_n(core_rst_n),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_pop(head_pop),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_op(req_op),
    .req_stamp(req_stamp),
    .req_row(req_row),
    .req_word(req_word)
  );

  // Bank enable
  // Banks refuse requests while BIST owns the macros. The lanes are drained
  // and closed by then, so this only guards against a stray request.
  logic bank_enable;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bank_enable <= 1'b0;
    end else begin
      bank_enable <= !bist_busy & !bist_start;
    end
  end

  // Banks and grid macros
  logic [7:0]   bank_idle;
  logic [7:0]   clear_busy;
  logic [7:0]   rec_valid;
  logic [7:0]   rec_ready;
  logic [191:0] rec_data;

  for (genvar i = 0; i < NUM_BANKS; i++) begin : g_bank
    logic        ram_ren;
    logic [6:0]  ram_raddr;
    logic        ram_wen;
    logic [6:0]  ram_waddr;
    logic [63:0] ram_wdata;
    logic [63:0] ram_wmask;
    logic [63:0] ram_rdata;

    ogu_bank u_bank (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .enable(bank_enable),
      .clear_start(clear_start),
      .clear_busy(clear_busy[i]),
      .hit_inc(hit_inc),
      .free_inc(free_inc),
      .threshold(threshold),
      .req_valid(req_valid[i]),
      .req_ready(req_ready[i]),
      .req_op(req_op[2*i +: 2]),
      .req_stamp(req_stamp[6*i +: 6]),
      .req_row(req_row[7*i +: 7]),
      .req_word(req_word[2*i +: 2]),
      .idle(bank_idle[i]),
      .rec_valid(rec_valid[i]),
      .rec_ready(rec_ready[i]),
      .rec_data(rec_data[24*i +: 24]),
      .ram_ren(ram_ren),
      .ram_raddr(ram_raddr),
      .ram_wen(ram_wen),
      .ram_waddr(ram_waddr),
      .ram_wdata(ram_wdata),
      .ram_wmask(ram_wmask),
      .ram_rdata(ram_rdata)
    );

    ogu_grid_ram u_grid_ram (
      .clk(clk),
      .bist_sel(bist_sel),
      .ren(ram_ren),
      .raddr(ram_raddr),
      .wen(ram_wen),
      .waddr(ram_waddr),
      .wdata(ram_wdata),
      .wmask(ram_wmask),
      .rdata(ram_rdata),
      .bist_ren(bist_grid_ren[i]),
      .bist_raddr(bist_grid_raddr),
      .bist_wen(bist_grid_wen[i]),
      .bist_waddr(bist_grid_waddr),
      .bist_wdata(bist_grid_wdata),
      .bist_wmask(bist_grid_wmask)
    );

    assign grid_rdata[64*i +: 64] = ram_rdata;
  end

  // Changed-cell list
  logic        list_ren;
  logic [5:0]  list_raddr;
  logic        list_wen;
  logic [5:0]  list_waddr;
  logic [63:0] list_wdata;
  logic [63:0] list_wmask;
  logic        list_empty;

  ogu_chg_list u_chg_list (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .slice_id(slice_id),
    .clear_start(clear_start),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_data(rec_data),
    .ram_ren(list_ren),
    .ram_raddr(list_raddr),
    .ram_wen(list_wen),
    .ram_waddr(list_waddr),
    .ram_wdata(list_wdata),
    .ram_wmask(list_wmask),
    .ram_rdata(list_rdata),
    .chg_valid(chg_valid),
    .chg_ready(chg_ready),
    .chg_data(chg_data),
    .rec_sent(rec_sent),
    .empty(list_empty)
  );

  ogu_list_ram u_list_ram (
    .clk(clk),
    .bist_sel(bist_sel),
    .ren(list_ren),
    .raddr(list_raddr),
    .wen(list_wen),
    .waddr(list_waddr),
    .wdata(list_wdata),
    .wmask(list_wmask),
    .rdata(list_rdata),
    .bist_ren(bist_list_ren),
    .bist_raddr(bist_list_raddr),
    .bist_wen(bist_list_wen),
    .bist_waddr(bist_list_waddr),
    .bist_wdata(bist_list_wdata),
    .bist_wmask(bist_list_wmask)
  );

  // Slice status
  // Clear is done once every bank has dropped clear_busy. The level is held
  // low in the cycle of clear_start because the banks raise clear_busy only
  // at the following edge.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      drained <= 1'b0;
      clear_done <= 1'b0;
      slice_busy <= 1'b1;
    end else begin
      drained <= lanes_idle & (&bank_idle) & list_empty;
      clear_done <= !(|clear_busy) & !clear_start;
      slice_busy <= busy;
    end
  end

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

endmodule
