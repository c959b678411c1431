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

  // select each bit in one cell
  genvar i;
  generate
    for (i = 0; i < WIDTH; i = i + 1) begin : g_bit
      (* bist_mux *)
      AO22x1_ASAP7_75t_L u_ao22 (
        .A1(S),
        .A2(B[i]),
        .B1(select_n),
        .B2(A[i]),
        .Y(Y[i])
      );
    end
  endgenerate

endmodule
