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
  output logic        acknowledge_a,
  output logic        acknowledge_b,
  output logic [79:0] holding
);

  logic request_synced;
  logic request_delayed;
  logic request_seen;
  logic awake;
  logic latest_synced;
  logic latest_previous;
  logic copy;
  logic copied_b;
  logic copied_b_next;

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

  // Shadow of the last copy, with no reset: the acknowledges are low from
  // reset until the first copy sets it
  always_ff @(posedge clk) begin
    if (copy && !rst)
      copied_b <= latest_synced;
  end

  assign copied_b_next = copy ? latest_synced : copied_b;

  // One acknowledge for each shadow, each a register of its own. The ring
  // side ends a request only on the acknowledge of the shadow that it wrote
  // last, so an acknowledge of an earlier copy ends no request for a later
  // update. A single acknowledge with a shadow bit beside it could be seen
  // with the bit of an older copy when the two synchronizers resolve apart.
  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge_a <= 1'b0;
      acknowledge_b <= 1'b0;
    end else begin
      acknowledge_a <= request_delayed && awake && !copied_b_next;
      acknowledge_b <= request_delayed && awake && copied_b_next;
    end
  end

endmodule
