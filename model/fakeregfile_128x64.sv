// Grid macro behavioural model

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  import ogu_tb_pkg::log_grid_read;
  import ogu_tb_pkg::log_grid_write;

  localparam int ROWS = 128;

  logic [63:0] memory [ROWS];
  int          id;

  // look up own id from the instance path
  initial begin
    id = ogu_tb_pkg::macro_id($sformatf("%m"));
  end

  // read, old data when written at the same edge
  always @(posedge rclk) begin
    logic [63:0] data;
    if (ren_in === 1'b1 && !$isunknown(raddr_in)) begin
      data = memory[raddr_in];
      if (ogu_tb_pkg::fault_enable && ogu_tb_pkg::fault_macro == id && ogu_tb_pkg::fault_row == int'(raddr_in)) begin
        data[ogu_tb_pkg::fault_bit] = ogu_tb_pkg::fault_value;
      end
      if (ogu_tb_pkg::fault2_enable && ogu_tb_pkg::fault2_macro == id && ogu_tb_pkg::fault2_row == int'(raddr_in)) begin
        data[ogu_tb_pkg::fault2_bit] = ogu_tb_pkg::fault2_value;
      end
      rdata_out <= data;
      log_grid_read(id, int'(raddr_in));
    end else if (ren_in !== 1'b0) begin
      rdata_out <= 'x;
    end
  end

  // write under the bit mask
  always @(posedge wclk) begin
    logic [63:0] data;
    if (wen_in === 1'b1 && !$isunknown(waddr_in)) begin
      data = memory[waddr_in];
      for (int i = 0; i < 64; i++) begin
        if (wmask_in[i] === 1'b1) begin
          data[i] = wdata_in[i];
        end else if (wmask_in[i] !== 1'b0) begin
          data[i] = 1'bx;
        end
      end
      memory[waddr_in] <= data;
      log_grid_write(id, int'(waddr_in), wdata_in, wmask_in);
    end else if (wen_in !== 1'b0) begin
      // An unknown enable or address can hit any row, so every row is lost.
      for (int r = 0; r < ROWS; r++) begin
        memory[r] <= 'x;
      end
    end
  end

endmodule
