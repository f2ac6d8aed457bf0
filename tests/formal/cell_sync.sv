// ============================================================================
// cell_sync.sv   Synchronizer model for the ring property check
// ============================================================================

// Stands in for rtl/cell_sync.sv in the property check. Every flop of the
// check advances at each solver step, and a clock input is high in the
// steps that hold a rising edge of that clock.
module cell_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  (* anyseq *) logic late;

  logic edge_pending;
  logic late_pending;
  logic first_held;
  logic earlier_input;
  logic first_stage;
  logic second_stage;

  // The first stage takes its input as it stands after the edge, so that
  // it sees a change made by the other clock at a coincident edge. The
  // value is therefore settled one solver step after the edge.
  always_ff @(posedge ring_handshake_formal.step) begin
    edge_pending <= clk;
    late_pending <= late;
    if (edge_pending) begin
      first_held    <= first_stage;
      earlier_input <= data_in;
    end
  end

  // A late first stage takes the input as it stood after the edge before,
  // so a change is taken at the first or the second edge after it
  assign first_stage = !edge_pending ? first_held    :
                       late_pending  ? earlier_input :
                                       data_in;

  always_ff @(posedge clk) begin
    second_stage <= first_stage;
  end

  assign data_out = second_stage;

endmodule
