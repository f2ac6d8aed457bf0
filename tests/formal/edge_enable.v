// ============================================================================
// edge_enable.v   Clock pin as edge enable, for the property check
// ============================================================================

// Each flop becomes a flop of the solver step that loads while its clock
// input is high. No net is left on a clock pin, so the flow does not hold
// the clock inputs low as it would for the clocks that it replaces.
(* techmap_celltype = "$dff" *)
module edge_enable_dff (CLK, D, Q);

  parameter WIDTH        = 1;
  parameter CLK_POLARITY = 1'b1;

  input              CLK;
  input  [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  wire               load;
  wire   [WIDTH-1:0] next;

  assign load = CLK_POLARITY ? CLK : !CLK;
  assign next = load ? D : Q;

  \$ff #(
    .WIDTH (WIDTH)
  ) _TECHMAP_REPLACE_ (
    .D (next),
    .Q (Q)
  );

endmodule
