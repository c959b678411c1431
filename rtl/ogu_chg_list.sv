// Changed-cell list

module ogu_chg_list
  import ogu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   slice_id,
  input  logic         clear_start,

  input  logic [7:0]   rec_valid,
  output logic [7:0]   rec_ready,
  input  logic [191:0] rec_data,

  output logic         ram_ren,
  output logic [5:0]   ram_raddr,
  output logic         ram_wen,
  output logic [5:0]   ram_waddr,
  output logic [63:0]  ram_wdata,
  output logic [63:0]  ram_wmask,
  input  logic [63:0]  ram_rdata,

  output logic         chg_valid,
  input  logic         chg_ready,
  output logic [31:0]  chg_data,

  output logic         rec_sent,
  output logic         empty
);

  localparam int PREFETCH = 4;

  logic         restart;
  logic [7:0]   above_q;
  logic [7:0]   masked;
  logic [7:0]   candidates;
  logic [7:0]   grant;
  logic         accept;
  logic [23:0]  record;
  logic [2:0]   bank;
  logic [28:0]  entry;
  logic         entry_clk;
  logic [28:0]  entry_q;
  logic         wen_q;
  logic [5:0]   waddr_q;
  logic         mask_hi_q;
  logic         mask_lo_q;
  logic [6:0]   wptr_q;
  logic [6:0]   rptr_q;
  logic [7:0]   count_q;
  logic [2:0]   issued_q;
  logic [2:0]   credit;
  logic         issue;
  logic         ren_q;
  logic [5:0]   raddr_q;
  logic         read_half_q;
  logic         arrive_q;
  logic         arrive_half_q;
  logic [28:0]  arrive_entry;
  logic [86:0]  buffer_entries;
  logic [28:0]  buffer_head;
  logic [2:0]   buffer_clk;
  logic [1:0]   buffer_head_q;
  logic [1:0]   buffer_tail_q;
  logic [1:0]   buffer_count_q;
  logic         buffer_any;
  logic         buffer_push;
  logic         buffer_pop;
  logic         out_free;
  logic         out_load;
  logic         out_clk;
  logic         out_valid_q;
  logic [28:0]  out_entry_q;
  logic [2:0]   seq_q;
  logic         sent;

  assign restart = !rst_n | clear_start;

  // Pick a bank record round-robin
  assign masked = rec_valid & above_q;
  assign candidates = (|masked) ? masked : rec_valid;
  assign grant = candidates & (~candidates + 8'd1);
  assign accept = (|rec_valid) & !count_q[7] & !clear_start;
  assign rec_ready = accept ? grant : 8'd0;

  always_ff @(posedge clk) begin
    if (restart) begin
      above_q <= '0;
    end else if (accept) begin
      above_q <= ~((grant << 1) - 8'd1);
    end
  end

  always_comb begin
    record = '0;
    bank = '0;
    for (int b = 0; b < 8; b++) begin
      record = record | (grant[b] ? rec_data[24*b +: 24] : 24'd0);
      bank = bank | (grant[b] ? 3'(b) : 3'd0);
    end
  end

  // Restore x and y
  assign entry = {record[23:9],
                  unhash_y(slice_id, bank, record[8:2], record[1:0]),
                  unhash_x(slice_id, bank, record[8:2], record[1:0])};

  // Write register
  ogu_clock_gate u_entry_gate (
    .clk(clk),
    .enable(accept),
    .test_en(scan_en),
    .gclk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_q <= entry;
  end

  always_ff @(posedge clk) begin
    waddr_q <= wptr_q[6:1];
    mask_hi_q <= wptr_q[0];
    mask_lo_q <= !wptr_q[0];
  end

  // List pointers
  // A read is issued no earlier than the edge after its write register was
  // loaded, so the macro has written the entry before it reads the row.
  assign issue = (count_q != 8'd0) & (credit < 3'(PREFETCH));

  always_ff @(posedge clk) begin
    if (restart) begin
      wen_q <= 1'b0;
      ren_q <= 1'b0;
      wptr_q <= '0;
      rptr_q <= '0;
      count_q <= '0;
    end else begin
      wen_q <= accept;
      ren_q <= issue;
      wptr_q <= wptr_q + 7'(accept);
      rptr_q <= rptr_q + 7'(issue);
      count_q <= count_q + 8'(accept) - 8'(issue);
    end
  end

  always_ff @(posedge clk) begin
    raddr_q <= rptr_q[6:1];
    read_half_q <= rptr_q[0];
    arrive_half_q <= read_half_q;
  end

  assign ram_ren = ren_q;
  assign ram_raddr = raddr_q;
  assign ram_wen = wen_q;
  assign ram_waddr = waddr_q;
  assign ram_wdata = {3'd0, entry_q, 3'd0, entry_q};
  assign ram_wmask = {{32{mask_hi_q}}, {32{mask_lo_q}}};

  // Prefetch credits
  // Credits count the reads issued and not yet sent. Four of them cover the
  // loop from a send back to its refill in the output register, so the port
  // runs at one record per cycle. They are taken as the difference of the
  // issue count and the sequence count, so chg_ready reaches only the
  // sequence count's increment mux.
  assign sent = out_valid_q & chg_ready;
  assign credit = issued_q - seq_q;

  always_ff @(posedge clk) begin
    if (restart) begin
      issued_q <= '0;
      arrive_q <= 1'b0;
    end else begin
      issued_q <= issued_q + 3'(issue);
      arrive_q <= ren_q;
    end
  end

  assign arrive_entry = arrive_half_q ? ram_rdata[60:32] : ram_rdata[28:0];

  // Prefetch buffer
  assign out_free = !out_valid_q | chg_ready;
  assign buffer_any = buffer_count_q != 2'd0;
  assign buffer_pop = out_free & buffer_any;
  assign buffer_push = arrive_q & !(out_free & !buffer_any);

  // Every arriving entry is written into the tail slot, which is always free
  // because the credits allow no more than three entries behind the output
  // register. The tail advances only when the entry stays there, so the slot
  // clock gates do not wait for chg_ready.
  for (genvar i = 0; i < 3; i++) begin : g_buffer
    logic [28:0] slot_q;

    ogu_clock_gate u_gate (
      .clk(clk),
      .enable(arrive_q & (buffer_tail_q == 2'(i))),
      .test_en(scan_en),
      .gclk(buffer_clk[i])
    );

    always_ff @(posedge buffer_clk[i]) begin
      slot_q <= arrive_entry;
    end

    assign buffer_entries[29*i +: 29] = slot_q;
  end

  assign buffer_head = buffer_entries[29*buffer_head_q +: 29];

  always_ff @(posedge clk) begin
    if (restart) begin
      buffer_head_q <= '0;
      buffer_tail_q <= '0;
      buffer_count_q <= '0;
    end else begin
      if (buffer_pop) begin
        buffer_head_q <= (buffer_head_q == 2'd2) ? 2'd0 : buffer_head_q + 2'd1;
      end
      if (buffer_push) begin
        buffer_tail_q <= (buffer_tail_q == 2'd2) ? 2'd0 : buffer_tail_q + 2'd1;
      end
      buffer_count_q <= buffer_count_q + 2'(buffer_push) - 2'(buffer_pop);
    end
  end

  // Output register
  assign out_load = out_free & (buffer_any | arrive_q);

  ogu_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_load),
    .test_en(scan_en),
    .gclk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_entry_q <= buffer_any ? buffer_head : arrive_entry;
  end

  // The sequence count is the number of records sent before the one shown.
  always_ff @(posedge clk) begin
    if (restart) begin
      out_valid_q <= 1'b0;
      seq_q <= '0;
    end else begin
      if (out_free) begin
        out_valid_q <= buffer_any | arrive_q;
      end
      seq_q <= seq_q + 3'(sent);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_sent <= 1'b0;
    end else begin
      rec_sent <= sent;
    end
  end

  assign chg_valid = out_valid_q;
  assign chg_data = {seq_q, out_entry_q};

  assign empty = (count_q == 8'd0) & (credit == 3'd0);

endmodule
