// Saved values of one flop

module ere_tb_flop_values #(
  parameter type VALUE = logic
) ();

  VALUE reset_value;
  VALUE held_value;

endmodule
