// ============================================================================
// ring_segment.sv   Ring shift segment, shadow and update request
// ============================================================================

module ring_segment (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        ring_in,
  input  logic        ring_shift,
  input  logic        ring_update,
  output logic        ring_out,
  output logic [79:0] shadow_a,
  output logic [79:0] shadow_b,
  output logic        latest,
  output logic        request,
  input  logic        acknowledge_a,
  input  logic        acknowledge_b
);

  logic [127:0] segment;
  logic [79:0]  shadow;
  logic         acknowledge_a_synced;
  logic         acknowledge_b_synced;
  logic         done;
  logic         busy;
  logic [2:0]   since_take;
  logic         take_update;
  logic [1:0]   reset_delayed;
  logic         merge;

  // Shift segment
  always_ff @(posedge ring_clk) begin
    if (ring_rst)
      segment <= '0;
    else if (ring_shift)
      segment <= {ring_in, segment[127:1]};
  end

  assign ring_out = segment[0];

  cell_sync u_acknowledge_a_sync (
    .clk      (ring_clk),
    .data_in  (acknowledge_a),
    .data_out (acknowledge_a_synced)
  );

  cell_sync u_acknowledge_b_sync (
    .clk      (ring_clk),
    .data_in  (acknowledge_b),
    .data_out (acknowledge_b_synced)
  );

  // Ring cycles since the last update taken, up to 7
  always_ff @(posedge ring_clk) begin
    if (ring_rst)
      since_take <= 3'd7;
    else if (take_update)
      since_take <= 3'd0;
    else if (since_take != 3'd7)
      since_take <= since_take + 3'd1;
  end

  // The clk side acknowledges a copy of shadow a or of shadow b on a line
  // of its own. Only the acknowledge of the shadow written last ends the
  // request, so one still up from an earlier copy, or raised before rst_n
  // and still crossing, ends no request for a later update.
  assign done = latest ? acknowledge_b_synced : acknowledge_a_synced;

  // An update is taken once the previous one has completed its handshake,
  // and 8 or more ring cycles after the last one taken whatever state the
  // handshake is in. The request then stays up, or rises again, until the
  // clk side acknowledges a copy of the new update.
  assign busy        = request || acknowledge_a_synced || acknowledge_b_synced;
  assign take_update = ring_update && (!busy || (since_take == 3'd7)) && !ring_rst;

  // Two shadows, written in turn. latest names the one written last, and
  // the clk side copies the one that its synchronized copy of latest names,
  // so that no update writes the shadow that the clk side may be copying,
  // even while it leaves its reset.
  assign shadow = latest ? shadow_b : shadow_a;

  // Ring reset edges, for the merge
  always_ff @(posedge ring_clk) begin
    reset_delayed <= {reset_delayed[0], ring_rst};
  end

  // From the third edge of a ring reset the current values move to shadow a.
  // The request fell at the first edge, so the clk side copies neither
  // shadow by then.
  assign merge = ring_rst && reset_delayed[1];

  always_ff @(posedge ring_clk) begin
    if (merge)
      shadow_a <= shadow;
    else if (take_update && latest)
      shadow_a <= segment[79:0];
  end

  always_ff @(posedge ring_clk) begin
    if (take_update && !latest)
      shadow_b <= segment[79:0];
  end

  always_ff @(posedge ring_clk) begin
    if (merge)
      latest <= 1'b0;
    else if (take_update)
      latest <= !latest;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst)
      request <= 1'b0;
    else if (take_update)
      request <= 1'b1;
    else if (done)
      request <= 1'b0;
  end

endmodule
