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
  output logic        acknowledge_latest,
  output logic [79:0] holding
);

  logic request_synced;
  logic request_delayed;
  logic request_seen;
  logic awake;
  logic latest_synced;
  logic latest_previous;
  logic copy;
  logic copied_latest;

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

  // Each first stage takes a change at the first or the second clk edge
  // after it. The request and latest change at the same ring_clk edge, so
  // latest_synced has the new value by the edge after the one where
  // request_synced rises, and the copy on a request waits for that edge.
  always_ff @(posedge clk) begin
    request_delayed <= request_synced;
    latest_previous <= latest_synced;
  end

  // The acknowledge stays low in reset, so a request taken then stays up.
  // A change of latest made while rst_n is low is taken by its first stage
  // no later than the edge after the one at which the reset synchronizer
  // takes rst_n high, so latest_synced has it from the first edge after
  // reset on. awake is low at that edge, and the copy for a request that
  // waits is made at the second.
  always_ff @(posedge clk) begin
    if (rst) begin
      awake        <= 1'b0;
      request_seen <= 1'b0;
    end else begin
      awake        <= 1'b1;
      request_seen <= request_delayed && awake;
    end
  end

  // Copy one edge after a new request is synchronized, at the second edge
  // after reset while one waits, and on each change of latest_synced while
  // the request is up. Each copy takes the shadow that latest_synced names,
  // which is the one written by the update behind the copy and is not
  // written again for 8 or more ring cycles.
  assign copy = (request_delayed && awake && !request_seen) ||
                (request_synced && (latest_synced != latest_previous));

  always_ff @(posedge clk) begin
    if (rst)
      holding <= '0;
    else if (copy)
      holding <= latest_synced ? shadow_b : shadow_a;
  end

  // The value of latest_synced at the last copy goes back with the
  // acknowledge, which rises one clk edge after the copy, so that the ring
  // side ends a request only when the shadow that it wrote last has been
  // copied. It has no reset: a reset value could name that shadow while an
  // acknowledge from before rst_n is still crossing. The acknowledge is low
  // from reset until the first copy.
  always_ff @(posedge clk) begin
    if (copy && !rst)
      copied_latest <= latest_synced;
  end

  assign acknowledge        = request_seen;
  assign acknowledge_latest = copied_latest;

endmodule
