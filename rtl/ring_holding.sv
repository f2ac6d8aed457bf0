// ============================================================================
// ring_holding.sv   Ring values on the clk side
// ============================================================================

module ring_holding (
  input  logic        clk,
  input  logic        rst,
  input  logic        request,
  input  logic        latest,
  input  logic [79:0] shadow_a,
  input  logic [79:0] shadow_b,
  output logic        acknowledge,
  output logic [79:0] holding
);

  logic request_synced;
  logic request_seen;
  logic latest_synced;
  logic latest_previous;
  logic copy;

  cell_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_synced)
  );

  cell_sync u_latest_sync (
    .clk      (clk),
    .data_in  (latest),
    .data_out (latest_synced)
  );

  always_ff @(posedge clk) begin
    latest_previous <= latest_synced;
  end

  // The acknowledge stays low in reset, so a request taken then stays up
  always_ff @(posedge clk) begin
    if (rst)
      request_seen <= 1'b0;
    else
      request_seen <= request_synced;
  end

  // Copy on a new request, on the first edge after reset while one waits,
  // and on each later update taken while it is up. The shadow that
  // latest_synced names is not written again for 8 or more ring cycles.
  assign copy = request_synced && (!request_seen || (latest_synced != latest_previous));

  always_ff @(posedge clk) begin
    if (rst)
      holding <= '0;
    else if (copy)
      holding <= latest_synced ? shadow_b : shadow_a;
  end

  assign acknowledge = request_seen;

endmodule
