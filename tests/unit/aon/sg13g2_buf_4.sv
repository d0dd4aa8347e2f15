module sg13g2_buf_4 (
  output logic X,
  input  logic A
);

  // simulation model only, synthesis keeps the kit cell itself
  assign X = A;

endmodule
