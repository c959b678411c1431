// Register stored inverted

module DFFHQNx1_ASAP7_75t_L (
  input  CLK,
  input  D,
  output QN
);

  wire data_n;
  wire state;

  \$_NOT_ u_data_n (
    .A(D),
    .Y(data_n)
  );

  DFFHQNx1_ASAP7_75t_L _TECHMAP_REPLACE_ (
    .CLK(CLK),
    .D(data_n),
    .QN(state)
  );

  \$_NOT_ u_state_n (
    .A(state),
    .Y(QN)
  );

endmodule
