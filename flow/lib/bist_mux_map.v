// BIST multiplexer cells

module \$mux #(
  parameter WIDTH = 1
) (
  input  [WIDTH-1:0] A,
  input  [WIDTH-1:0] B,
  input              S,
  output [WIDTH-1:0] Y
);

  wire select_n;

  // invert the select once
  \$_NOT_ u_select_n (
    .A(S),
    .Y(select_n)
  );

  // Select each bit in one inverting cell from inverted inputs. The flops
  // have only QN, so each input's inverter cancels the one behind its flop,
  // and the flop then drives the cell directly.
  genvar i;
  generate
    for (i = 0; i < WIDTH; i = i + 1) begin : g_bit
      wire data_a_n;
      wire data_b_n;

      \$_NOT_ u_data_a_n (
        .A(A[i]),
        .Y(data_a_n)
      );

      \$_NOT_ u_data_b_n (
        .A(B[i]),
        .Y(data_b_n)
      );

      (* bist_mux *)
      AOI22x1_ASAP7_75t_L u_aoi22 (
        .A1(S),
        .A2(data_b_n),
        .B1(select_n),
        .B2(data_a_n),
        .Y(Y[i])
      );
    end
  endgenerate

endmodule
